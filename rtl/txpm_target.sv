module txpm_target (
  input  logic               clk,
  input  logic               rst,
  input  logic        [15:0] log_peak,
  input  logic        [15:0] limit,
  input  logic signed [15:0] scale,
  output logic signed [15:0] target
);

  logic signed [17:0] sum;

  assign sum = $signed({2'b00, limit}) + 18'(scale) - $signed({2'b00, log_peak});

  // clamp to 16 octaves of reduction and unity gain
  always_ff @(posedge clk) begin
    if (rst) begin
      target <= '0;
    end else if (sum < -18'sd16384) begin
      target <= -16'sd16384;
    end else if (sum > 18'sd0) begin
      target <= '0;
    end else begin
      target <= sum[15:0];
    end
  end

endmodule
