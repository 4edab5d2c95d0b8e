`timescale 1ns/1ps

// two-flop synchronizer with a crossing delay and an unsure first stage, for
// simulation only
module txpm_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  localparam int BOUND_PS = 889;
  localparam realtime WINDOW = 0.050;

  bit ideal = 1'b0;
  int seed = 1;
  int state = 0;

  logic [WIDTH-1:0] arrived;
  logic [WIDTH-1:0] settled;
  logic [WIDTH-1:0] earlier;
  realtime          arrived_at = -1.0;
  realtime          last_arrival = 0.0;
  logic [WIDTH-1:0] stage1_q;
  logic [WIDTH-1:0] stage2_q;

  function automatic int draw(int range);
    return int'($unsigned($random(state)) % range);
  endfunction

  // the ends of the bound are drawn more often than their share
  function automatic realtime crossing_delay();
    case (draw(4))
      0: return 0.0;
      1: return BOUND_PS / 1000.0;
      default: return draw(BOUND_PS + 1) / 1000.0;
    endcase
  endfunction

  // transport delay
  // Each instance draws from its own stream, seeded by the run and its path.
  // The value at time 0 is sent too, because a port tied in its declaration
  // never changes. A change is held back to the arrival of the change ahead
  // of it, so that the wire never reorders its edges.
  initial begin
    string path;

    path = $sformatf("%m");
    ideal = $test$plusargs("ideal");
    void'($value$plusargs("seed=%d", seed));
    state = seed * 7919;
    foreach (path[index]) state = state * 31 + int'(path[index]);

    forever begin
      automatic logic [WIDTH-1:0] value = async_in;
      automatic realtime at = $realtime + crossing_delay();

      if (at < last_arrival) at = last_arrival;
      last_arrival = at;
      arrived <= #(at - $realtime) value;
      @(async_in);
    end
  end

  always @(arrived) begin
    earlier = settled;
    settled = arrived;
    arrived_at = $realtime;
  end

  // capture
  always @(posedge clk) begin
    if (ideal)
      stage1_q <= async_in;
    else if ($realtime - arrived_at < WINDOW && draw(2) == 0)
      stage1_q <= earlier;
    else
      stage1_q <= settled;
    stage2_q <= stage1_q;
  end

  assign sync_out = stage2_q;

endmodule
