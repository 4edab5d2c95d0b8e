module txpm_report_core #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   gated_clk,
  input  logic                   core_rst,

  input  logic                   config_request,
  output logic                   config_ack,
  input  logic [LANES-1:0]       hold_enable,
  input  logic [LANES-1:0][15:0] hold_limit,
  input  logic [LANES-1:0][15:0] hold_scale,
  input  logic [LANES-1:0][3:0]  hold_attack,
  input  logic [LANES-1:0][3:0]  hold_release,
  input  logic [LANES-1:0][6:0]  hold_lookahead,
  input  logic [LANES-1:0][15:0] hold_op_thresh,
  input  logic [LANES-1:0][15:0] hold_gain_thresh,
  input  logic [LANES-1:0][15:0] hold_op_hold,
  input  logic [LANES-1:0][15:0] hold_gain_hold,
  input  logic [LANES-1:0][31:0] hold_win_len,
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

  input  logic                   access_request,
  input  logic                   access_write,
  input  logic [11:0]            access_address,
  input  logic [47:0]            access_write_data,
  output logic                   access_ack,
  output logic [54:0]            access_read_data,
  output logic                   access_error,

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

  // lane register offsets, in words
  localparam logic [3:0] WIN_CMD   = 4'd9;
  localparam logic [3:0] WIN_STATE = 4'd10;
  localparam logic [3:0] WIN_BLOCK = 4'd11;
  localparam logic [3:0] MEAN_LOW  = 4'd12;
  localparam logic [3:0] MEAN_HIGH = 4'd13;

  // configuration copy
  logic                   config_ack_q;
  logic                   config_load;

  // access on the free-running clock
  logic                   armed_q;
  logic                   busy_q;
  logic                   issued_q;
  logic                   access_ack_q;
  logic                   start;
  logic                   answer;
  logic                   memory_done;
  logic [LANES-1:0]       hist_request_q;
  logic                   ring_request_q;
  logic [LANES-1:0]       op_sticky_q;
  logic [LANES-1:0]       gain_sticky_q;
  logic [LANES-1:0]       win_start_q;
  logic [LANES-1:0]       win_keep_q;
  logic [LANES-1:0]       win_stop_q;
  logic [LANES-1:0]       win_done_clear_q;

  // access on the gated clock
  logic                   write_q;
  logic [11:0]            address_q;
  logic [47:0]            write_data_q;
  logic [54:0]            result_q;
  logic                   error_q;

  // decode of the captured address
  logic                   is_hist;
  logic                   is_sums;
  logic                   is_status;
  logic                   is_status_clear;
  logic                   is_command;
  logic [1:0]             lane;
  logic [3:0]             offset;
  logic [LANES-1:0]       lane_select;
  logic [54:0]            result_next;
  logic                   error_next;
  logic [31:0]            status;

  assign start = access_request && armed_q;

  always_comb begin
    is_hist = address_q[11] && address_q[10];
    is_sums = address_q[11] && !address_q[10];
    is_status = !address_q[11] && !address_q[6] && !address_q[0];
    is_status_clear = !address_q[11] && !address_q[6] && address_q[0];
    offset = address_q[3:0];
    is_command = !address_q[11] && address_q[6] && offset == WIN_CMD;
    lane = is_hist ? address_q[9:8] : is_sums ? address_q[8:7] : address_q[5:4];
    for (int index = 0; index < LANES; index++) begin
      lane_select[index] = lane == 2'(index);
    end
  end

  always_comb begin
    status = '0;
    status[LANES-1:0] = op_sticky_q;
    status[4 +: LANES] = gain_sticky_q;
    status[8 +: LANES] = win_open;
    status[12 +: LANES] = win_done;
    status[16 +: LANES] = mean_valid;
  end

  // answer of the access, taken in the cycle it completes
  always_comb begin
    result_next = '0;
    error_next = 1'b0;
    memory_done = 1'b0;
    if (is_hist) begin
      memory_done = |(hist_done & hist_request_q);
      result_next[47:0] = hist_read_data[lane];
      error_next = hist_error[lane];
    end else if (is_sums) begin
      memory_done = ring_done && ring_request_q;
      result_next[39:0] = ring_data;
    end else if (is_status) begin
      result_next[31:0] = status;
    end else begin
      case (offset)
        WIN_STATE: result_next[3:0] = {mean_valid[lane], win_done[lane], win_open[lane], win_armed[lane]};
        WIN_BLOCK: result_next[31:0] = win_block[lane];
        MEAN_LOW,
        MEAN_HIGH: result_next[54:0] = {fill_count[lane], 2'd0, running_sum[lane]};
        default:   result_next[15:0] = log_mean[lane];
      endcase
    end
  end

  assign answer = access_request && busy_q && (issued_q ? memory_done : !(is_hist || is_sums));

  // handshake and memory requests
  // a low request cancels whatever waits. After a core reset a request is taken
  // only once it has been seen low, so one raised before the reset never runs.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      armed_q <= 1'b0;
      busy_q <= 1'b0;
      issued_q <= 1'b0;
      access_ack_q <= 1'b0;
      hist_request_q <= '0;
      ring_request_q <= 1'b0;
    end else begin
      armed_q <= !access_request;
      if (!access_request) begin
        busy_q <= 1'b0;
        issued_q <= 1'b0;
        access_ack_q <= 1'b0;
        hist_request_q <= '0;
        ring_request_q <= 1'b0;
      end else if (start) begin
        busy_q <= 1'b1;
      end else if (answer) begin
        busy_q <= 1'b0;
        issued_q <= 1'b0;
        access_ack_q <= 1'b1;
        hist_request_q <= '0;
        ring_request_q <= 1'b0;
      end else if (busy_q && !issued_q) begin
        issued_q <= 1'b1;
        hist_request_q <= is_hist ? lane_select : '0;
        ring_request_q <= is_sums;
      end
    end
  end

  // commands and sticky status
  always_ff @(posedge clk) begin
    if (core_rst) begin
      op_sticky_q <= '0;
      gain_sticky_q <= '0;
      win_start_q <= '0;
      win_keep_q <= '0;
      win_stop_q <= '0;
      win_done_clear_q <= '0;
    end else begin
      win_start_q <= '0;
      win_keep_q <= '0;
      win_stop_q <= '0;
      win_done_clear_q <= '0;
      if (answer && is_command) begin
        win_stop_q <= write_data_q[2] ? lane_select : '0;
        win_start_q <= write_data_q[0] && !write_data_q[2] ? lane_select : '0;
        win_keep_q <= write_data_q[1] && !write_data_q[2] ? lane_select : '0;
      end
      if (answer && is_status_clear) begin
        op_sticky_q <= op_sticky_q & ~write_data_q[LANES-1:0];
        gain_sticky_q <= gain_sticky_q & ~write_data_q[4 +: LANES];
        win_done_clear_q <= write_data_q[12 +: LANES];
      end
      for (int index = 0; index < LANES; index++) begin
        if (op_event[index]) begin
          op_sticky_q[index] <= 1'b1;
        end
        if (gain_event[index]) begin
          gain_sticky_q[index] <= 1'b1;
        end
      end
    end
  end

  // request contents
  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      write_q <= 1'b0;
      address_q <= '0;
      write_data_q <= '0;
    end else if (start) begin
      write_q <= access_write;
      address_q <= access_address;
      write_data_q <= access_write_data;
    end
  end

  // the answer has no reset, so one acknowledged just ahead of a core reset
  // still reads correctly on the APB side
  always_ff @(posedge gated_clk) begin
    if (answer) begin
      result_q <= result_next;
      error_q <= error_next;
    end
  end

  // configuration copy
  assign config_load = config_request && !config_ack_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      config_ack_q <= 1'b0;
    end else begin
      config_ack_q <= config_request;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      cfg_enable <= '0;
      for (int index = 0; index < LANES; index++) begin
        cfg_limit[index] <= 16'h7800;
        cfg_scale[index] <= 16'h0000;
        cfg_attack[index] <= 4'd0;
        cfg_release[index] <= 4'd4;
        cfg_lookahead[index] <= 7'd20;
        cfg_op_thresh[index] <= 16'hffff;
        cfg_gain_thresh[index] <= 16'h8000;
        cfg_op_hold[index] <= 16'h0000;
        cfg_gain_hold[index] <= 16'h0000;
        cfg_win_len[index] <= 32'h0000_0100;
      end
    end else if (config_load) begin
      cfg_enable <= hold_enable;
      cfg_limit <= hold_limit;
      cfg_scale <= hold_scale;
      cfg_attack <= hold_attack;
      cfg_release <= hold_release;
      cfg_lookahead <= hold_lookahead;
      cfg_op_thresh <= hold_op_thresh;
      cfg_gain_thresh <= hold_gain_thresh;
      cfg_op_hold <= hold_op_hold;
      cfg_gain_hold <= hold_gain_hold;
      cfg_win_len <= hold_win_len;
    end
  end

  assign config_ack = config_ack_q;
  assign access_ack = access_ack_q;
  assign access_read_data = result_q;
  assign access_error = error_q;
  assign win_start = win_start_q;
  assign win_keep = win_keep_q;
  assign win_stop = win_stop_q;
  assign win_done_clear = win_done_clear_q;
  assign hist_request = hist_request_q;
  assign hist_write = write_q;
  assign hist_bin = address_q[7:1];
  assign hist_write_data = write_data_q;
  assign ring_request = ring_request_q;
  assign ring_lane = address_q[8:7];
  assign ring_index = address_q[6:1];

endmodule
