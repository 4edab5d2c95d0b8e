module txpm_peak (
  input  logic               clk,
  input  logic               rst,
  input  logic signed [15:0] sample_i,
  input  logic signed [15:0] sample_q,
  output logic        [31:0] peak,
  output logic        [31:0] power
);

  logic signed [15:0] component [0:1];
  logic        [30:0] square [0:1];
  logic        [30:0] half_square [0:1];
  logic        [31:0] power_delay;
  logic        [31:0] half_power;
  logic        [31:0] partial;
  logic        [31:0] estimate;
  logic        [31:0] estimate_delay;

  assign component[0] = sample_i;
  assign component[1] = sample_q;

  for (genvar c = 0; c < 2; c++) begin : g_component
    logic signed [15:0] tap [0:2];
    logic signed [16:0] inner;
    logic signed [16:0] outer;
    logic signed [20:0] sum;
    logic signed [16:0] half;

    // taps, newest sample from the input register
    always_ff @(posedge clk) begin
      if (rst) begin
        tap[0] <= '0;
        tap[1] <= '0;
        tap[2] <= '0;
      end else begin
        tap[0] <= component[c];
        tap[1] <= tap[0];
        tap[2] <= tap[1];
      end
    end

    // half-sample point between tap[1] and tap[0]
    assign inner = tap[0] + tap[1];
    assign outer = tap[2] + component[c];
    assign sum = (21'(inner) <<< 3) + 21'(inner) - 21'(outer);

    always_ff @(posedge clk) begin
      if (rst) begin
        half <= '0;
      end else begin
        half <= sum[20:4];
      end
    end

    // squarers
    always_ff @(posedge clk) begin
      if (rst) begin
        square[c] <= '0;
        half_square[c] <= '0;
      end else begin
        square[c] <= 31'(tap[0] * tap[0]);
        half_square[c] <= 31'(half * half);
      end
    end
  end

  // magnitudes
  always_ff @(posedge clk) begin
    if (rst) begin
      power <= '0;
      power_delay <= '0;
      half_power <= '0;
    end else begin
      power <= square[0] + square[1];
      power_delay <= power;
      half_power <= half_square[0] + half_square[1];
    end
  end

  // maximum of the sample and the half points on both sides
  // partial meets the half point before the sample, estimate the one after it
  always_ff @(posedge clk) begin
    if (rst) begin
      partial <= '0;
      estimate <= '0;
    end else begin
      partial <= (half_power > power_delay) ? half_power : power_delay;
      estimate <= (half_power > partial) ? half_power : partial;
    end
  end

  // the estimate is ready two steps early, so it is delayed to its stage
  always_ff @(posedge clk) begin
    if (rst) begin
      estimate_delay <= '0;
      peak <= '0;
    end else begin
      estimate_delay <= estimate;
      peak <= estimate_delay;
    end
  end

endmodule
