module txpm #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [LANES*32-1:0] s_axis_tdata,
  input  logic                s_axis_tvalid,
  output logic [LANES*32-1:0] m_axis_tdata,
  output logic                m_axis_tvalid,
  output logic [LANES-1:0]    alarm_overpower,
  output logic [LANES-1:0]    alarm_gain,

  input  logic                pclk,
  input  logic                presetn,
  input  logic                apb_psel,
  input  logic                apb_penable,
  input  logic                apb_pwrite,
  input  logic [13:0]         apb_paddr,
  input  logic [31:0]         apb_pwdata,
  input  logic [3:0]          apb_pstrb,
  output logic [31:0]         apb_prdata,
  output logic                apb_pready,
  output logic                apb_pslverr,

  input  logic                scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]          scan_out
);

  logic                   core_rst;
  logic                   apb_rst;
  logic                   beat_q;
  logic                   valid_q;

  // configuration
  logic [LANES-1:0]       cfg_enable;
  logic [LANES-1:0][15:0] cfg_limit;
  logic [LANES-1:0][15:0] cfg_scale;
  logic [LANES-1:0][3:0]  cfg_attack;
  logic [LANES-1:0][3:0]  cfg_release;
  logic [LANES-1:0][6:0]  cfg_lookahead;
  logic [LANES-1:0][15:0] cfg_op_thresh;
  logic [LANES-1:0][15:0] cfg_gain_thresh;
  logic [LANES-1:0][15:0] cfg_op_hold;
  logic [LANES-1:0][15:0] cfg_gain_hold;
  logic [LANES-1:0][31:0] cfg_win_len;

  // lane events and windows
  logic [LANES-1:0]       op_event;
  logic [LANES-1:0]       gain_event;
  logic [LANES-1:0]       win_start;
  logic [LANES-1:0]       win_keep;
  logic [LANES-1:0]       win_stop;
  logic [LANES-1:0]       win_done_clear;
  logic [LANES-1:0]       win_armed;
  logic [LANES-1:0]       win_open;
  logic [LANES-1:0]       win_done;
  logic [LANES-1:0]       mean_valid;
  logic [LANES-1:0][31:0] win_block;

  // histogram access
  logic [LANES-1:0]       hist_request;
  logic                   hist_write;
  logic [6:0]             hist_bin;
  logic [47:0]            hist_write_data;
  logic [LANES-1:0]       hist_done;
  logic [LANES-1:0][47:0] hist_read_data;
  logic [LANES-1:0]       hist_error;

  // mean unit
  logic [LANES-1:0]       block_valid;
  logic [LANES-1:0][39:0] block_sum;
  logic [LANES-1:0]       fill_clear;
  logic [LANES-1:0]       log_mean_valid;
  logic [LANES-1:0][15:0] log_mean;
  logic [LANES-1:0][45:0] running_sum;
  logic [LANES-1:0][6:0]  fill_count;
  logic                   ring_request;
  logic [1:0]             ring_lane;
  logic [5:0]             ring_index;
  logic                   ring_done;
  logic [39:0]            ring_data;

  // resets
  txpm_reset_sync u_core_reset (
    .clk           (clk),
    .reset_n_async (rst_n),
    .reset         (core_rst)
  );

  txpm_reset_sync u_apb_reset (
    .clk           (pclk),
    .reset_n_async (presetn),
    .reset         (apb_rst)
  );

  // stream valid
  always_ff @(posedge clk) begin
    if (core_rst) begin
      beat_q <= 1'b0;
      valid_q <= 1'b0;
    end else begin
      beat_q <= s_axis_tvalid;
      valid_q <= beat_q;
    end
  end

  assign m_axis_tvalid = valid_q;

  // lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    txpm_lane #(
      .LANE (lane)
    ) u_lane (
      .clk             (clk),
      .core_rst        (core_rst),
      .scan_en         (scan_en),
      .beat            (beat_q),
      .in_data         (s_axis_tdata[lane*32 +: 32]),
      .out_data        (m_axis_tdata[lane*32 +: 32]),
      .cfg_enable      (cfg_enable[lane]),
      .cfg_limit       (cfg_limit[lane]),
      .cfg_scale       (cfg_scale[lane]),
      .cfg_attack      (cfg_attack[lane]),
      .cfg_release     (cfg_release[lane]),
      .cfg_lookahead   (cfg_lookahead[lane]),
      .cfg_op_thresh   (cfg_op_thresh[lane]),
      .cfg_gain_thresh (cfg_gain_thresh[lane]),
      .cfg_op_hold     (cfg_op_hold[lane]),
      .cfg_gain_hold   (cfg_gain_hold[lane]),
      .cfg_win_len     (cfg_win_len[lane]),
      .alarm_overpower (alarm_overpower[lane]),
      .alarm_gain      (alarm_gain[lane]),
      .op_event        (op_event[lane]),
      .gain_event      (gain_event[lane]),
      .block_valid     (block_valid[lane]),
      .block_sum       (block_sum[lane]),
      .fill_clear      (fill_clear[lane]),
      .log_mean_valid  (log_mean_valid[lane]),
      .log_mean        (log_mean[lane]),
      .win_start       (win_start[lane]),
      .win_keep        (win_keep[lane]),
      .win_stop        (win_stop[lane]),
      .win_done_clear  (win_done_clear[lane]),
      .win_armed       (win_armed[lane]),
      .win_open        (win_open[lane]),
      .win_done        (win_done[lane]),
      .mean_valid      (mean_valid[lane]),
      .win_block       (win_block[lane]),
      .hist_request    (hist_request[lane]),
      .hist_write      (hist_write),
      .hist_bin        (hist_bin),
      .hist_write_data (hist_write_data),
      .hist_done       (hist_done[lane]),
      .hist_read_data  (hist_read_data[lane]),
      .hist_error      (hist_error[lane])
    );
  end

  txpm_mean #(
    .LANES (LANES)
  ) u_mean (
    .clk            (clk),
    .core_rst       (core_rst),
    .block_valid    (block_valid),
    .fill_clear     (fill_clear),
    .block_sum      (block_sum),
    .log_mean_valid (log_mean_valid),
    .log_mean       (log_mean),
    .running_sum    (running_sum),
    .fill_count     (fill_count),
    .ring_request   (ring_request),
    .ring_lane      (ring_lane),
    .ring_index     (ring_index),
    .ring_done      (ring_done),
    .ring_data      (ring_data)
  );

  txpm_report #(
    .LANES (LANES)
  ) u_report (
    .pclk            (pclk),
    .apb_rst         (apb_rst),
    .psel            (apb_psel),
    .penable         (apb_penable),
    .pwrite          (apb_pwrite),
    .paddr           (apb_paddr),
    .pwdata          (apb_pwdata),
    .pstrb           (apb_pstrb),
    .prdata          (apb_prdata),
    .pready          (apb_pready),
    .pslverr         (apb_pslverr),
    .clk             (clk),
    .core_rst        (core_rst),
    .scan_en         (scan_en),
    .cfg_enable      (cfg_enable),
    .cfg_limit       (cfg_limit),
    .cfg_scale       (cfg_scale),
    .cfg_attack      (cfg_attack),
    .cfg_release     (cfg_release),
    .cfg_lookahead   (cfg_lookahead),
    .cfg_op_thresh   (cfg_op_thresh),
    .cfg_gain_thresh (cfg_gain_thresh),
    .cfg_op_hold     (cfg_op_hold),
    .cfg_gain_hold   (cfg_gain_hold),
    .cfg_win_len     (cfg_win_len),
    .op_event        (op_event),
    .gain_event      (gain_event),
    .win_armed       (win_armed),
    .win_open        (win_open),
    .win_done        (win_done),
    .mean_valid      (mean_valid),
    .win_block       (win_block),
    .win_start       (win_start),
    .win_keep        (win_keep),
    .win_stop        (win_stop),
    .win_done_clear  (win_done_clear),
    .hist_request    (hist_request),
    .hist_write      (hist_write),
    .hist_bin        (hist_bin),
    .hist_write_data (hist_write_data),
    .hist_done       (hist_done),
    .hist_read_data  (hist_read_data),
    .hist_error      (hist_error),
    .log_mean        (log_mean),
    .running_sum     (running_sum),
    .fill_count      (fill_count),
    .ring_request    (ring_request),
    .ring_lane       (ring_lane),
    .ring_index      (ring_index),
    .ring_done       (ring_done),
    .ring_data       (ring_data)
  );

  // driven once the chains are stitched
  assign scan_out = '0;

endmodule
