module txpm_report_apb #(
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

  input  logic                   core_in_reset,
  input  logic                   config_ack,
  input  logic                   access_ack,

  output logic                   config_request,
  output logic [LANES-1:0]       hold_enable,
  output logic [LANES-1:0][15:0] hold_limit,
  output logic [LANES-1:0][15:0] hold_scale,
  output logic [LANES-1:0][3:0]  hold_attack,
  output logic [LANES-1:0][3:0]  hold_release,
  output logic [LANES-1:0][6:0]  hold_lookahead,
  output logic [LANES-1:0][15:0] hold_op_thresh,
  output logic [LANES-1:0][15:0] hold_gain_thresh,
  output logic [LANES-1:0][15:0] hold_op_hold,
  output logic [LANES-1:0][15:0] hold_gain_hold,
  output logic [LANES-1:0][31:0] hold_win_len,

  output logic                   access_request,
  output logic                   access_write,
  output logic [11:0]            access_address,
  output logic [47:0]            access_write_data,
  input  logic [54:0]            access_read_data,
  input  logic                   access_error
);

  localparam logic [31:0] ID = {16'h5458, 8'h01, 8'(LANES)};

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

  // register file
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
  logic [31:0] register_data;
  logic [31:0] written_word;

  // transfer state
  logic        setup;
  logic        finish;
  logic        register_write;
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
  logic        loaded_q;
  logic        config_request_q;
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
    needs_core = !decode_error
                 && (pwrite ? is_command || is_hist_high_write : (is_core_read || in_memory) && !high_hit);
  end

  // register file read
  always_comb begin
    register_data = '0;
    if (is_id) begin
      register_data = ID;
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

  // byte strobes over the register as it reads
  always_comb begin
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      written_word[byte_index*8 +: 8] = pstrb[byte_index] ? pwdata[byte_index*8 +: 8]
                                                          : register_data[byte_index*8 +: 8];
    end
  end

  // transfer
  assign setup = psel && (!penable || fresh_q);
  assign finish = psel && penable && pready_q;
  assign register_write = finish && pwrite && !decode_error && (is_enable || is_lane_register);

  // every apb output is a flop, loaded in the setup cycle for a local access
  // and on the acknowledge for a core access
  // pready is low while the apb side is in reset, and an access whose setup
  // cycle fell in the reset is decoded in the first cycle after it
  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      fresh_q <= 1'b1;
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
        end
      end

      if (!pready_q && !fresh_q) begin
        if (access_request_q && access_ack) begin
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
  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      enable_q <= '0;
      for (int index = 0; index < LANES; index++) begin
        limit_q[index] <= 16'h7800;
        scale_q[index] <= 16'h0000;
        attack_q[index] <= 4'd0;
        release_q[index] <= 4'd4;
        lookahead_q[index] <= 7'd20;
        op_thresh_q[index] <= 16'hffff;
        gain_thresh_q[index] <= 16'h8000;
        op_hold_q[index] <= 16'h0000;
        gain_hold_q[index] <= 16'h0000;
        win_len_q[index] <= 32'h0000_0100;
      end
    end else if (register_write) begin
      if (is_enable) begin
        enable_q <= written_word[LANES-1:0];
      end else begin
        case (offset)
          LIMIT:       limit_q[lane] <= written_word[15:0];
          SCALE:       scale_q[lane] <= written_word[15:0];
          SHIFTS: begin
            attack_q[lane] <= written_word[3:0];
            release_q[lane] <= written_word[11:8];
          end
          LOOKAHEAD:   lookahead_q[lane] <= written_word[6:0];
          OP_THRESH:   op_thresh_q[lane] <= written_word[15:0];
          GAIN_THRESH: gain_thresh_q[lane] <= written_word[15:0];
          OP_HOLD:     op_hold_q[lane] <= written_word[15:0];
          GAIN_HOLD:   gain_hold_q[lane] <= written_word[15:0];
          default:     win_len_q[lane] <= written_word;
        endcase
      end
    end
  end

  // configuration copy
  // the holding register is loaded a cycle ahead of the request, and a new
  // copy starts only once the acknowledge is seen low
  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      dirty_q <= 1'b1;
      loaded_q <= 1'b0;
      config_request_q <= 1'b0;
    end else begin
      if (config_request_q) begin
        if (config_ack || core_in_reset) begin
          config_request_q <= 1'b0;
        end
      end else if (loaded_q) begin
        loaded_q <= 1'b0;
        config_request_q <= !core_in_reset;
      end else if (dirty_q && !config_ack && !core_in_reset) begin
        loaded_q <= 1'b1;
        dirty_q <= 1'b0;
      end

      // a core reset clears the core copy, so it is sent again afterwards
      if (register_write || core_in_reset) begin
        dirty_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (!config_request_q && !loaded_q && dirty_q && !config_ack && !core_in_reset) begin
      hold_enable <= enable_q;
      hold_limit <= limit_q;
      hold_scale <= scale_q;
      hold_attack <= attack_q;
      hold_release <= release_q;
      hold_lookahead <= lookahead_q;
      hold_op_thresh <= op_thresh_q;
      hold_gain_thresh <= gain_thresh_q;
      hold_op_hold <= op_hold_q;
      hold_gain_hold <= gain_hold_q;
      hold_win_len <= win_len_q;
    end
  end

  assign copy_in_flight = dirty_q || loaded_q || config_request_q;

  assign prdata = prdata_q;
  assign pready = pready_q;
  assign pslverr = pslverr_q;
  assign config_request = config_request_q;
  assign access_request = access_request_q;
  assign access_write = access_write_q;
  assign access_address = access_address_q;
  assign access_write_data = access_write_data_q;

endmodule
