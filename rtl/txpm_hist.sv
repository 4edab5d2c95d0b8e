module txpm_hist (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst,
  input  logic        step,
  input  logic        lane_disable,
  input  logic [15:0] log_power,
  input  logic        block_first,
  input  logic        eligible_start,
  input  logic [31:0] block_next,
  input  logic        log_mean_valid,
  input  logic [15:0] log_mean,
  input  logic [31:0] win_len,
  input  logic        win_start,
  input  logic        win_keep,
  input  logic        win_stop,
  input  logic        win_done_clear,
  output logic        win_armed,
  output logic        win_open,
  output logic        win_done,
  output logic [31:0] win_block,
  input  logic        hist_request,
  input  logic        hist_write,
  input  logic [6:0]  hist_bin,
  input  logic [47:0] hist_write_data,
  output logic        hist_done,
  output logic [47:0] hist_read_data,
  output logic        hist_error
);

  logic [15:0]  log_mean_received;
  logic [15:0]  log_mean_applied;
  logic [15:0]  log_mean_used;
  logic [12:0]  offset;
  logic [4:0]   unused_fraction;
  logic [6:0]   bin_next;
  logic [6:0]   bin;

  logic         keep;
  logic         taking;
  logic [31:0]  remaining;
  logic [31:0]  length;
  logic         cancel;
  logic         open_event;
  logic         take;
  logic         take_last;
  logic         clear_counts;

  logic         update_valid;
  logic         update_last;
  logic         update_forward;
  logic [6:0]   update_bin;
  logic         forward_hit;
  logic [47:0]  written_count;
  logic [47:0]  count;
  logic [47:0]  incremented;
  logic [127:0] bin_valid;

  logic         report_read;
  logic         report_ready;
  logic         report_read_go;
  logic         report_write_go;
  logic         report_refused;
  logic         report_timeout;
  logic [6:0]   wait_cycles;

  logic         read_enable;
  logic [6:0]   read_address;
  logic         write_enable;
  logic [6:0]   write_address;
  logic [63:0]  write_data;
  logic [63:0]  read_data;
  logic [15:0]  unused_read;

  // log of the mean
  always_ff @(posedge clk) begin
    if (rst) begin
      log_mean_received <= '0;
    end else if (log_mean_valid) begin
      log_mean_received <= log_mean;
    end
  end

  // bin stage
  // a block takes the last mean received as its first sample enters this stage.
  // The hand-off of the block before it comes one stage later, so that answer is left for the next block.
  assign log_mean_used = block_first ? log_mean_received : log_mean_applied;
  assign {offset, unused_fraction} = 18'(log_power) + 18'd1024 - 18'(log_mean_used);
  assign bin_next = offset[12] ? 7'd0 : (offset[11:7] != '0) ? 7'd127 : offset[6:0];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      log_mean_applied <= '0;
      bin <= '0;
    end else begin
      log_mean_applied <= log_mean_used;
      bin <= bin_next;
    end
  end

  // window
  assign cancel = win_stop || lane_disable;
  assign length = (win_len == '0) ? 32'd1 : win_len;
  assign open_event = win_armed && eligible_start && !win_start && !cancel;
  assign take = open_event || (taking && step && !win_start && !cancel);
  assign take_last = open_event ? (length == 32'd1) : (remaining == 32'd1);
  assign clear_counts = open_event && !keep;

  always_ff @(posedge clk) begin
    if (rst) begin
      win_armed <= 1'b0;
      keep <= 1'b0;
    end else if (win_start && !win_stop) begin
      win_armed <= 1'b1;
      keep <= win_keep;
    end else if (cancel || open_event) begin
      win_armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      win_open <= 1'b0;
      taking <= 1'b0;
      remaining <= '0;
      win_block <= '0;
    end else if (win_start || cancel) begin
      win_open <= 1'b0;
      taking <= 1'b0;
    end else if (open_event) begin
      win_open <= 1'b1;
      taking <= (length != 32'd1);
      remaining <= length - 32'd1;
      win_block <= block_next;
    end else begin
      if (take) begin
        remaining <= remaining - 32'd1;
      end
      if (take && take_last) begin
        taking <= 1'b0;
      end
      if (update_valid && update_last) begin
        win_open <= 1'b0;
      end
    end
  end

  // done at the write-back of the last count, unless the window is ended in that cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      win_done <= 1'b0;
    end else if (update_valid && update_last && !win_start && !cancel) begin
      win_done <= 1'b1;
    end else if (win_done_clear) begin
      win_done <= 1'b0;
    end
  end

  // read-modify-write
  // a sample whose bin is being written this cycle skips the read and takes the
  // written count in the next cycle
  assign forward_hit = update_valid && (update_bin == bin);
  assign count = update_forward ? written_count : (bin_valid[update_bin] ? read_data[47:0] : 48'd0);
  assign incremented = (&count) ? count : count + 48'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid <= 1'b0;
      update_last <= 1'b0;
      update_forward <= 1'b0;
      update_bin <= '0;
      written_count <= '0;
    end else begin
      update_valid <= take;
      update_last <= take && take_last;
      update_forward <= take && forward_hit;
      update_bin <= take ? bin : hist_bin;
      if (update_valid) begin
        written_count <= incremented;
      end
    end
  end

  // a bin not written since the window start reads as 0
  always_ff @(posedge clk) begin
    if (rst || clear_counts) begin
      bin_valid <= '0;
    end else if (write_enable) begin
      bin_valid[write_address] <= 1'b1;
    end
  end

  // report access
  // reads use cycles without a sample read and are tried again while the cycle
  // writes the same bin; writes wait for a cycle without a sample
  assign report_ready = hist_request && !report_read && !hist_done;
  assign report_read_go = report_ready && !hist_write && !take && !(update_valid && update_bin == hist_bin);
  assign report_write_go = report_ready && hist_write && !win_open && !take && !update_valid;
  assign report_refused = report_ready && hist_write && win_open;
  assign report_timeout = report_ready && !hist_write && !report_read_go && (wait_cycles == 7'd127);

  always_ff @(posedge clk) begin
    if (rst) begin
      report_read <= 1'b0;
      wait_cycles <= '0;
      hist_done <= 1'b0;
      hist_error <= 1'b0;
      hist_read_data <= '0;
    end else begin
      report_read <= report_read_go;
      hist_done <= (report_read && hist_request) || report_write_go || report_refused || report_timeout;
      hist_error <= report_refused || report_timeout;
      if (report_ready && !hist_write && !report_read_go) begin
        wait_cycles <= wait_cycles + 7'd1;
      end else begin
        wait_cycles <= '0;
      end
      if (report_read) begin
        hist_read_data <= count;
      end
    end
  end

  // memory ports
  assign read_enable = ((take && !forward_hit) || report_read_go) && !rst;
  assign read_address = take ? bin : hist_bin;
  assign write_enable = (update_valid || report_write_go) && !rst;
  assign write_address = update_valid ? update_bin : hist_bin;
  assign write_data = {16'd0, update_valid ? incremented : hist_write_data};
  assign unused_read = read_data[63:48];

  txpm_ram_1r1w #(
    .WORDS     (128),
    .ADDR_BITS (7)
  ) u_ram (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

endmodule
