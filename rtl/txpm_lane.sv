module txpm_lane #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        beat,
  input  logic [31:0] in_data,
  output logic [31:0] out_data,
  input  logic        cfg_enable,
  input  logic [15:0] cfg_limit,
  input  logic [15:0] cfg_scale,
  input  logic [3:0]  cfg_attack,
  input  logic [3:0]  cfg_release,
  input  logic [6:0]  cfg_lookahead,
  input  logic [15:0] cfg_op_thresh,
  input  logic [15:0] cfg_gain_thresh,
  input  logic [15:0] cfg_op_hold,
  input  logic [15:0] cfg_gain_hold,
  input  logic [31:0] cfg_win_len,
  output logic        alarm_overpower,
  output logic        alarm_gain,
  output logic        op_event,
  output logic        gain_event,
  output logic        block_valid,
  output logic [39:0] block_sum,
  output logic        fill_clear,
  input  logic        log_mean_valid,
  input  logic [15:0] log_mean,
  input  logic        win_start,
  input  logic        win_keep,
  input  logic        win_stop,
  input  logic        win_done_clear,
  output logic        win_armed,
  output logic        win_open,
  output logic        win_done,
  output logic        mean_valid,
  output logic [31:0] win_block,
  input  logic        hist_request,
  input  logic        hist_write,
  input  logic [6:0]  hist_bin,
  input  logic [47:0] hist_write_data,
  output logic        hist_done,
  output logic [47:0] hist_read_data,
  output logic        hist_error
);

  logic                    gated_clk;
  logic                    step;
  logic [31:0]             in_sample;

  logic                    enable;
  logic [15:0]             limit;
  logic signed [15:0]      scale;
  logic [3:0]              attack;
  logic [3:0]              release_shift;
  logic [6:0]              lookahead;
  logic [15:0]             op_thresh;
  logic signed [15:0]      gain_thresh;
  logic [15:0]             op_hold;
  logic [15:0]             gain_hold;
  logic [31:0]             win_len;
  logic [6:0]              lookahead_clamped;
  logic                    enable_rise;
  logic                    lane_disable;
  logic                    restart_pending;
  logic                    enable_pending;
  logic [14:2]             restart_mark;
  logic [14:2][6:0]        lookahead_stage;

  logic [31:0]             power;
  logic [31:0]             peak;
  logic [15:0]             log_peak;
  logic [15:0]             log_power;
  logic signed [15:0]      target;
  logic signed [15:0]      target_min;
  logic signed [15:0]      gain;
  logic [15:0]             amplitude;

  logic [31:0]             delayed;
  logic                    delayed_valid;
  logic signed [15:0]      multiplier_i;
  logic signed [15:0]      multiplier_q;
  logic [15:0]             multiplier_amplitude;
  logic                    multiplier_valid;
  logic                    product_valid;
  logic                    result_valid;
  logic signed [15:0]      out_i;
  logic signed [15:0]      out_q;

  logic                    block_first;
  logic                    eligible_start;
  logic [31:0]             block_next;

  // input port register
  always_ff @(posedge clk) begin
    if (core_rst) begin
      in_sample <= '0;
    end else begin
      in_sample <= in_data;
    end
  end

  // applied configuration, taken from the core copy in every cycle
  assign lookahead_clamped = (cfg_lookahead < 7'd20) ? 7'd20 : (cfg_lookahead > 7'd120) ? 7'd120 : cfg_lookahead;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      enable <= 1'b0;
      limit <= 16'h7800;
      scale <= '0;
      attack <= 4'd0;
      release_shift <= 4'd4;
      lookahead <= 7'd20;
      op_thresh <= 16'hffff;
      gain_thresh <= 16'sh8000;
      op_hold <= '0;
      gain_hold <= '0;
      win_len <= 32'h100;
    end else begin
      enable <= cfg_enable;
      limit <= cfg_limit;
      scale <= cfg_scale;
      attack <= cfg_attack;
      release_shift <= cfg_release;
      lookahead <= lookahead_clamped;
      op_thresh <= cfg_op_thresh;
      gain_thresh <= cfg_gain_thresh;
      op_hold <= cfg_op_hold;
      gain_hold <= cfg_gain_hold;
      win_len <= cfg_win_len;
    end
  end

  // step strobe and restarts
  // a restart waits for the next step, whose sample carries the mark
  assign step = beat && enable && !core_rst;
  assign enable_rise = cfg_enable && !enable;
  assign lane_disable = !cfg_enable && enable;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      restart_pending <= 1'b1;
      enable_pending <= 1'b1;
    end else begin
      if (enable_rise || (lookahead_clamped != lookahead)) begin
        restart_pending <= 1'b1;
      end else if (step) begin
        restart_pending <= 1'b0;
      end
      if (enable_rise) begin
        enable_pending <= 1'b1;
      end else if (step) begin
        enable_pending <= 1'b0;
      end
    end
  end

  txpm_clock_gate u_gate (
    .clk         (clk),
    .enable      (step || core_rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // restart mark and its look-ahead, carried to the look-ahead minimum at stage 14
  // the gated clock only runs at steps, so a pending restart marks the sample in the input register.
  // The look-ahead travels with its mark because two restarts can be in flight when the stream pauses.
  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      restart_mark <= '0;
      lookahead_stage <= {13{7'd20}};
    end else begin
      restart_mark <= {restart_mark[13:2], restart_pending};
      lookahead_stage <= {lookahead_stage[13:2], lookahead};
    end
  end

  // side chain
  txpm_peak u_peak (
    .clk      (gated_clk),
    .rst      (core_rst),
    .sample_i (in_sample[15:0]),
    .sample_q (in_sample[31:16]),
    .peak     (peak),
    .power    (power)
  );

  txpm_log2 u_log_peak (
    .clk    (gated_clk),
    .rst    (core_rst),
    .value  (peak),
    .result (log_peak)
  );

  txpm_target u_target (
    .clk      (gated_clk),
    .rst      (core_rst),
    .log_peak (log_peak),
    .limit    (limit),
    .scale    (scale),
    .target   (target)
  );

  txpm_lookahead_min u_lookahead_min (
    .clk       (gated_clk),
    .rst       (core_rst),
    .target    (target),
    .restart   (restart_mark[14]),
    .lookahead (lookahead_stage[14]),
    .minimum   (target_min)
  );

  txpm_smoother u_smoother (
    .clk           (gated_clk),
    .rst           (core_rst),
    .target_min    (target_min),
    .attack        (attack),
    .release_shift (release_shift),
    .gain          (gain)
  );

  txpm_antilog u_antilog (
    .clk       (gated_clk),
    .rst       (core_rst),
    .gain      (gain),
    .amplitude (amplitude)
  );

  // delay line and multiplier inputs
  // samples before the restart enter the multiplier as 0, and the valid flag
  // clears the three that are past the delay line when the restart is taken
  txpm_delay u_delay (
    .clk          (gated_clk),
    .rst          (core_rst),
    .restart      (restart_pending),
    .lookahead    (lookahead),
    .sample_in    (in_sample),
    .sample_out   (delayed),
    .sample_valid (delayed_valid)
  );

  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      multiplier_i <= '0;
      multiplier_q <= '0;
      multiplier_amplitude <= '0;
      multiplier_valid <= 1'b0;
      product_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      multiplier_i <= delayed_valid ? delayed[15:0] : 16'd0;
      multiplier_q <= delayed_valid ? delayed[31:16] : 16'd0;
      multiplier_amplitude <= amplitude;
      multiplier_valid <= delayed_valid;
      product_valid <= multiplier_valid && !restart_pending;
      result_valid <= product_valid && !restart_pending;
    end
  end

  txpm_gain u_gain (
    .clk       (gated_clk),
    .rst       (core_rst),
    .sample_i  (multiplier_i),
    .sample_q  (multiplier_q),
    .amplitude (multiplier_amplitude),
    .out_i     (out_i),
    .out_q     (out_q)
  );

  // output register
  always_ff @(posedge clk) begin
    if (core_rst || !enable) begin
      out_data <= '0;
    end else if (step) begin
      out_data <= (result_valid && !restart_pending) ? {out_q, out_i} : 32'd0;
    end
  end

  // alarms
  txpm_alarm u_alarm (
    .clk             (clk),
    .gated_clk       (gated_clk),
    .rst             (core_rst),
    .step            (step),
    .enable          (enable),
    .enable_restart  (enable_pending),
    .log_peak        (log_peak),
    .gain            (gain),
    .op_thresh       (op_thresh),
    .gain_thresh     (gain_thresh),
    .op_hold         (op_hold),
    .gain_hold       (gain_hold),
    .alarm_overpower (alarm_overpower),
    .alarm_gain      (alarm_gain),
    .op_event        (op_event),
    .gain_event      (gain_event)
  );

  // block sums and histogram
  txpm_log2 u_log_power (
    .clk    (gated_clk),
    .rst    (core_rst),
    .value  (power),
    .result (log_power)
  );

  txpm_blocksum u_blocksum (
    .clk            (clk),
    .gated_clk      (gated_clk),
    .rst            (core_rst),
    .step           (step),
    .enable         (enable),
    .enable_mark    (enable_pending),
    .power          (power),
    .block_valid    (block_valid),
    .block_sum      (block_sum),
    .fill_clear     (fill_clear),
    .block_first    (block_first),
    .eligible_start (eligible_start),
    .block_next     (block_next),
    .mean_valid     (mean_valid)
  );

  txpm_hist u_hist (
    .clk             (clk),
    .gated_clk       (gated_clk),
    .rst             (core_rst),
    .step            (step),
    .lane_disable    (lane_disable),
    .log_power       (log_power),
    .block_first     (block_first),
    .eligible_start  (eligible_start),
    .block_next      (block_next),
    .log_mean_valid  (log_mean_valid),
    .log_mean        (log_mean),
    .win_len         (win_len),
    .win_start       (win_start),
    .win_keep        (win_keep),
    .win_stop        (win_stop),
    .win_done_clear  (win_done_clear),
    .win_armed       (win_armed),
    .win_open        (win_open),
    .win_done        (win_done),
    .win_block       (win_block),
    .hist_request    (hist_request),
    .hist_write      (hist_write),
    .hist_bin        (hist_bin),
    .hist_write_data (hist_write_data),
    .hist_done       (hist_done),
    .hist_read_data  (hist_read_data),
    .hist_error      (hist_error)
  );

endmodule
