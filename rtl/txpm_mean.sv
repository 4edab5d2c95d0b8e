module txpm_mean #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                core_rst,
  input  logic [LANES-1:0]    block_valid,
  input  logic [LANES-1:0]    fill_clear,
  input  logic [LANES*40-1:0] block_sum,
  output logic [LANES-1:0]    log_mean_valid,
  output logic [LANES*16-1:0] log_mean,
  output logic [LANES*46-1:0] running_sum,
  output logic [LANES*7-1:0]  fill_count,
  input  logic                ring_request,
  input  logic [1:0]          ring_lane,
  input  logic [5:0]          ring_index,
  output logic                ring_done,
  output logic [39:0]         ring_data
);

  localparam int LOG_STAGES = 4;
  localparam logic [6:0] FULL = 7'd64;

  // per-lane state
  logic [LANES-1:0]        pending_q;
  logic [LANES-1:0][39:0]  new_sum_q;
  logic [LANES-1:0][45:0]  total_q;
  logic [LANES-1:0][6:0]   fill_q;
  logic [LANES-1:0][5:0]   slot_q;
  logic [LANES-1:0][15:0]  log_q;
  logic [LANES-1:0]        log_valid_q;
  logic [3:0]              clear;

  // hand-off pipeline
  logic                    issue;
  logic [1:0]              issue_lane;
  logic                    issue_full;
  logic                    write_q;
  logic [1:0]              write_lane_q;
  logic [5:0]              write_slot_q;
  logic                    write_full_q;
  logic                    add_q;
  logic [1:0]              add_lane_q;
  logic [39:0]             old_sum_q;
  logic [45:0]             add_total;
  logic [31:0]             log_value_q;
  logic [LOG_STAGES:0]     tag_valid_q;
  logic [LOG_STAGES:0][1:0] tag_lane_q;
  logic [15:0]             log_result;

  // ring reads
  logic                    ring_start;
  logic                    ring_read_q;
  logic                    ring_done_q;
  logic [39:0]             ring_data_q;
  logic [6:0]              ring_fill;

  // macro
  logic                    ram_enable;
  logic                    ram_write;
  logic [7:0]              ram_address;
  logic [63:0]             ram_write_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]             ram_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign clear = 4'(fill_clear);

  // lowest pending lane first
  // a lane hands off once a block, so no lane waits more than one turn of each other lane
  always_comb begin
    issue_lane = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (pending_q[lane]) begin
        issue_lane = 2'(lane);
      end
    end
    issue = |pending_q && !write_q;
    issue_full = fill_q[issue_lane] == FULL;
  end

  assign add_total = total_q[add_lane_q] + 46'(new_sum_q[add_lane_q]) - 46'(old_sum_q);

  // port order: hand-off write, oldest word, ring read
  always_comb begin
    ram_enable = 1'b0;
    ram_write = 1'b0;
    ram_address = {ring_lane, ring_index};
    ring_start = 1'b0;
    if (write_q) begin
      ram_enable = 1'b1;
      ram_write = 1'b1;
      ram_address = {write_lane_q, write_slot_q};
    end else if (issue && issue_full) begin
      ram_enable = 1'b1;
      ram_address = {issue_lane, slot_q[issue_lane]};
    end else if (ring_request && !ring_read_q && !ring_done_q) begin
      ram_enable = 1'b1;
      ring_start = 1'b1;
    end
    if (core_rst) begin
      ram_enable = 1'b0;
      ram_write = 1'b0;
    end
  end

  assign ram_write_data = {24'd0, new_sum_q[write_lane_q]};

  txpm_ram_sp u_ram (
    .clk          (clk),
    .enable       (ram_enable),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (ram_write_data),
    .read_data    (ram_read_data)
  );

  // block sums
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (block_valid[lane]) begin
        new_sum_q[lane] <= block_sum[lane*40 +: 40];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      pending_q <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (block_valid[lane]) begin
          pending_q[lane] <= 1'b1;
        end else if (clear[lane] || (issue && issue_lane == 2'(lane))) begin
          pending_q[lane] <= 1'b0;
        end
      end
    end
  end

  // read, write, add
  always_ff @(posedge clk) begin
    if (core_rst) begin
      write_q <= 1'b0;
      write_lane_q <= '0;
      write_slot_q <= '0;
      write_full_q <= 1'b0;
      add_q <= 1'b0;
      add_lane_q <= '0;
    end else begin
      write_q <= issue && !clear[issue_lane];
      write_lane_q <= issue_lane;
      write_slot_q <= slot_q[issue_lane];
      write_full_q <= issue_full;
      add_q <= write_q && !clear[write_lane_q];
      add_lane_q <= write_lane_q;
    end
  end

  // until the ring is full the oldest word was never written, so it counts as 0
  always_ff @(posedge clk) begin
    if (write_q) begin
      old_sum_q <= write_full_q ? ram_read_data[39:0] : 40'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      total_q <= '0;
      fill_q <= '0;
      slot_q <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (clear[lane]) begin
          total_q[lane] <= '0;
          fill_q[lane] <= '0;
          slot_q[lane] <= '0;
        end else if (add_q && add_lane_q == 2'(lane)) begin
          total_q[lane] <= add_total;
          slot_q[lane] <= slot_q[lane] + 6'd1;
          if (fill_q[lane] != FULL) begin
            fill_q[lane] <= fill_q[lane] + 7'd1;
          end
        end
      end
    end
  end

  // shared logarithm
  always_ff @(posedge clk) begin
    if (core_rst) begin
      log_value_q <= '0;
      tag_valid_q <= '0;
      tag_lane_q <= '0;
    end else begin
      if (add_q) begin
        log_value_q <= add_total[45:14];
      end
      tag_valid_q[0] <= add_q && !clear[add_lane_q];
      tag_lane_q[0] <= add_lane_q;
      for (int stage = 1; stage <= LOG_STAGES; stage++) begin
        tag_valid_q[stage] <= tag_valid_q[stage-1] && !clear[tag_lane_q[stage-1]];
        tag_lane_q[stage] <= tag_lane_q[stage-1];
      end
    end
  end

  txpm_log2 u_log2 (
    .clk    (clk),
    .rst    (core_rst),
    .value  (log_value_q),
    .result (log_result)
  );

  always_ff @(posedge clk) begin
    if (core_rst) begin
      log_q <= '0;
      log_valid_q <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        log_valid_q[lane] <= 1'b0;
        if (clear[lane]) begin
          log_q[lane] <= '0;
        end else if (tag_valid_q[LOG_STAGES] && tag_lane_q[LOG_STAGES] == 2'(lane)) begin
          log_q[lane] <= log_result;
          log_valid_q[lane] <= 1'b1;
        end
      end
    end
  end

  // ring reads for the report unit
  always_comb begin
    ring_fill = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (ring_lane == 2'(lane)) begin
        ring_fill = fill_q[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      ring_read_q <= 1'b0;
      ring_done_q <= 1'b0;
    end else begin
      ring_read_q <= ring_start;
      ring_done_q <= ring_read_q && ring_request;
    end
  end

  always_ff @(posedge clk) begin
    if (ring_read_q) begin
      ring_data_q <= 7'(ring_index) < ring_fill ? ram_read_data[39:0] : 40'd0;
    end
  end

  assign ring_done = ring_done_q;
  assign ring_data = ring_data_q;
  assign log_mean_valid = log_valid_q;
  assign log_mean = log_q;
  assign running_sum = total_q;
  assign fill_count = fill_q;

endmodule
