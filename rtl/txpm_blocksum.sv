module txpm_blocksum (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst,
  input  logic        step,
  input  logic        enable,
  input  logic        enable_mark,
  input  logic [31:0] power,
  output logic        block_valid,
  output logic [39:0] block_sum,
  output logic        fill_clear,
  output logic        block_first,
  output logic        eligible_start,
  output logic [31:0] block_next,
  output logic        mean_valid
);

  logic [10:2] mark;
  logic [7:0]  position;
  logic        block_end;
  logic        block_begin;
  logic [39:0] accumulator;
  logic [39:0] total;
  logic [10:6] last;
  logic        live;
  logic [31:0] block_index;
  logic        next_eligible;

  // enable mark and block position, stepped
  // position belongs to the sample at stage 5, so the sample at stage 4
  // begins a block after position 255 or with the mark
  assign block_end = (position == 8'd255);
  assign block_begin = mark[4] || block_end;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      mark <= '0;
      position <= '0;
      accumulator <= '0;
      total <= '0;
      last <= '0;
    end else begin
      mark <= {mark[9:2], enable_mark};
      position <= mark[4] ? 8'd0 : position + 8'd1;
      accumulator <= (block_begin ? 40'd0 : accumulator) + 40'(power);
      last <= {last[9:6], block_end};
      if (block_end) begin
        total <= accumulator;
      end
    end
  end

  // the sum is held from stage 6 and handed off at stage 10, after the bin stage
  assign block_sum = total;
  assign block_first = mark[8] || last[9];

  // block count of the sample at the bin stage
  // a disable drops blocks still in the pipeline until the enable mark comes through
  assign block_next = block_index + 32'd1;
  assign next_eligible = mean_valid || (block_index == 32'd64);

  always_ff @(posedge clk) begin
    if (rst) begin
      live <= 1'b0;
      mean_valid <= 1'b0;
      block_index <= '0;
    end else if (!enable) begin
      live <= 1'b0;
      mean_valid <= 1'b0;
    end else if (step && mark[9]) begin
      live <= 1'b1;
      mean_valid <= 1'b0;
      block_index <= '0;
    end else if (step && live && last[10]) begin
      mean_valid <= next_eligible;
      block_index <= block_next;
    end
  end

  assign eligible_start = step && live && last[10] && next_eligible;
  assign block_valid = step && live && last[10];
  assign fill_clear = step && mark[10];

endmodule
