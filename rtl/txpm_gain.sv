module txpm_gain (
  input  logic               clk,
  input  logic               rst,
  input  logic signed [15:0] sample_i,
  input  logic signed [15:0] sample_q,
  input  logic        [15:0] amplitude,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q
);

  logic signed [15:0] component [0:1];
  logic signed [15:0] result [0:1];

  assign component[0] = sample_i;
  assign component[1] = sample_q;

  for (genvar c = 0; c < 2; c++) begin : g_component
    logic signed [32:0] product;
    logic signed [17:0] truncated;
    logic               round_up;
    logic signed [17:0] rounded;

    // multiply
    always_ff @(posedge clk) begin
      if (rst) begin
        product <= '0;
      end else begin
        product <= component[c] * $signed({1'b0, amplitude});
      end
    end

    // round half to even, then saturate
    assign truncated = product[32:15];
    assign round_up = product[14] & ((product[13:0] != '0) | truncated[0]);
    assign rounded = truncated + 18'(round_up);

    always_ff @(posedge clk) begin
      if (rst) begin
        result[c] <= '0;
      end else if (rounded > 18'sd32767) begin
        result[c] <= 16'sd32767;
      end else if (rounded < -18'sd32768) begin
        result[c] <= -16'sd32768;
      end else begin
        result[c] <= rounded[15:0];
      end
    end
  end

  assign out_i = result[0];
  assign out_q = result[1];

endmodule
