module txpm_smoother (
  input  logic               clk,
  input  logic               rst,
  input  logic signed [15:0] target_min,
  input  logic        [3:0]  attack,
  input  logic        [3:0]  release_shift,
  output logic signed [15:0] gain
);

  logic signed [15:0] rise;
  logic signed [15:0] fall;
  logic signed [15:0] attack_next;
  logic signed [15:0] release_next;

  // both updates in parallel, the compare picks one
  assign rise = target_min - gain;
  assign fall = gain - target_min;
  assign attack_next = gain + (rise >>> attack);
  assign release_next = gain - (fall >>> release_shift);

  always_ff @(posedge clk) begin
    if (rst) begin
      gain <= '0;
    end else if (target_min < gain) begin
      gain <= attack_next;
    end else begin
      gain <= release_next;
    end
  end

endmodule
