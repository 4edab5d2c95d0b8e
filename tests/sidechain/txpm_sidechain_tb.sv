`timescale 1ns/1ps

module txpm_sidechain_tb;

  localparam int LANES = 4;
  localparam int DEPTH = 20;

  // a real sample of 2^14 has power 2^28 (log 28672); its half-sample
  // neighbours reach 1.66 octaves less, so a limit between the two gives a
  // target below 0 to the impulse sample alone
  localparam logic [15:0] IMPULSE = 16'h4000;
  localparam logic [15:0] LIMIT = 16'd28000;
  localparam logic [15:0] UNITY = 16'd32768;
  localparam int IMPULSE_BEAT = 300;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  wire  [127:0] m_axis_tdata;
  wire          m_axis_tvalid;
  wire  [3:0]   alarm_overpower;
  wire  [3:0]   alarm_gain;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [13:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire  [7:0]   scan_out;

  txpm dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .alarm_overpower (alarm_overpower),
    .alarm_gain      (alarm_gain),
    .pclk            (pclk),
    .presetn         (presetn),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_pstrb       (apb_pstrb),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (1'b0),
    .scan_in         (8'h00),
    .scan_out        (scan_out)
  );

  always #0.4445 clk = !clk;
  always #2.5 pclk = !pclk;

  task automatic apb_write(logic [13:0] address, logic [31:0] data);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = 4'hf;
    @(negedge pclk);
    apb_penable = 1'b1;
    do @(posedge pclk); while (apb_pready !== 1'b1);
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // stream with idle cycles, so that the gated pipeline has to stand still;
  // every beat is 0 but the impulse, on I of every lane
  bit stream_on = 1'b0;
  int beats = 0;
  int cycle = 0;

  always @(negedge clk) begin
    cycle++;
    s_axis_tvalid = stream_on && (cycle % 8 != 3) && (cycle % 13 != 5);
    s_axis_tdata = '0;
    if (s_axis_tvalid) begin
      if (beats == IMPULSE_BEAT)
        for (int lane = 0; lane < LANES; lane++) s_axis_tdata[32 * lane +: 16] = IMPULSE;
      beats++;
    end
  end

  // steps are counted at the edge that ends them, from the registers' old values
  int depth [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_probe
    int steps = 0;
    int entry = -1;

    always @(posedge clk) begin
      if (dut.g_lane[lane].u_lane.step === 1'b1) begin
        steps++;
        if (entry < 0 && dut.g_lane[lane].u_lane.in_sample[15:0] === IMPULSE)
          entry = steps;
        if (entry >= 0 && depth[lane] == 0 && dut.g_lane[lane].u_lane.multiplier_amplitude !== UNITY)
          depth[lane] = steps - entry + 1;
      end
    end
  end

  initial begin
    repeat (12) @(posedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    for (int lane = 0; lane < LANES; lane++)
      apb_write(14'h0100 + 14'(lane * 'h40), 32'(LIMIT));
    apb_write(14'h0004, 32'h000f);
    repeat (20) @(posedge pclk);
    stream_on = 1'b1;
    wait (beats > IMPULSE_BEAT + 4 * DEPTH);
    repeat (4) @(posedge clk);
    begin
      string depths = "";
      bit exact = 1'b1;
      foreach (depth[lane]) begin
        depths = {depths, $sformatf(" %0d", depth[lane])};
        if (depth[lane] != DEPTH) exact = 1'b0;
      end
      $display("RESULT %s side-chain depth of lanes 0 to %0d:%s steps (specification %0d, 0 when no gain arrived)",
               exact ? "PASS" : "FAIL", LANES - 1, depths, DEPTH);
    end
    $finish;
  end

  initial begin
    #20000;
    $display("RESULT FAIL watchdog at %0.0f ns", $realtime);
    $finish;
  end

endmodule
