module txpm_antilog (
  input  logic               clk,
  input  logic               rst,
  input  logic signed [15:0] gain,
  output logic        [15:0] amplitude
);

  import txpm_tables_pkg::EXP2_TABLE;

  logic [15:0] reduction;
  logic [15:0] level [0:63];
  logic [8:0]  step [0:63];
  logic [3:0]  octave;
  logic [15:0] base;
  logic [8:0]  slope;
  logic [4:0]  weight;
  logic [13:0] product;
  logic [3:0]  shift;
  logic [15:0] mantissa;

  // table lookup on the reduction in 1/2048 octave of amplitude
  for (genvar j = 0; j < 64; j++) begin : g_table
    assign level[j] = EXP2_TABLE[j];
    assign step[j] = 9'(EXP2_TABLE[j] - EXP2_TABLE[j + 1]);
  end

  assign reduction = -gain;

  // reset to unity, the amplitude of a zero gain
  always_ff @(posedge clk) begin
    if (rst) begin
      octave <= '0;
      base <= 16'd32768;
      slope <= '0;
      weight <= '0;
    end else begin
      octave <= reduction[14:11];
      base <= level[reduction[10:5]];
      slope <= step[reduction[10:5]];
      weight <= reduction[4:0];
    end
  end

  // interpolation
  assign product = slope * weight;

  always_ff @(posedge clk) begin
    if (rst) begin
      shift <= '0;
      mantissa <= 16'd32768;
    end else begin
      shift <= octave;
      mantissa <= base - 16'(product[13:5]);
    end
  end

  // octave shift
  always_ff @(posedge clk) begin
    if (rst) begin
      amplitude <= 16'd32768;
    end else begin
      amplitude <= mantissa >> shift;
    end
  end

endmodule
