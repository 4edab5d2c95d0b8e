module txpm_ram_1r1w #(
  parameter int WORDS     = 64,
  parameter int ADDR_BITS = 6
) (
  input  logic                 clk,
  input  logic                 read_enable,
  input  logic [ADDR_BITS-1:0] read_address,
  output logic [63:0]          read_data,
  input  logic                 write_enable,
  input  logic [ADDR_BITS-1:0] write_address,
  input  logic [63:0]          write_data
);

  // both branches carry one name, so the macro is g_macro.u_macro at either size
  if (WORDS == 128) begin : g_macro
    fakeregfile_128x64 u_macro (
      .rclk      (clk),
      .ren_in    (read_enable),
      .raddr_in  (read_address),
      .rdata_out (read_data),
      .wclk      (clk),
      .wen_in    (write_enable),
      .waddr_in  (write_address),
      .wdata_in  (write_data),
      .wmask_in  ({64{1'b1}})
    );
  end else begin : g_macro
    fakeregfile_64x64 u_macro (
      .rclk      (clk),
      .ren_in    (read_enable),
      .raddr_in  (read_address),
      .rdata_out (read_data),
      .wclk      (clk),
      .wen_in    (write_enable),
      .waddr_in  (write_address),
      .wdata_in  (write_data),
      .wmask_in  ({64{1'b1}})
    );
  end

endmodule
