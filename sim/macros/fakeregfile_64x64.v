module fakeregfile_64x64 (
  rclk, ren_in, raddr_in, rdata_out,
  wclk, wen_in, waddr_in, wdata_in, wmask_in
);
  input         rclk;
  input         ren_in;
  input  [5:0] raddr_in;
  output [63:0] rdata_out;
  input         wclk;
  input         wen_in;
  input  [5:0]  waddr_in;
  input  [63:0] wdata_in;
  input  [63:0] wmask_in;

  reg [63:0] memory [0:63];
  reg [63:0] rdata_out;

  always @(posedge wclk)
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

  // a read of the word written in the same cycle gives unknown data, because
  // the design must never rely on it
  always @(posedge rclk)
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in)
        rdata_out <= {64{1'bx}};
      else
        rdata_out <= memory[raddr_in];
    end

endmodule
