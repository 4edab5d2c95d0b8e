module txpm_lookahead_min (
  input  logic               clk,
  input  logic               rst,
  input  logic signed [15:0] target,
  input  logic               restart,
  input  logic        [6:0]  lookahead,
  output logic signed [15:0] minimum
);

  // the oldest group of the longest look-ahead is read only through history, so it needs no register
  localparam int GROUPS = 12;

  logic               active;
  logic        [2:0]  phase;
  logic        [3:0]  span;
  logic        [6:0]  delay_rounded;
  logic               boundary;
  logic signed [15:0] current;
  logic signed [15:0] history;
  logic signed [15:0] group_min [1:GROUPS];
  logic signed [15:0] selected [1:GROUPS];
  logic signed [15:0] pair [0:5];
  logic signed [15:0] quad [0:2];
  logic signed [15:0] older_part [0:2];
  logic signed [15:0] older;
  logic signed [15:0] older_pair;
  logic signed [15:0] sample_min;
  logic signed [15:0] carried;
  logic signed [15:0] window;
  logic signed [15:0] window_min;
  logic signed [15:0] current_min;

  // groups of the look-ahead, ceil((L - 20) / 8)
  assign delay_rounded = lookahead - 7'd13;

  // minimum of the groups that stay in the window at the next boundary
  // groups beyond the span read as 0, which never lowers a minimum
  for (genvar k = 1; k <= GROUPS; k++) begin : g_select
    assign selected[k] = (k < span) ? group_min[k] : '0;
  end

  for (genvar k = 0; k < 6; k++) begin : g_pair
    assign pair[k] = (selected[2 * k + 1] < selected[2 * k + 2]) ? selected[2 * k + 1] : selected[2 * k + 2];
  end

  for (genvar k = 0; k < 3; k++) begin : g_quad
    assign quad[k] = (pair[2 * k] < pair[2 * k + 1]) ? pair[2 * k] : pair[2 * k + 1];
  end

  // the groups change once in eight steps, so this minimum takes two steps
  always_ff @(posedge clk) begin
    if (rst) begin
      older_part[0] <= '0;
      older_part[1] <= '0;
      older_part[2] <= '0;
      older <= '0;
    end else begin
      older_part[0] <= quad[0];
      older_part[1] <= quad[1];
      older_part[2] <= quad[2];
      older <= (older_pair < older_part[2]) ? older_pair : older_part[2];
    end
  end

  assign older_pair = (older_part[0] < older_part[1]) ? older_part[0] : older_part[1];

  // window before this sample
  // at a boundary the group just completed joins the older groups, unless the span is 0
  assign boundary = (phase == 3'd0);
  assign carried = (boundary && span == 4'd0) ? 16'sd0 : current;
  assign window = boundary ? older : history;
  assign window_min = (carried < window) ? carried : window;
  assign sample_min = (target < window_min) ? target : window_min;
  assign current_min = (target < current) ? target : current;

  // targets ahead of the first restart after reset come from the empty pipeline
  // they read as 0, so the smoother stays at 0 until the restart sample arrives
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      phase <= '0;
      span <= '0;
      current <= '0;
      history <= '0;
      minimum <= '0;
    end else if (restart) begin
      active <= 1'b1;
      phase <= 3'd1;
      span <= delay_rounded[6:3];
      current <= target;
      history <= '0;
      minimum <= target;
    end else begin
      phase <= phase + 3'd1;
      current <= boundary ? target : current_min;
      history <= boundary ? window_min : history;
      minimum <= active ? sample_min : 16'sd0;
    end
  end

  // complete groups, newest first
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      for (int k = 1; k <= GROUPS; k++) begin
        group_min[k] <= '0;
      end
    end else if (boundary) begin
      group_min[1] <= current;
      for (int k = 2; k <= GROUPS; k++) begin
        group_min[k] <= group_min[k - 1];
      end
    end
  end

endmodule
