module txpm_reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  output logic reset
);

  logic reset_n_sync;
  logic reset_early_q;
  logic reset_q;

  txpm_sync u_sync (
    .clk      (clk),
    .async_in (reset_n_async),
    .sync_out (reset_n_sync)
  );

  // fan-out tree
  always_ff @(posedge clk) begin
    reset_early_q <= !reset_n_sync;
    reset_q <= reset_early_q;
  end

  assign reset = reset_q;

endmodule
