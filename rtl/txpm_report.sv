module txpm_report #(
  parameter int LANES = 4
) (
  input  logic                   pclk,
  input  logic                   apb_rst,
  input  logic                   psel,
  input  logic                   penable,
  input  logic                   pwrite,
  input  logic [13:0]            paddr,
  input  logic [31:0]            pwdata,
  input  logic [3:0]             pstrb,
  output logic [31:0]            prdata,
  output logic                   pready,
  output logic                   pslverr,

  input  logic                   clk,
  input  logic                   core_rst,
  input  logic                   scan_en,

  output logic [LANES-1:0]       cfg_enable,
  output logic [LANES-1:0][15:0] cfg_limit,
  output logic [LANES-1:0][15:0] cfg_scale,
  output logic [LANES-1:0][3:0]  cfg_attack,
  output logic [LANES-1:0][3:0]  cfg_release,
  output logic [LANES-1:0][6:0]  cfg_lookahead,
  output logic [LANES-1:0][15:0] cfg_op_thresh,
  output logic [LANES-1:0][15:0] cfg_gain_thresh,
  output logic [LANES-1:0][15:0] cfg_op_hold,
  output logic [LANES-1:0][15:0] cfg_gain_hold,
  output logic [LANES-1:0][31:0] cfg_win_len,

  input  logic [LANES-1:0]       op_event,
  input  logic [LANES-1:0]       gain_event,
  input  logic [LANES-1:0]       win_armed,
  input  logic [LANES-1:0]       win_open,
  input  logic [LANES-1:0]       win_done,
  input  logic [LANES-1:0]       mean_valid,
  input  logic [LANES-1:0][31:0] win_block,
  output logic [LANES-1:0]       win_start,
  output logic [LANES-1:0]       win_keep,
  output logic [LANES-1:0]       win_stop,
  output logic [LANES-1:0]       win_done_clear,

  output logic [LANES-1:0]       hist_request,
  output logic                   hist_write,
  output logic [6:0]             hist_bin,
  output logic [47:0]            hist_write_data,
  input  logic [LANES-1:0]       hist_done,
  input  logic [LANES-1:0][47:0] hist_read_data,
  input  logic [LANES-1:0]       hist_error,

  input  logic [LANES-1:0][15:0] log_mean,
  input  logic [LANES-1:0][45:0] running_sum,
  input  logic [LANES-1:0][6:0]  fill_count,
  output logic                   ring_request,
  output logic [1:0]             ring_lane,
  output logic [5:0]             ring_index,
  input  logic                   ring_done,
  input  logic [39:0]            ring_data
);

  // apb side
  logic                   config_request;
  logic                   access_request;
  logic                   access_write;
  logic [11:0]            access_address;
  logic [47:0]            access_write_data;
  logic [LANES-1:0]       file_enable;
  logic [LANES-1:0][15:0] file_limit;
  logic [LANES-1:0][15:0] file_scale;
  logic [LANES-1:0][3:0]  file_attack;
  logic [LANES-1:0][3:0]  file_release;
  logic [LANES-1:0][6:0]  file_lookahead;
  logic [LANES-1:0][15:0] file_op_thresh;
  logic [LANES-1:0][15:0] file_gain_thresh;
  logic [LANES-1:0][15:0] file_op_hold;
  logic [LANES-1:0][15:0] file_gain_hold;
  logic [LANES-1:0][31:0] file_win_len;
  logic                   core_in_reset_sync;
  logic                   config_ack_sync;
  logic                   access_ack_sync;

  // core side
  logic                   config_ack;
  logic                   access_ack;
  logic [54:0]            access_read_data;
  logic                   access_error;
  logic                   config_request_sync;
  logic                   access_request_sync;
  logic                   gate_enable;
  logic                   gated_clk;

  // into the core domain
  txpm_sync u_config_request_sync (
    .clk      (clk),
    .async_in (config_request),
    .sync_out (config_request_sync)
  );

  txpm_sync u_access_request_sync (
    .clk      (clk),
    .async_in (access_request),
    .sync_out (access_request_sync)
  );

  // into the apb domain
  txpm_sync u_config_ack_sync (
    .clk      (pclk),
    .async_in (config_ack),
    .sync_out (config_ack_sync)
  );

  txpm_sync u_access_ack_sync (
    .clk      (pclk),
    .async_in (access_ack),
    .sync_out (access_ack_sync)
  );

  txpm_sync u_core_reset_sync (
    .clk      (pclk),
    .async_in (core_rst),
    .sync_out (core_in_reset_sync)
  );

  // holding and capture registers
  assign gate_enable = config_request_sync || access_request_sync || core_rst;

  txpm_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  txpm_report_apb #(
    .LANES (LANES)
  ) u_apb (
    .pclk              (pclk),
    .apb_rst           (apb_rst),
    .scan_en           (scan_en),
    .psel              (psel),
    .penable           (penable),
    .pwrite            (pwrite),
    .paddr             (paddr),
    .pwdata            (pwdata),
    .pstrb             (pstrb),
    .prdata            (prdata),
    .pready            (pready),
    .pslverr           (pslverr),
    .core_in_reset     (core_in_reset_sync),
    .config_ack        (config_ack_sync),
    .access_ack        (access_ack_sync),
    .config_request    (config_request),
    .file_enable       (file_enable),
    .file_limit        (file_limit),
    .file_scale        (file_scale),
    .file_attack       (file_attack),
    .file_release      (file_release),
    .file_lookahead    (file_lookahead),
    .file_op_thresh    (file_op_thresh),
    .file_gain_thresh  (file_gain_thresh),
    .file_op_hold      (file_op_hold),
    .file_gain_hold    (file_gain_hold),
    .file_win_len      (file_win_len),
    .access_request    (access_request),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data),
    .access_error      (access_error)
  );

  txpm_report_core #(
    .LANES (LANES)
  ) u_core (
    .clk               (clk),
    .gated_clk         (gated_clk),
    .core_rst          (core_rst),
    .config_request    (config_request_sync),
    .config_ack        (config_ack),
    .hold_enable       (file_enable),
    .hold_limit        (file_limit),
    .hold_scale        (file_scale),
    .hold_attack       (file_attack),
    .hold_release      (file_release),
    .hold_lookahead    (file_lookahead),
    .hold_op_thresh    (file_op_thresh),
    .hold_gain_thresh  (file_gain_thresh),
    .hold_op_hold      (file_op_hold),
    .hold_gain_hold    (file_gain_hold),
    .hold_win_len      (file_win_len),
    .cfg_enable        (cfg_enable),
    .cfg_limit         (cfg_limit),
    .cfg_scale         (cfg_scale),
    .cfg_attack        (cfg_attack),
    .cfg_release       (cfg_release),
    .cfg_lookahead     (cfg_lookahead),
    .cfg_op_thresh     (cfg_op_thresh),
    .cfg_gain_thresh   (cfg_gain_thresh),
    .cfg_op_hold       (cfg_op_hold),
    .cfg_gain_hold     (cfg_gain_hold),
    .cfg_win_len       (cfg_win_len),
    .access_request    (access_request_sync),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_ack        (access_ack),
    .access_read_data  (access_read_data),
    .access_error      (access_error),
    .op_event          (op_event),
    .gain_event        (gain_event),
    .win_armed         (win_armed),
    .win_open          (win_open),
    .win_done          (win_done),
    .mean_valid        (mean_valid),
    .win_block         (win_block),
    .win_start         (win_start),
    .win_keep          (win_keep),
    .win_stop          (win_stop),
    .win_done_clear    (win_done_clear),
    .hist_request      (hist_request),
    .hist_write        (hist_write),
    .hist_bin          (hist_bin),
    .hist_write_data   (hist_write_data),
    .hist_done         (hist_done),
    .hist_read_data    (hist_read_data),
    .hist_error        (hist_error),
    .log_mean          (log_mean),
    .running_sum       (running_sum),
    .fill_count        (fill_count),
    .ring_request      (ring_request),
    .ring_lane         (ring_lane),
    .ring_index        (ring_index),
    .ring_done         (ring_done),
    .ring_data         (ring_data)
  );

endmodule
