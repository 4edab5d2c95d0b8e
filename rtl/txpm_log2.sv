module txpm_log2 (
  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] value,
  output logic [15:0] result
);

  import txpm_tables_pkg::LOG2_TABLE;

  logic [4:0]  zeros;
  logic [31:0] shift16;
  logic [31:0] shift8;
  logic [31:0] shift4;
  logic [2:0]  coarse_zeros;
  logic [19:0] coarse;
  logic [19:0] shift2;
  logic [19:0] shift1;
  logic [4:0]  exponent;
  logic [5:0]  index;
  logic [9:0]  fraction;
  logic [9:0]  level [0:63];
  logic [4:0]  step [0:63];
  logic [14:0] product;
  logic [4:0]  table_exponent;
  logic [9:0]  base;
  logic [4:0]  correction;

  // normalize by 16, 8 and 4
  assign zeros[4] = (value[31:16] == '0);
  assign shift16 = zeros[4] ? {value[15:0], 16'b0} : value;
  assign zeros[3] = (shift16[31:24] == '0);
  assign shift8 = zeros[3] ? {shift16[23:0], 8'b0} : shift16;
  assign zeros[2] = (shift8[31:28] == '0);
  assign shift4 = zeros[2] ? {shift8[27:0], 4'b0} : shift8;

  // reset as for a zero value, so the result stays 0
  always_ff @(posedge clk) begin
    if (rst) begin
      coarse_zeros <= '1;
      coarse <= '0;
    end else begin
      coarse_zeros <= zeros[4:2];
      coarse <= shift4[31:12];
    end
  end

  // normalize by 2 and 1
  // a zero value counts 31 leading zeros, so its exponent, index and fraction are all 0
  assign zeros[1] = (coarse[19:18] == '0);
  assign shift2 = zeros[1] ? {coarse[17:0], 2'b0} : coarse;
  assign zeros[0] = ~shift2[19];
  assign shift1 = zeros[0] ? {shift2[18:0], 1'b0} : shift2;

  always_ff @(posedge clk) begin
    if (rst) begin
      exponent <= '0;
      index <= '0;
      fraction <= '0;
    end else begin
      exponent <= ~{coarse_zeros, zeros[1:0]};
      index <= shift1[18:13];
      fraction <= shift1[12:3];
    end
  end

  // table and interpolation
  for (genvar j = 0; j < 64; j++) begin : g_table
    assign level[j] = LOG2_TABLE[j][9:0];
    assign step[j] = 5'(LOG2_TABLE[j + 1] - LOG2_TABLE[j]);
  end

  assign product = step[index] * fraction;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_exponent <= '0;
      base <= '0;
      correction <= '0;
    end else begin
      table_exponent <= exponent;
      base <= level[index];
      correction <= product[14:10];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result <= '0;
    end else begin
      result <= {1'b0, table_exponent, base + 10'(correction)};
    end
  end

endmodule
