module fakeram_256x64 (
  clk, ce_in, we_in, addr_in, wd_in, rd_out
);
  input         clk;
  input         ce_in;
  input         we_in;
  input  [7:0]  addr_in;
  input  [63:0] wd_in;
  output [63:0] rd_out;

  reg [63:0] memory [0:255];
  reg [63:0] rd_out;

  // read data is unknown after a write, because the design must never rely on it
  always @(posedge clk)
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out <= {64{1'bx}};
      end else begin
        rd_out <= memory[addr_in];
      end
    end

endmodule
