`timescale 1ns/1ps

module txpm_lookahead_min_tb;

  // rst_n is held for at least 8 clk edges, and the synchronizer can miss the
  // edge that its fall lands on. The lane's clock gate passes every edge of
  // the core reset, so this module sees at least 7 edges in reset.
  localparam int RESET_EDGES = 7;
  localparam int STEPS = 100000;

  // the lane's first restart mark after a reset is taken in the 14th step.
  // Until then the stage registers hold their reset look-ahead, and the
  // targets of the empty pipeline can still be below 0.
  localparam int FIRST_RESTART_STEP = 14;
  localparam logic [6:0] RESET_LOOKAHEAD = 7'd20;
  localparam int SHORTEST = 20;
  localparam int LONGEST = 120;

  // groups 9 to 12 are selected from L = 93 on
  localparam int OLDEST_GROUPS_FROM = 93;

  localparam int FLOOR = -16384;

  logic               clk = 1'b0;
  logic               rst = 1'b1;
  logic signed [15:0] target = '0;
  logic               restart = 1'b0;
  logic        [6:0]  lookahead = RESET_LOOKAHEAD;
  wire  signed [15:0] minimum;
  wire  signed [15:0] planted_minimum;

  txpm_lookahead_min original (
    .clk       (clk),
    .rst       (rst),
    .target    (target),
    .restart   (restart),
    .lookahead (lookahead),
    .minimum   (minimum)
  );

  txpm_lookahead_min_planted planted (
    .clk       (clk),
    .rst       (rst),
    .target    (target),
    .restart   (restart),
    .lookahead (lookahead),
    .minimum   (planted_minimum)
  );

  // every edge of the gated clock is a step or a reset edge
  always #0.4445 clk = !clk;

  int seed = 1;
  int steps = STEPS;
  int reset_edges = RESET_EDGES;

  int cycle = 0;
  int step = 0;
  int resets = 0;
  int edges_since_reset = 0;
  int steps_since_reset = 0;
  int changes = 0;
  int part_resets = 0;
  int older_resets = 0;
  int part_seen = 0;
  int older_seen = 0;
  logic signed [15:0] previous = '0;

  // stimulus mix, drawn again at every reset
  int restart_odds;
  int level;
  int spread;
  int dip_odds;

  always @(posedge clk) cycle++;

  // outputs are compared between edges, and the state that the planted
  // change reaches is counted once for each reset
  task automatic compare();
    if (minimum !== planted_minimum) begin
      $error("cycle %0d: minimum %0d, planted copy %0d", cycle, minimum, planted_minimum);
      $display("RESULT FAIL minimum differs in cycle %0d, %0d edges after reset %0d began: %0d, planted copy %0d",
               cycle, edges_since_reset, resets, minimum, planted_minimum);
      $finish;
    end
    if (original.older_part[2] !== planted.older_part[2] && !$isunknown(planted.older_part[2]) && part_seen != resets) begin
      part_seen = resets;
      part_resets++;
    end
    if (original.older !== planted.older && !$isunknown(planted.older) && older_seen != resets) begin
      older_seen = resets;
      older_resets++;
    end
  endtask

  function automatic logic [6:0] pick_lookahead();
    case ($urandom_range(3))
      0: return 7'(SHORTEST);
      1: return 7'(LONGEST);
      2: return 7'($urandom_range(LONGEST, SHORTEST));
      default: return 7'($urandom_range(LONGEST, OLDEST_GROUPS_FROM));
    endcase
  endfunction

  // a wandering level with small noise and rare deep dips, so that groups
  // keep different minima and the window minimum moves often
  function automatic logic signed [15:0] pick_target();
    int value;
    level += int'($urandom_range(512)) - 256;
    if (level > 0) level = 0;
    if (level < FLOOR) level = FLOOR;
    if ($urandom_range(dip_odds - 1) == 0)
      value = level - int'($urandom_range(16384));
    else
      value = level - int'($urandom_range(spread));
    if (value < FLOOR) value = FLOOR;
    return 16'(value);
  endfunction

  task automatic core_reset();
    resets++;
    edges_since_reset = 0;
    rst = 1'b1;
    target = '0;
    restart = 1'b0;
    lookahead = RESET_LOOKAHEAD;
    repeat (reset_edges) begin
      @(negedge clk);
      edges_since_reset++;
      compare();
    end
    rst = 1'b0;
    steps_since_reset = 0;
    previous = minimum;
    case ($urandom_range(3))
      0: restart_odds = 4 << (3 * $urandom_range(1));
      default: restart_odds = 512 << (2 * $urandom_range(1));
    endcase
    level = -int'($urandom_range(12000));
    spread = 1 << $urandom_range(10);
    dip_odds = 64 << $urandom_range(3);
  endtask

  initial begin
    int next_reset;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("steps=%d", steps));
    void'($value$plusargs("reset_edges=%d", reset_edges));
    process::self().srandom(seed);

    // both copies leave power-up through the same reset
    core_reset();
    next_reset = $urandom_range(1200, 1);

    while (step < steps) begin
      if (next_reset == 0) begin
        core_reset();
        // short gaps land resets in the wait for the first restart and in
        // bursts of restarts
        next_reset = ($urandom_range(3) == 0) ? $urandom_range(40, 1) : $urandom_range(1200, 40);
        continue;
      end

      // next step
      target = pick_target();
      restart = 1'b0;
      steps_since_reset++;
      if (steps_since_reset == FIRST_RESTART_STEP) begin
        restart = 1'b1;
        lookahead = pick_lookahead();
      end else if (steps_since_reset > FIRST_RESTART_STEP && $urandom_range(restart_odds - 1) == 0) begin
        restart = 1'b1;
        if ($urandom_range(1) == 0) lookahead = pick_lookahead();
      end
      @(negedge clk);
      step++;
      edges_since_reset++;
      next_reset--;
      compare();
      if (minimum !== previous) changes++;
      previous = minimum;
    end

    if (part_resets == 0) begin
      $error("older_part[2] never differed between the copies");
      $display("RESULT FAIL older_part[2] never differed between the copies in %0d resets, so the stimulus missed the planted change",
               resets);
    end else begin
      $display("RESULT PASS %0d steps and %0d resets of %0d edges compared, minimum changed in %0d steps, older_part[2] differed after %0d resets and older after %0d",
               step, resets, reset_edges, changes, part_resets, older_resets);
    end
    $finish;
  end

endmodule
