module txpm_delay (
  input  logic        clk,
  input  logic        rst,
  input  logic        restart,
  input  logic [6:0]  lookahead,
  input  logic [31:0] sample_in,
  output logic [31:0] sample_out,
  output logic        sample_valid
);

  logic [6:0]  write_position;
  logic [6:0]  read_position;
  logic [31:0] previous_sample;
  logic        read_half;
  logic [6:0]  since_restart;
  logic [63:0] read_word;

  // positions count samples modulo 128, two to a word
  // the read leads the multiplier input register by two steps, so it takes
  // the sample written L - 3 steps ago
  assign read_position = write_position - lookahead + 7'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_position <= '0;
      previous_sample <= '0;
      read_half <= 1'b0;
    end else begin
      write_position <= write_position + 7'd1;
      previous_sample <= sample_in;
      read_half <= read_position[0];
    end
  end

  // samples taken since the restart, saturating
  always_ff @(posedge clk) begin
    if (rst) begin
      since_restart <= '0;
    end else if (restart) begin
      since_restart <= 7'd1;
    end else if (since_restart != 7'd127) begin
      since_restart <= since_restart + 7'd1;
    end
  end

  // the clock only runs at steps and in reset, so every edge out of reset is a step
  txpm_ram_1r1w #(
    .WORDS     (64),
    .ADDR_BITS (6)
  ) u_ram (
    .clk           (clk),
    .read_enable   (!rst),
    .read_address  (read_position[6:1]),
    .read_data     (read_word),
    .write_enable  (!rst && write_position[0]),
    .write_address (write_position[6:1]),
    .write_data    ({sample_in, previous_sample})
  );

  assign sample_out = read_half ? read_word[63:32] : read_word[31:0];

  // the sample loaded at this step was taken L - 2 steps ago
  assign sample_valid = !restart && (since_restart >= lookahead - 7'd2);

endmodule
