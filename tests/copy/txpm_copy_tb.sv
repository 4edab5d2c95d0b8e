`timescale 1ns/1ps

module txpm_copy_tb;

  localparam realtime PCLK_PERIOD = 5.0;
  localparam realtime CLK_PERIOD = 0.889;
  localparam realtime LATENCY_LOW = 2 * PCLK_PERIOD + 2 * CLK_PERIOD;
  localparam realtime LATENCY_HIGH = 4 * PCLK_PERIOD + 8 * CLK_PERIOD;
  localparam int WAIT_LIMIT = 4;
  localparam int ACCESSES = 2000;
  localparam int RST_CLK_EDGES = 8;
  localparam int POWER_UP_PCLK_EDGES = 5;
  localparam int PRESET_PCLK_EDGES = 6;
  localparam int PRESET_CLK_EDGES = 8;
  localparam int STUCK_CYCLES = 100;
  localparam int SHOWN_FAULTS = 4;

  localparam logic [13:0] ENABLE = 14'h0004;
  localparam logic [13:0] CORE_STATE = 14'h0010;
  localparam logic [13:0] LANE_BASE = 14'h0100;

  typedef struct packed {
    logic [3:0]       enable;
    logic [3:0][15:0] limit;
    logic [3:0][15:0] scale;
    logic [3:0][3:0]  attack;
    logic [3:0][3:0]  release_shift;
    logic [3:0][6:0]  lookahead;
    logic [3:0][15:0] op_thresh;
    logic [3:0][15:0] gain_thresh;
    logic [3:0][15:0] op_hold;
    logic [3:0][15:0] gain_hold;
    logic [3:0][31:0] win_len;
  } file_t;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [13:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire  [127:0] m_axis_tdata;
  wire          m_axis_tvalid;
  wire  [3:0]   alarm_overpower;
  wire  [3:0]   alarm_gain;
  wire  [7:0]   scan_out;

  txpm dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .s_axis_tdata    (128'd0),
    .s_axis_tvalid   (1'b0),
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

  int seed = 1;
  int accesses = ACCESSES;
  bit ideal = 1'b0;

  // clocks
  // pclk keeps a fixed phase and clk starts at a random point of its period
  realtime clk_phase = -1.0;

  initial begin
    wait (clk_phase >= 0.0);
    #(clk_phase);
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
      #(PCLK_PERIOD / 2);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2);
    end
  end

  // register file
  function automatic file_t reset_file();
    file_t file;

    file.enable = '0;
    for (int lane = 0; lane < 4; lane++) begin
      file.limit[lane] = 16'h7800;
      file.scale[lane] = 16'h0000;
      file.attack[lane] = 4'd0;
      file.release_shift[lane] = 4'd4;
      file.lookahead[lane] = 7'd20;
      file.op_thresh[lane] = 16'hffff;
      file.gain_thresh[lane] = 16'h8000;
      file.op_hold[lane] = 16'h0000;
      file.gain_hold[lane] = 16'h0000;
      file.win_len[lane] = 32'h0000_0100;
    end
    return file;
  endfunction

  function automatic logic [13:0] pick_register();
    int index = $urandom_range(36);

    if (index == 36) return ENABLE;
    return LANE_BASE + 14'((index / 9) * 'h40) + 14'((index % 9) * 4);
  endfunction

  function automatic string register_name(logic [13:0] address);
    string names[9] = '{"LIMIT", "SCALE", "SHIFTS", "LOOKAHEAD", "OP_THRESH", "GAIN_THRESH", "OP_HOLD", "GAIN_HOLD",
                        "WIN_LEN"};

    if (address == ENABLE) return "ENABLE";
    if (address == CORE_STATE) return "CORE_STATE";
    return $sformatf("%s of lane %0d", names[address[5:2]], address[7:6]);
  endfunction

  function automatic file_t written(file_t file, logic [13:0] address, logic [31:0] data);
    int lane = address[7:6];

    if (address == ENABLE) begin
      file.enable = data[3:0];
      return file;
    end
    case (address[5:2])
      4'd0: file.limit[lane] = data[15:0];
      4'd1: file.scale[lane] = data[15:0];
      4'd2: {file.release_shift[lane], file.attack[lane]} = {data[11:8], data[3:0]};
      4'd3: file.lookahead[lane] = data[6:0];
      4'd4: file.op_thresh[lane] = data[15:0];
      4'd5: file.gain_thresh[lane] = data[15:0];
      4'd6: file.op_hold[lane] = data[15:0];
      4'd7: file.gain_hold[lane] = data[15:0];
      default: file.win_len[lane] = data;
    endcase
    return file;
  endfunction

  function automatic logic [31:0] read_value(file_t file, logic [13:0] address);
    int lane = address[7:6];

    if (address == ENABLE) return 32'(file.enable);
    case (address[5:2])
      4'd0: return 32'(file.limit[lane]);
      4'd1: return 32'(file.scale[lane]);
      4'd2: return {20'd0, file.release_shift[lane], 4'd0, file.attack[lane]};
      4'd3: return 32'(file.lookahead[lane]);
      4'd4: return 32'(file.op_thresh[lane]);
      4'd5: return 32'(file.gain_thresh[lane]);
      4'd6: return 32'(file.op_hold[lane]);
      4'd7: return 32'(file.gain_hold[lane]);
      default: return file.win_len[lane];
    endcase
  endfunction

  // faults
  int faults = 0;
  string first_fault = "";

  function automatic void fault(string what);
    faults++;
    if (faults == 1) first_fault = what;
    if (faults <= SHOWN_FAULTS) $display("RESULT FAIL %s", what);
  endfunction

  // completed writes, in order
  file_t   shadow;
  file_t   files[$];
  realtime ends[$];
  string   writes_named[$];
  int      wait_counts[int];
  int      max_waits = 0;
  int      reads = 0;

  // loads of the core copy
  // Load k must carry the file as it stood after write k. A load that
  // carries a later write's file is taken as the load of that write, so that
  // one skipped write gives one fault.
  bit      judging = 1'b0;
  int      reset_loads = 0;
  int      loads = 0;
  int      next_write = 0;
  realtime latency_min = 1.0e9;
  realtime latency_max = 0.0;

  function automatic file_t core_copy();
    return {dut.u_report.u_core.cfg_enable, dut.u_report.u_core.cfg_limit, dut.u_report.u_core.cfg_scale,
            dut.u_report.u_core.cfg_attack, dut.u_report.u_core.cfg_release, dut.u_report.u_core.cfg_lookahead,
            dut.u_report.u_core.cfg_op_thresh, dut.u_report.u_core.cfg_gain_thresh,
            dut.u_report.u_core.cfg_op_hold, dut.u_report.u_core.cfg_gain_hold, dut.u_report.u_core.cfg_win_len};
  endfunction

  task automatic judge_load(realtime at, file_t copy);
    int found = -1;
    realtime latency;

    loads++;
    if (!judging) begin
      reset_loads++;
      if (copy !== reset_file()) fault($sformatf("load at %0.3f ns before any write is not the reset file", at));
      return;
    end
    if (next_write >= files.size()) begin
      fault($sformatf("load %0d at %0.3f ns has no write left to carry", loads - reset_loads, at));
      return;
    end
    if (copy === files[next_write]) begin
      found = next_write;
    end else begin
      for (int index = next_write + 1; index < files.size() && found < 0; index++)
        if (copy === files[index]) found = index;
      if (found >= 0) begin
        fault($sformatf("write %0d (%s at %0.3f ns) never loaded, load %0d at %0.3f ns carries the file of write %0d",
                        next_write + 1, writes_named[next_write], ends[next_write], loads - reset_loads, at,
                        found + 1));
      end else begin
        for (int index = next_write - 1; index >= 0 && found < 0; index--)
          if (copy === files[index]) found = index;
        if (found >= 0)
          fault($sformatf("load %0d at %0.3f ns carries the file of write %0d again, out of order before write %0d (%s)",
                          loads - reset_loads, at, found + 1, next_write + 1, writes_named[next_write]));
        else
          fault($sformatf("load %0d at %0.3f ns carries no written file, write %0d (%s) expected",
                          loads - reset_loads, at, next_write + 1, writes_named[next_write]));
        return;
      end
    end

    latency = at - ends[found];
    if (latency < latency_min) latency_min = latency;
    if (latency > latency_max) latency_max = latency;
    if (latency < LATENCY_LOW - 0.0005 || latency > LATENCY_HIGH + 0.0005)
      fault($sformatf("write %0d (%s at %0.3f ns) loaded after %0.3f ns, outside %0.3f to %0.3f ns", found + 1,
                      writes_named[found], ends[found], latency, LATENCY_LOW, LATENCY_HIGH));
    next_write = found + 1;
  endtask

  // the copy is taken at the gated clock edge, and read once it has settled
  always @(posedge dut.u_report.u_core.gated_clk) begin
    if (rst_n === 1'b1 && dut.u_report.u_core.core_rst === 1'b0) begin
      if (dut.u_report.u_core.config_load === 1'b1) begin
        automatic realtime at = $realtime;

        #0.1;
        judge_load(at, core_copy());
      end else if (dut.u_report.u_core.config_load !== 1'b0) begin
        fault($sformatf("config_load %b at %0.3f ns", dut.u_report.u_core.config_load, $realtime));
      end
    end
  end

  // apb transfers
  // Signals change at the falling edge of pclk. A transfer leaves psel high
  // when the next one follows it directly.
  task automatic transfer(bit write, logic [13:0] address, logic [31:0] data, bit keep_select,
                          output logic [31:0] read_data, output int waits, output realtime finished,
                          output int writes_seen, output int loads_seen);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : $urandom;
    apb_pstrb = write ? 4'hf : 4'h0;
    @(posedge pclk);
    writes_seen = files.size();
    loads_seen = next_write;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1) break;
      if (apb_pready !== 1'b0) fault($sformatf("apb_pready %b at %0.3f ns", apb_pready, $realtime));
      waits++;
      if (waits > STUCK_CYCLES) begin
        $display("RESULT FAIL %s stuck with apb_pready low for %0d cycles at %0.3f ns", register_name(address),
                 waits, $realtime);
        $finish;
      end
    end
    finished = $realtime;
    read_data = apb_prdata;
    if (apb_pslverr !== 1'b0)
      fault($sformatf("%s of %s ended with apb_pslverr %b at %0.3f ns", write ? "write" : "read",
                      register_name(address), apb_pslverr, finished));
    if (!keep_select) begin
      @(negedge pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
    end
  endtask

  task automatic write_register(logic [13:0] address, logic [31:0] data, bit keep_select);
    logic [31:0] read_data;
    int          waits;
    realtime     finished;
    int          writes_seen;
    int          loads_seen;

    transfer(1'b1, address, data, keep_select, read_data, waits, finished, writes_seen, loads_seen);
    shadow = written(shadow, address, data);
    files.push_back(shadow);
    ends.push_back(finished);
    writes_named.push_back($sformatf("%s = 0x%08h", register_name(address), data));
    wait_counts[waits] = wait_counts.exists(waits) ? wait_counts[waits] + 1 : 1;
    if (waits > max_waits) max_waits = waits;
    if (waits > WAIT_LIMIT)
      fault($sformatf("write %0d (%s at %0.3f ns) took %0d wait states", files.size(), writes_named[$], finished,
                      waits));
  endtask

  // a file read never waits, and CORE_STATE[1] is 1 while a completed
  // write is still to be loaded
  task automatic read_register(logic [13:0] address, bit keep_select, bit judged);
    logic [31:0] read_data;
    int          waits;
    realtime     finished;
    int          writes_seen;
    int          loads_seen;

    transfer(1'b0, address, 32'd0, keep_select, read_data, waits, finished, writes_seen, loads_seen);
    if (!judged) return;
    reads++;
    if (waits != 0)
      fault($sformatf("read of %s took %0d wait states at %0.3f ns", register_name(address), waits, finished));
    if (address == CORE_STATE) begin
      if (read_data[31:2] !== '0 || read_data[0] !== 1'b0 || (writes_seen > loads_seen && read_data[1] !== 1'b1))
        fault($sformatf("CORE_STATE read 0x%08h at %0.3f ns with %0d writes not yet loaded", read_data, finished,
                        writes_seen - loads_seen));
    end else if (read_data !== read_value(shadow, address)) begin
      fault($sformatf("%s read 0x%08h at %0.3f ns, the file holds 0x%08h", register_name(address), read_data,
                      finished, read_value(shadow, address)));
    end
  endtask

  // both resets from power-on
  task automatic hold_edges(int clk_edges, int pclk_edges);
    fork
      repeat (clk_edges) @(posedge clk);
      repeat (pclk_edges) @(posedge pclk);
    join
    #0.1;
  endtask

  // rst_n stays low until presetn has been low for five pclk cycles, so the
  // APB side is in reset before the core can take a copy
  task automatic power_on();
    fork
      begin
        hold_edges(RST_CLK_EDGES, POWER_UP_PCLK_EDGES + $urandom_range(4));
        rst_n = 1'b1;
      end
      begin
        hold_edges(PRESET_CLK_EDGES, PRESET_PCLK_EDGES + $urandom_range(4));
        presetn = 1'b1;
      end
    join
  endtask

  string waits_text;
  int    polls = 0;

  initial begin
    #1.0;
    #(accesses * 20 * PCLK_PERIOD + 2000.0);
    $display("RESULT FAIL watchdog at %0.0f ns", $realtime);
    $finish;
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("accesses=%d", accesses));
    ideal = $test$plusargs("ideal");
    process::self().srandom(seed);
    clk_phase = $urandom_range(888) / 1000.0;
    shadow = reset_file();

    power_on();

    // the reset copy is acknowledged before the first write
    do begin
      logic [31:0] state_word;
      int          waits;
      realtime     finished;
      int          writes_seen;
      int          loads_seen;

      transfer(1'b0, CORE_STATE, 32'd0, 1'b0, state_word, waits, finished, writes_seen, loads_seen);
      polls++;
      if (polls > STUCK_CYCLES) begin
        $display("RESULT FAIL CORE_STATE still 0x%08h after %0d reads from reset", state_word, polls);
        $finish;
      end
      if (state_word == 32'd0) break;
    end while (1);
    if (reset_loads == 0) fault("no copy of the reset file before the first write");
    judging = 1'b1;

    // random sequences of accesses, mostly writes, with reads of the file
    // and CORE_STATE among them
    for (int index = 0; index < accesses; index++) begin
      automatic bit keep_select = index + 1 < accesses && $urandom_range(1);
      automatic int gap = keep_select ? 0 : $urandom_range(2);

      case ($urandom_range(15))
        0: read_register(CORE_STATE, keep_select, 1'b1);
        1: read_register(pick_register(), keep_select, 1'b1);
        default: write_register(pick_register(), $urandom, keep_select);
      endcase
      repeat (gap) @(negedge pclk);
    end

    // the last copy lands, and no load follows it
    repeat (20) @(posedge pclk);
    if (next_write < files.size())
      fault($sformatf("write %0d (%s at %0.3f ns) never loaded, %0d of %0d writes loaded", next_write + 1,
                      writes_named[next_write], ends[next_write], next_write, files.size()));

    waits_text = "";
    foreach (wait_counts[waits])
      waits_text = {waits_text, waits_text == "" ? "" : ",", $sformatf("%0d:%0d", waits, wait_counts[waits])};
    $display("FIGURES writes=%0d loads=%0d reads=%0d waits=%s latency_min_ps=%0d latency_max_ps=%0d clk_phase_ps=%0d",
             files.size(), loads - reset_loads, reads, waits_text, $rtoi(latency_min * 1000.0 + 0.5),
             $rtoi(latency_max * 1000.0 + 0.5), $rtoi(clk_phase * 1000.0 + 0.5));
    if (faults != 0)
      $display("RESULT FAIL %0d faults, the first: %s", faults, first_fault);
    else
      $display("RESULT PASS %0d writes, %0d loads, at most %0d wait states, latency %0.3f to %0.3f ns%s",
               files.size(), loads - reset_loads, max_waits, latency_min, latency_max, ideal ? ", ideal crossings" : "");
    $finish;
  end

endmodule
