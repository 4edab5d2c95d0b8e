`timescale 1ns/1ps

module txpm_scan_tb;

  localparam int CHAINS = 8;

  logic              scan_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire  [127:0]      m_axis_tdata;
  wire               m_axis_tvalid;
  wire  [3:0]        alarm_overpower;
  wire  [3:0]        alarm_gain;
  wire  [31:0]       apb_prdata;
  wire               apb_pready;
  wire               apb_pslverr;

  // shift mode: one scan clock on both clock ports, scan_en high throughout
  txpm dut (
    .clk             (scan_clock),
    .rst_n           (1'b1),
    .s_axis_tdata    (128'd0),
    .s_axis_tvalid   (1'b0),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .alarm_overpower (alarm_overpower),
    .alarm_gain      (alarm_gain),
    .pclk            (scan_clock),
    .presetn         (1'b1),
    .apb_psel        (1'b0),
    .apb_penable     (1'b0),
    .apb_pwrite      (1'b0),
    .apb_paddr       (14'd0),
    .apb_pwdata      (32'd0),
    .apb_pstrb       (4'd0),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // one xorshift generator a chain, printed as it is shifted in
  logic [31:0] state [CHAINS];
  int cycles = 3000;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    for (int chain = 0; chain < CHAINS; chain++) state[chain] = 32'h9e37_79b9 * (chain + 1);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        scan_in[chain] = state[chain][0];
      end
      #4;
      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
      #1 scan_clock = 1'b1;
      #5 scan_clock = 1'b0;
    end
    $display("SHIFT END");
    $finish;
  end

endmodule
