module txpm_alarm (
  input  logic               clk,
  input  logic               gated_clk,
  input  logic               rst,
  input  logic               step,
  input  logic               enable,
  input  logic               enable_restart,
  input  logic        [15:0] log_peak,
  input  logic signed [15:0] gain,
  input  logic        [15:0] op_thresh,
  input  logic signed [15:0] gain_thresh,
  input  logic        [15:0] op_hold,
  input  logic        [15:0] gain_hold,
  output logic               alarm_overpower,
  output logic               alarm_gain,
  output logic               op_event,
  output logic               gain_event
);

  logic        over;
  logic        under;
  logic [3:0]  steps_done;
  logic [15:0] op_count;
  logic [15:0] gain_count;

  // compares, one stage after the log of the peak and the smoother
  // after a core reset the stages hold no sample until sample 0 reaches
  // them, so the compares count steps and stay low until then
  // An enable restarts the count at the step that takes its restart sample,
  // because the side chain still holds the samples from before the disable.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      steps_done <= 4'd0;
      over <= 1'b0;
      under <= 1'b0;
    end else if (enable_restart) begin
      steps_done <= 4'd1;
      over <= 1'b0;
      under <= 1'b0;
    end else begin
      if (steps_done != 4'd15) begin
        steps_done <= steps_done + 4'd1;
      end
      over <= (log_peak > op_thresh) && (steps_done >= 4'd12);
      under <= (gain < gain_thresh) && (steps_done == 4'd15);
    end
  end

  assign op_event = step && over && !enable_restart;
  assign gain_event = step && under && !enable_restart;

  // hold counters, held clear while the lane is disabled
  always_ff @(posedge clk) begin
    if (rst || !enable) begin
      alarm_overpower <= 1'b0;
      op_count <= '0;
    end else if (op_event) begin
      alarm_overpower <= 1'b1;
      op_count <= op_hold;
    end else if (op_count != '0) begin
      op_count <= op_count - 16'd1;
    end else begin
      alarm_overpower <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !enable) begin
      alarm_gain <= 1'b0;
      gain_count <= '0;
    end else if (gain_event) begin
      alarm_gain <= 1'b1;
      gain_count <= gain_hold;
    end else if (gain_count != '0) begin
      gain_count <= gain_count - 16'd1;
    end else begin
      alarm_gain <= 1'b0;
    end
  end

endmodule
