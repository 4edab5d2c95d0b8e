module txpm_report_apb #(
  parameter int LANES = 4
) (
  input  logic                   pclk,
  input  logic                   apb_rst,
  input  logic                   scan_en,
  input  logic                   psel,
  input  logic                   penable,
  input  logic                   pwrite,
  input  logic [13:0]            paddr,
  input  logic [31:0]            pwdata,
  input  logic [3:0]             pstrb,
  output logic [31:0]            prdata,
  output logic                   pready,
  output logic                   pslverr,

  input  logic                   core_in_reset,
  input  logic                   config_ack,
  input  logic                   access_ack,

  output logic                   config_request,
  output logic [LANES-1:0]       file_enable,
  output logic [LANES-1:0][15:0] file_limit,
  output logic [LANES-1:0][15:0] file_scale,
  output logic [LANES-1:0][3:0]  file_attack,
  output logic [LANES-1:0][3:0]  file_release,
  output logic [LANES-1:0][6:0]  file_lookahead,
  output logic [LANES-1:0][15:0] file_op_thresh,
  output logic [LANES-1:0][15:0] file_gain_thresh,
  output logic [LANES-1:0][15:0] file_op_hold,
  output logic [LANES-1:0][15:0] file_gain_hold,
  output logic [LANES-1:0][31:0] file_win_len,

  output logic                   access_request,
  output logic                   access_write,
  output logic [11:0]            access_address,
  output logic [47:0]            access_write_data,
  input  logic [54:0]            access_read_data,
  input  logic                   access_error
);

  localparam logic [7:0] REVISION = 8'h02;

  // revision from tie cells, so that a change in metal can set it
  logic [7:0] revision;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_revision
    txpm_tie_pair #(
      .VALUE (REVISION[bit_index])
    ) u_revision (
      .value (revision[bit_index])
    );
  end

  // lane register offsets, in words
  localparam logic [3:0] LIMIT       = 4'd0;
  localparam logic [3:0] SCALE       = 4'd1;
  localparam logic [3:0] SHIFTS      = 4'd2;
  localparam logic [3:0] LOOKAHEAD   = 4'd3;
  localparam logic [3:0] OP_THRESH   = 4'd4;
  localparam logic [3:0] GAIN_THRESH = 4'd5;
  localparam logic [3:0] OP_HOLD     = 4'd6;
  localparam logic [3:0] GAIN_HOLD   = 4'd7;
  localparam logic [3:0] WIN_LEN     = 4'd8;
  localparam logic [3:0] WIN_CMD     = 4'd9;
  localparam logic [3:0] WIN_STATE   = 4'd10;
  localparam logic [3:0] MEAN_LOW    = 4'd12;
  localparam logic [3:0] MEAN_HIGH   = 4'd13;
  localparam logic [3:0] LOG_MEAN    = 4'd14;

  // lane register reset values
  localparam logic [15:0] LIMIT_RESET       = 16'h7800;
  localparam logic [15:0] SCALE_RESET       = 16'h0000;
  localparam logic [3:0]  ATTACK_RESET      = 4'd0;
  localparam logic [3:0]  RELEASE_RESET     = 4'd4;
  localparam logic [6:0]  LOOKAHEAD_RESET   = 7'd20;
  localparam logic [15:0] OP_THRESH_RESET   = 16'hffff;
  localparam logic [15:0] GAIN_THRESH_RESET = 16'h8000;
  localparam logic [15:0] OP_HOLD_RESET     = 16'h0000;
  localparam logic [15:0] GAIN_HOLD_RESET   = 16'h0000;
  localparam logic [31:0] WIN_LEN_RESET     = 32'h0000_0100;

  // register file
  // every byte is written on its own gated clock, so a register is written
  // from several clocked processes
  /* verilator lint_off MULTIDRIVEN */
  logic [LANES-1:0]       enable_q;
  logic [LANES-1:0][15:0] limit_q;
  logic [LANES-1:0][15:0] scale_q;
  logic [LANES-1:0][3:0]  attack_q;
  logic [LANES-1:0][3:0]  release_q;
  logic [LANES-1:0][6:0]  lookahead_q;
  logic [LANES-1:0][15:0] op_thresh_q;
  logic [LANES-1:0][15:0] gain_thresh_q;
  logic [LANES-1:0][15:0] op_hold_q;
  logic [LANES-1:0][15:0] gain_hold_q;
  logic [LANES-1:0][31:0] win_len_q;
  /* verilator lint_on MULTIDRIVEN */

  // register file writes and byte clocks
  logic                            enable_write;
  logic [LANES-1:0][WIN_LEN:LIMIT] lane_write;
  logic                            enable_clk;
  logic [LANES-1:0][1:0]           limit_clk;
  logic [LANES-1:0][1:0]           scale_clk;
  logic [LANES-1:0]                attack_clk;
  logic [LANES-1:0]                release_clk;
  logic [LANES-1:0]                lookahead_clk;
  logic [LANES-1:0][1:0]           op_thresh_clk;
  logic [LANES-1:0][1:0]           gain_thresh_clk;
  logic [LANES-1:0][1:0]           op_hold_clk;
  logic [LANES-1:0][1:0]           gain_hold_clk;
  logic [LANES-1:0][3:0]           win_len_clk;

  // decode
  logic        in_global;
  logic        in_lane;
  logic        in_sums;
  logic        in_hist;
  logic        in_memory;
  logic [1:0]  lane;
  logic [3:0]  offset;
  logic        lane_exists;
  logic        full_strobe;
  logic        is_id;
  logic        is_enable;
  logic        is_status;
  logic        is_status_clear;
  logic        is_core_state;
  logic        is_lane_register;
  logic        is_command;
  logic        is_core_read;
  logic        is_item;
  logic        is_high;
  logic [10:0] item;
  logic        is_hist_low_write;
  logic        is_hist_high_write;
  logic        high_hit;
  logic        writable;
  logic        readable;
  logic        needs_core;
  logic        decode_error;
  logic        file_write;
  logic [31:0] register_data;

  // transfer state
  logic        setup;
  logic        finish;
  logic        register_write;
  logic        write_wait_q;
  logic        pready_q;
  logic        fresh_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic        access_request_q;
  logic        access_write_q;
  logic [11:0] access_address_q;
  logic [47:0] access_write_data_q;
  logic        access_high_q;
  logic        access_item_low_q;

  // 64-bit items
  logic        high_valid_q;
  logic [10:0] high_item_q;
  logic [22:0] high_word_q;
  logic        low_valid_q;
  logic [10:0] low_item_q;
  logic [31:0] low_word_q;

  // configuration copy
  logic        dirty_q;
  logic        copy_start_q;
  logic        config_request_q;
  logic        request_next;
  logic        copy_pending;
  logic        copy_in_flight;

  // address map
  always_comb begin
    in_global = paddr[13:5] == 9'd0;
    in_lane = paddr[13:8] == 6'd1;
    in_sums = paddr[13:11] == 3'b100;
    in_hist = paddr[13:12] == 2'b11;
    lane = in_hist ? paddr[11:10] : in_sums ? paddr[10:9] : paddr[7:6];
    offset = paddr[5:2];
    lane_exists = 32'(lane) < LANES;
    in_memory = (in_sums || in_hist) && lane_exists;
    full_strobe = pstrb == 4'hf;

    is_id = in_global && paddr[4:2] == 3'd0;
    is_enable = in_global && paddr[4:2] == 3'd1;
    is_status = in_global && paddr[4:2] == 3'd2;
    is_status_clear = in_global && paddr[4:2] == 3'd3;
    is_core_state = in_global && paddr[4:2] == 3'd4;
    is_lane_register = in_lane && lane_exists && offset <= WIN_LEN;
    is_command = is_status_clear || (in_lane && lane_exists && offset == WIN_CMD);
    is_core_read = is_status || (in_lane && lane_exists && offset >= WIN_STATE && offset <= LOG_MEAN);

    is_item = in_memory || (in_lane && lane_exists && (offset == MEAN_LOW || offset == MEAN_HIGH));
    is_high = paddr[2];
    item = paddr[13:3];
    is_hist_low_write = in_hist && lane_exists && !is_high;
    is_hist_high_write = in_hist && lane_exists && is_high;
    high_hit = is_item && is_high && high_valid_q && high_item_q == item;

    writable = is_enable || is_lane_register || (is_command && full_strobe)
               || (in_hist && lane_exists && full_strobe
                   && (!is_high || (low_valid_q && low_item_q == item)));
    readable = is_id || is_enable || is_core_state || is_lane_register || is_core_read || in_memory;

    decode_error = paddr[1:0] != 2'b00 || (pwrite ? !writable : !readable);
    file_write = pwrite && !decode_error && (is_enable || is_lane_register);
    needs_core = !decode_error
                 && (pwrite ? is_command || is_hist_high_write : (is_core_read || in_memory) && !high_hit);
  end

  // register file read
  always_comb begin
    register_data = '0;
    if (is_id) begin
      register_data = {16'h5458, revision, 8'(LANES)};
    end else if (is_enable) begin
      register_data[LANES-1:0] = enable_q;
    end else if (is_core_state) begin
      register_data[1:0] = {copy_in_flight, core_in_reset};
    end else if (high_hit) begin
      register_data[22:0] = high_word_q;
    end else if (is_lane_register) begin
      case (offset)
        LIMIT:       register_data[15:0] = limit_q[lane];
        SCALE:       register_data[15:0] = scale_q[lane];
        SHIFTS:      register_data[11:0] = {release_q[lane], 4'd0, attack_q[lane]};
        LOOKAHEAD:   register_data[6:0] = lookahead_q[lane];
        OP_THRESH:   register_data[15:0] = op_thresh_q[lane];
        GAIN_THRESH: register_data[15:0] = gain_thresh_q[lane];
        OP_HOLD:     register_data[15:0] = op_hold_q[lane];
        GAIN_HOLD:   register_data[15:0] = gain_hold_q[lane];
        default:     register_data = win_len_q[lane];
      endcase
    end
  end

  // transfer
  assign setup = psel && (!penable || fresh_q);
  assign finish = psel && penable && pready_q;
  assign register_write = finish && file_write;

  // every apb output is a flop, loaded in the setup cycle for a local access
  // and on the acknowledge for a core access
  // pready is low while the apb side is in reset, and an access whose setup
  // cycle fell in the reset is decoded in the first cycle after it
  // a register file write that meets an earlier write's copy waits until
  // that copy is acknowledged
  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      fresh_q <= 1'b1;
      write_wait_q <= 1'b0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= '0;
      access_request_q <= 1'b0;
      access_high_q <= 1'b0;
      access_item_low_q <= 1'b0;
      high_valid_q <= 1'b0;
      low_valid_q <= 1'b0;
    end else begin
      fresh_q <= 1'b0;
      if (fresh_q) begin
        pready_q <= 1'b1;
      end

      if (finish) begin
        pslverr_q <= 1'b0;
        prdata_q <= '0;
        if (pwrite && !decode_error && is_hist_low_write) begin
          low_valid_q <= 1'b1;
        end
      end

      if (setup) begin
        if (needs_core) begin
          high_valid_q <= 1'b0;
          low_valid_q <= 1'b0;
          access_high_q <= is_item && is_high;
          access_item_low_q <= !pwrite && is_item && !is_high;
          if (core_in_reset) begin
            pslverr_q <= 1'b1;
          end else begin
            pready_q <= 1'b0;
          end
        end else begin
          pslverr_q <= decode_error;
          prdata_q <= pwrite || decode_error ? 32'd0 : register_data;
          if (file_write && copy_pending) begin
            pready_q <= 1'b0;
            write_wait_q <= 1'b1;
          end
        end
      end

      if (!pready_q && !fresh_q) begin
        if (write_wait_q) begin
          if (!copy_pending) begin
            pready_q <= 1'b1;
            write_wait_q <= 1'b0;
          end
        end else if (access_request_q && access_ack) begin
          pready_q <= 1'b1;
          access_request_q <= 1'b0;
          pslverr_q <= access_error;
          if (!access_write_q && !access_error) begin
            prdata_q <= access_high_q ? 32'(access_read_data[54:32]) : access_read_data[31:0];
          end
          if (access_item_low_q && !access_error) begin
            high_valid_q <= 1'b1;
          end
        end else if (core_in_reset) begin
          pready_q <= 1'b1;
          access_request_q <= 1'b0;
          pslverr_q <= 1'b1;
        end else if (!access_request_q && !access_ack) begin
          access_request_q <= 1'b1;
        end
      end
    end
  end

  // request contents, loaded a cycle ahead of the request
  always_ff @(posedge pclk) begin
    if (setup && needs_core) begin
      access_write_q <= pwrite;
      access_address_q <= paddr[13:2];
      access_write_data_q <= {pwdata[15:0], is_hist_high_write ? low_word_q : pwdata};
    end
  end

  always_ff @(posedge pclk) begin
    if (!pready_q && access_request_q && access_ack && access_item_low_q) begin
      high_item_q <= access_address_q[11:1];
      high_word_q <= access_read_data[54:32];
    end
  end

  always_ff @(posedge pclk) begin
    if (finish && pwrite && !decode_error && is_hist_low_write) begin
      low_item_q <= item;
      low_word_q <= pwdata;
    end
  end

  // register file write
  // each byte is clocked only by its own write or by the reset, and takes
  // pwdata with no path back from its output. The gate enables are decoded
  // from the bus and pready_q, so they settle before the edge that takes
  // the write
  always_comb begin
    enable_write = register_write && is_enable;
    for (int index = 0; index < LANES; index++) begin
      for (int word = 0; word <= 32'(WIN_LEN); word++) begin
        lane_write[index][word] = register_write && is_lane_register && 32'(lane) == index && 32'(offset) == word;
      end
    end
  end

  txpm_clock_gate u_enable_gate (
    .clk         (pclk),
    .enable      ((enable_write && pstrb[0]) || apb_rst),
    .test_enable (scan_en),
    .gated_clk   (enable_clk)
  );

  always_ff @(posedge enable_clk) begin
    if (apb_rst) begin
      enable_q <= '0;
    end else begin
      enable_q <= pwdata[LANES-1:0];
    end
  end

  for (genvar lane_index = 0; lane_index < LANES; lane_index++) begin : g_lane
    // limit and scale
    for (genvar byte_index = 0; byte_index < 2; byte_index++) begin : g_limit
      txpm_clock_gate u_gate (
        .clk         (pclk),
        .enable      ((lane_write[lane_index][LIMIT] && pstrb[byte_index]) || apb_rst),
        .test_enable (scan_en),
        .gated_clk   (limit_clk[lane_index][byte_index])
      );

      always_ff @(posedge limit_clk[lane_index][byte_index]) begin
        if (apb_rst) begin
          limit_q[lane_index][byte_index*8 +: 8] <= LIMIT_RESET[byte_index*8 +: 8];
        end else begin
          limit_q[lane_index][byte_index*8 +: 8] <= pwdata[byte_index*8 +: 8];
        end
      end
    end

    for (genvar byte_index = 0; byte_index < 2; byte_index++) begin : g_scale
      txpm_clock_gate u_gate (
        .clk         (pclk),
        .enable      ((lane_write[lane_index][SCALE] && pstrb[byte_index]) || apb_rst),
        .test_enable (scan_en),
        .gated_clk   (scale_clk[lane_index][byte_index])
      );

      always_ff @(posedge scale_clk[lane_index][byte_index]) begin
        if (apb_rst) begin
          scale_q[lane_index][byte_index*8 +: 8] <= SCALE_RESET[byte_index*8 +: 8];
        end else begin
          scale_q[lane_index][byte_index*8 +: 8] <= pwdata[byte_index*8 +: 8];
        end
      end
    end

    // shifts, a byte each
    txpm_clock_gate u_attack_gate (
      .clk         (pclk),
      .enable      ((lane_write[lane_index][SHIFTS] && pstrb[0]) || apb_rst),
      .test_enable (scan_en),
      .gated_clk   (attack_clk[lane_index])
    );

    always_ff @(posedge attack_clk[lane_index]) begin
      if (apb_rst) begin
        attack_q[lane_index] <= ATTACK_RESET;
      end else begin
        attack_q[lane_index] <= pwdata[3:0];
      end
    end

    txpm_clock_gate u_release_gate (
      .clk         (pclk),
      .enable      ((lane_write[lane_index][SHIFTS] && pstrb[1]) || apb_rst),
      .test_enable (scan_en),
      .gated_clk   (release_clk[lane_index])
    );

    always_ff @(posedge release_clk[lane_index]) begin
      if (apb_rst) begin
        release_q[lane_index] <= RELEASE_RESET;
      end else begin
        release_q[lane_index] <= pwdata[11:8];
      end
    end

    // look-ahead
    txpm_clock_gate u_lookahead_gate (
      .clk         (pclk),
      .enable      ((lane_write[lane_index][LOOKAHEAD] && pstrb[0]) || apb_rst),
      .test_enable (scan_en),
      .gated_clk   (lookahead_clk[lane_index])
    );

    always_ff @(posedge lookahead_clk[lane_index]) begin
      if (apb_rst) begin
        lookahead_q[lane_index] <= LOOKAHEAD_RESET;
      end else begin
        lookahead_q[lane_index] <= pwdata[6:0];
      end
    end

    // alarm thresholds and holds
    for (genvar byte_index = 0; byte_index < 2; byte_index++) begin : g_op_thresh
      txpm_clock_gate u_gate (
        .clk         (pclk),
        .enable      ((lane_write[lane_index][OP_THRESH] && pstrb[byte_index]) || apb_rst),
        .test_enable (scan_en),
        .gated_clk   (op_thresh_clk[lane_index][byte_index])
      );

      always_ff @(posedge op_thresh_clk[lane_index][byte_index]) begin
        if (apb_rst) begin
          op_thresh_q[lane_index][byte_index*8 +: 8] <= OP_THRESH_RESET[byte_index*8 +: 8];
        end else begin
          op_thresh_q[lane_index][byte_index*8 +: 8] <= pwdata[byte_index*8 +: 8];
        end
      end
    end

    for (genvar byte_index = 0; byte_index < 2; byte_index++) begin : g_gain_thresh
      txpm_clock_gate u_gate (
        .clk         (pclk),
        .enable      ((lane_write[lane_index][GAIN_THRESH] && pstrb[byte_index]) || apb_rst),
        .test_enable (scan_en),
        .gated_clk   (gain_thresh_clk[lane_index][byte_index])
      );

      always_ff @(posedge gain_thresh_clk[lane_index][byte_index]) begin
        if (apb_rst) begin
          gain_thresh_q[lane_index][byte_index*8 +: 8] <= GAIN_THRESH_RESET[byte_index*8 +: 8];
        end else begin
          gain_thresh_q[lane_index][byte_index*8 +: 8] <= pwdata[byte_index*8 +: 8];
        end
      end
    end

    for (genvar byte_index = 0; byte_index < 2; byte_index++) begin : g_op_hold
      txpm_clock_gate u_gate (
        .clk         (pclk),
        .enable      ((lane_write[lane_index][OP_HOLD] && pstrb[byte_index]) || apb_rst),
        .test_enable (scan_en),
        .gated_clk   (op_hold_clk[lane_index][byte_index])
      );

      always_ff @(posedge op_hold_clk[lane_index][byte_index]) begin
        if (apb_rst) begin
          op_hold_q[lane_index][byte_index*8 +: 8] <= OP_HOLD_RESET[byte_index*8 +: 8];
        end else begin
          op_hold_q[lane_index][byte_index*8 +: 8] <= pwdata[byte_index*8 +: 8];
        end
      end
    end

    for (genvar byte_index = 0; byte_index < 2; byte_index++) begin : g_gain_hold
      txpm_clock_gate u_gate (
        .clk         (pclk),
        .enable      ((lane_write[lane_index][GAIN_HOLD] && pstrb[byte_index]) || apb_rst),
        .test_enable (scan_en),
        .gated_clk   (gain_hold_clk[lane_index][byte_index])
      );

      always_ff @(posedge gain_hold_clk[lane_index][byte_index]) begin
        if (apb_rst) begin
          gain_hold_q[lane_index][byte_index*8 +: 8] <= GAIN_HOLD_RESET[byte_index*8 +: 8];
        end else begin
          gain_hold_q[lane_index][byte_index*8 +: 8] <= pwdata[byte_index*8 +: 8];
        end
      end
    end

    // window length
    for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : g_win_len
      txpm_clock_gate u_gate (
        .clk         (pclk),
        .enable      ((lane_write[lane_index][WIN_LEN] && pstrb[byte_index]) || apb_rst),
        .test_enable (scan_en),
        .gated_clk   (win_len_clk[lane_index][byte_index])
      );

      always_ff @(posedge win_len_clk[lane_index][byte_index]) begin
        if (apb_rst) begin
          win_len_q[lane_index][byte_index*8 +: 8] <= WIN_LEN_RESET[byte_index*8 +: 8];
        end else begin
          win_len_q[lane_index][byte_index*8 +: 8] <= pwdata[byte_index*8 +: 8];
        end
      end
    end
  end

  // configuration copy
  // the core copies straight from the register file, which must stay still
  // from the rise of the request until the acknowledge is seen. A write waits
  // while an earlier write is still to be copied, so that every value reaches
  // the lanes in its own copy. The request rises at least a cycle after the
  // copy starts, which keeps the write-to-lane latency that the interface
  // states, and the start does not wait for the previous acknowledge to fall.
  // an apb reset is not held off. The file changes one pclk period after the
  // request rises, and the core has its copy by then only while four clk
  // periods and the crossing bound fit in that period.
  // a core reset drops the request without an acknowledge and lets writes
  // through, but a core that leaves reset with the request still in its
  // synchronizer loads within the crossing bound and two clk periods of the
  // fall, before the first write changes the file one pclk period after it
  always_comb begin
    if (config_request_q) begin
      request_next = !config_ack && !core_in_reset;
    end else begin
      request_next = copy_start_q && !config_ack && !core_in_reset;
    end
  end

  assign copy_pending = !core_in_reset && (dirty_q || copy_start_q || request_next);

  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      dirty_q <= 1'b1;
      copy_start_q <= 1'b0;
      config_request_q <= 1'b0;
    end else begin
      config_request_q <= request_next;
      if (copy_start_q) begin
        copy_start_q <= !request_next && !core_in_reset;
      end else if (!config_request_q && dirty_q && !register_write && !core_in_reset) begin
        copy_start_q <= 1'b1;
      end

      // a core reset clears the core copy, so it is sent again afterwards
      if (register_write || core_in_reset) begin
        dirty_q <= 1'b1;
      end else if (request_next && !config_request_q) begin
        dirty_q <= 1'b0;
      end
    end
  end

  assign copy_in_flight = dirty_q || copy_start_q || config_request_q;

  assign prdata = prdata_q;
  assign pready = pready_q;
  assign pslverr = pslverr_q;
  assign config_request = config_request_q;
  assign file_enable = enable_q;
  assign file_limit = limit_q;
  assign file_scale = scale_q;
  assign file_attack = attack_q;
  assign file_release = release_q;
  assign file_lookahead = lookahead_q;
  assign file_op_thresh = op_thresh_q;
  assign file_gain_thresh = gain_thresh_q;
  assign file_op_hold = op_hold_q;
  assign file_gain_hold = gain_hold_q;
  assign file_win_len = win_len_q;
  assign access_request = access_request_q;
  assign access_write = access_write_q;
  assign access_address = access_address_q;
  assign access_write_data = access_write_data_q;

endmodule
