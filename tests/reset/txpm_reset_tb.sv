`timescale 1ns/1ps

// shared between the bench and the checks bound to the memory models
package txpm_reset_watch_pkg;

  // rising edges of clk with rst_n low, counted since it fell
  int unsigned core_reset_edges = 0;

  // edges with rst_n low after which the memory enables must be low: two
  // synchronizer flops, two register stages, and one more for a fall that
  // lands on an edge
  localparam int unsigned CORE_RESET_EDGES = 5;

  int unsigned enable_faults = 0;

endpackage

module txpm_reset_tb;

  localparam int RST_CLK_EDGES = 8;
  localparam int RST_PCLK_EDGES = 3;
  localparam int POWER_UP_PCLK_EDGES = 5;
  localparam int PRESET_PCLK_EDGES = 6;
  localparam int PRESET_CLK_EDGES = 8;
  localparam int WATCH_CLK_CYCLES = 200;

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

  // clocks, with unrelated phases
  initial begin
    #0.3;
    forever begin
      clk = 1'b1;
      #0.444;
      clk = 1'b0;
      #0.445;
    end
  end

  initial begin
    #1.7;
    forever begin
      pclk = 1'b1;
      #2.5;
      pclk = 1'b0;
      #2.5;
    end
  end

  string case_name = "R1";
  bit    stream_on = 1'b0;
  bit    core_watched = 1'b0;
  bit    apb_watched = 1'b0;
  int    faults = 0;

  function automatic void fault(string what);
    faults++;
    if (faults <= 2) $display("RESULT FAIL %s at %0.3f ns", what, $realtime);
  endfunction

  // control outputs, sampled just before every edge of their clock; with no
  // stream and no access they must also keep their reset values
  bit quiet = 1'b0;

  task automatic check_core(bit at_reset);
    if ($isunknown({m_axis_tvalid, alarm_overpower, alarm_gain}))
      fault($sformatf("m_axis_tvalid %b, alarm_overpower %b, alarm_gain %b",
                      m_axis_tvalid, alarm_overpower, alarm_gain));
    else if (at_reset && {m_axis_tvalid, alarm_overpower, alarm_gain} != '0)
      fault($sformatf("m_axis_tvalid %b, alarm_overpower %b, alarm_gain %b, not the reset values",
                      m_axis_tvalid, alarm_overpower, alarm_gain));
  endtask

  // pready is 0 until the apb side leaves its reset, four pclk edges after
  // presetn rises, and 1 from then on while no access is made
  int apb_edges = 0;

  task automatic check_apb(bit at_reset);
    if ($isunknown({apb_pready, apb_pslverr}))
      fault($sformatf("apb_pready %b, apb_pslverr %b", apb_pready, apb_pslverr));
    else if (at_reset && apb_pslverr != 1'b0)
      fault($sformatf("apb_pslverr %b, not the reset value", apb_pslverr));
    else if (at_reset && apb_edges > 5 && apb_pready != 1'b1)
      fault($sformatf("apb_pready %b, not the idle value", apb_pready));
  endtask

  always @(posedge clk) if (core_watched) check_core(quiet);

  // length of the core reset so far, for the memory enable checks
  // The count is written after the edge, so a check on the same edge reads it
  // as the memory reads its enables.
  always @(posedge clk)
    txpm_reset_watch_pkg::core_reset_edges <= rst_n === 1'b0 ? txpm_reset_watch_pkg::core_reset_edges + 1 : 0;
  always @(posedge pclk) begin
    apb_edges = presetn ? apb_edges + 1 : 0;
    if (apb_watched) check_apb(quiet);
  end

  // stream of random beats
  always @(negedge clk) begin
    if (stream_on) begin
      s_axis_tvalid = $urandom_range(7) != 0;
      s_axis_tdata = {$urandom, $urandom, $urandom, $urandom};
    end else begin
      s_axis_tvalid = 1'b0;
      s_axis_tdata = '0;
    end
  end

  // holds until both edge counts are reached, then returns between edges
  task automatic hold_edges(int clk_edges, int pclk_edges);
    fork
      repeat (clk_edges) @(posedge clk);
      repeat (pclk_edges) @(posedge pclk);
    join
    #0.1;
  endtask

  task automatic core_reset();
    rst_n = 1'b0;
    hold_edges(RST_CLK_EDGES, RST_PCLK_EDGES);
    rst_n = 1'b1;
    core_watched = 1'b1;
    check_core(1'b1);
  endtask

  task automatic apb_reset();
    presetn = 1'b0;
    hold_edges(PRESET_CLK_EDGES, PRESET_PCLK_EDGES);
    presetn = 1'b1;
    apb_watched = 1'b1;
    check_apb(1'b1);
  endtask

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

  // at power-up rst_n stays low until presetn has been low for five pclk
  // cycles, so the APB side is already in reset when the core leaves it
  task automatic power_on();
    fork
      begin
        rst_n = 1'b0;
        hold_edges(RST_CLK_EDGES, POWER_UP_PCLK_EDGES);
        rst_n = 1'b1;
        core_watched = 1'b1;
        check_core(1'b1);
      end
      apb_reset();
    join
  endtask

  // R1 power-on with no stream, so the lane gates stay shut after reset;
  // R2 power-on with a random stream; R3 and R4 follow R2 with rst_n alone,
  // after the lanes are enabled with low thresholds, or presetn alone
  initial begin
    void'($value$plusargs("case=%s", case_name));
    case (case_name)
      "R1": begin
        quiet = 1'b1;
        power_on();
      end
      "R2", "R3", "R4": begin
        stream_on = 1'b1;
        power_on();
        if (case_name == "R3") begin
          for (int lane = 0; lane < 4; lane++) begin
            apb_write(14'h0100 + 14'(lane * 'h40) + 14'h10, 32'h0000);
            apb_write(14'h0100 + 14'(lane * 'h40) + 14'h18, 32'h0040);
          end
          apb_write(14'h0004, 32'h000f);
          repeat (100) @(posedge clk);
          core_reset();
        end else if (case_name == "R4") begin
          repeat (20) @(posedge pclk);
          apb_reset();
        end
      end
      default: begin
        $display("RESULT FAIL no case %s", case_name);
        $finish;
      end
    endcase
    repeat (WATCH_CLK_CYCLES) @(posedge clk);
    if (txpm_reset_watch_pkg::enable_faults != 0)
      $display("RESULT FAIL %0d memory enables high in a core reset", txpm_reset_watch_pkg::enable_faults);
    else if (faults != 0)
      $display("RESULT FAIL %0d faulty samples", faults);
    else if (quiet)
      $display("RESULT PASS control outputs known and at their reset values from each release on, memories idle in reset");
    else
      $display("RESULT PASS control outputs known from each release on, memories idle in reset");
    $finish;
  end

  initial begin
    #5000;
    $display("RESULT FAIL watchdog at %0.0f ns", $realtime);
    $finish;
  end

endmodule

// memory enables in a core reset
// The check is bound to the memory models by module name, because the RTL and
// the flattened netlist both instantiate them with the same pins.
module txpm_macro_enable_check (
  input logic clock,
  input logic enable
);

  always @(posedge clock)
    if (txpm_reset_watch_pkg::core_reset_edges >= txpm_reset_watch_pkg::CORE_RESET_EDGES && enable !== 1'b0) begin
      txpm_reset_watch_pkg::enable_faults++;
      if (txpm_reset_watch_pkg::enable_faults <= 2)
        $display("RESULT FAIL %m: enable %b at clock edge %0d of a core reset", enable,
                 txpm_reset_watch_pkg::core_reset_edges + 1);
    end

endmodule

bind fakeregfile_64x64 txpm_macro_enable_check u_read_check (.clock(rclk), .enable(ren_in));
bind fakeregfile_64x64 txpm_macro_enable_check u_write_check (.clock(wclk), .enable(wen_in));
bind fakeregfile_128x64 txpm_macro_enable_check u_read_check (.clock(rclk), .enable(ren_in));
bind fakeregfile_128x64 txpm_macro_enable_check u_write_check (.clock(wclk), .enable(wen_in));
bind fakeram_256x64 txpm_macro_enable_check u_access_check (.clock(clk), .enable(ce_in));
bind fakeram_256x64 txpm_macro_enable_check u_write_check (.clock(clk), .enable(we_in));
