module txpm_model_selftest;
  import txpm_model_pkg::*;

  int failures = 0;

  txpm_lane_model lane;
  txpm_config_t settings;
  logic [31:0] beats[200];
  logic op_events[200];
  logic gain_events[200];
  longint unsigned counts[128];
  int targets[20];
  int mismatches;
  logic [31:0] expected;
  logic [31:0] sample;

  function automatic void check(string name, longint got, longint wanted);
    if (got == wanted) begin
      $display("  %s: %0d", name, got);
    end else begin
      failures++;
      $error("%s = %0d, expected %0d", name, got, wanted);
    end
  endfunction

  function automatic void check_beat(string name, logic [31:0] got, logic [31:0] wanted);
    if (got === wanted) begin
      $display("  %s: %h", name, got);
    end else begin
      failures++;
      $error("%s = %h, expected %h", name, got, wanted);
    end
  endfunction

  function automatic logic [31:0] sample_of(int i, int q);
    return {16'(q), 16'(i)};
  endfunction

  function automatic logic [31:0] ramp(int k);
    return sample_of(100 + k, -k);
  endfunction

  function automatic int window_minimum(int t[20], longint restart, longint n, int lookahead);
    int minimum;
    minimum = 0;
    for (longint j = window_start(n, restart, lookahead); j <= n; j++)
      if (t[j] < minimum) minimum = t[j];
    return minimum;
  endfunction

  function automatic int lane_minimum(txpm_lane_model model, longint first, longint last);
    int minimum;
    minimum = 0;
    for (longint j = first; j <= last; j++)
      if (model.target(j) < minimum) minimum = model.target(j);
    return minimum;
  endfunction

  function automatic txpm_config_t enabled_config();
    txpm_config_t c;
    c = reset_config();
    c.enable = 1'b1;
    return c;
  endfunction

  initial begin
    $display("log2");
    check("log2(0)", log2_6p10(0), 0);
    check("log2(1)", log2_6p10(1), 0);                                  // k = 0, a = b = 0, T[0]
    check("log2(2^30)", log2_6p10(32'h4000_0000), 30720);               // 30 * 1024
    check("log2(3 * 2^29)", log2_6p10(32'h6000_0000), 31319);           // k = 30, a = 32, b = 0: 30720 + T[32] = 30720 + 599
    // 2^30 + 2^29 + 2^23 + 2^22: k = 30, a = 32, b = 768, T[33] = round(1024 * log2(97/64)) = round(614.31) = 614
    check("log2(1623195648)", log2_6p10(32'd1623195648), 31330);        // 30720 + 599 + ((15 * 768) >> 10) = 30720 + 599 + 11

    $display("antilog");
    check("antilog(0)", antilog_gain(0), 32768);                        // E[0]
    check("antilog(-1024)", antilog_gain(-1024), 23170);                // v = 1024: k = 0, c = 32, w = 0, E[32] = round(32768 / sqrt(2))
    check("antilog(-2048)", antilog_gain(-2048), 16384);                // v = 2048: k = 1, f = 0, 32768 >> 1
    check("antilog(-16384)", antilog_gain(-16384), 128);                // k = 8, f = 0, 32768 >> 8
    // v = 100: c = 3, w = 4, E[3] = round(31720.44) = 31720, E[4] = round(31378.74) = 31379
    check("antilog(-100)", antilog_gain(-100), 31678);                  // 31720 - ((341 * 4) >> 5) = 31720 - 42

    $display("gain multiply");
    check("gain_multiply(1, 0.5)", gain_multiply(1, 16384), 0);         // 0.5 to even 0
    check("gain_multiply(3, 0.5)", gain_multiply(3, 16384), 2);         // 1.5 to even 2
    check("gain_multiply(5, 0.5)", gain_multiply(5, 16384), 2);         // 2.5 to even 2
    check("gain_multiply(-1, 0.5)", gain_multiply(-1, 16384), 0);       // -0.5 to even 0
    check("gain_multiply(-3, 0.5)", gain_multiply(-3, 16384), -2);      // -1.5 to even -2
    check("gain_multiply(-5, 0.5)", gain_multiply(-5, 16384), -2);      // -2.5 to even -2
    check("gain_multiply(7, 0.75)", gain_multiply(7, 24576), 5);        // 5.25
    check("gain_multiply(-9, 0.75)", gain_multiply(-9, 24576), -7);     // -6.75
    check("gain_multiply(1000, 23170)", gain_multiply(1000, 23170), 707);  // 23170000 / 32768 = 707.09
    check("gain_multiply(-32768, 1.0)", gain_multiply(-32768, 32768), -32768);
    check("gain_multiply(32767, 65535)", gain_multiply(32767, 65535), 32767);     // about 65533, saturated
    check("gain_multiply(-32768, 65535)", gain_multiply(-32768, 65535), -32768);  // -65535, saturated

    $display("smoother");
    check("attack 0 to -1000, A = 2", smoother_update(0, -1000, 2, 4), -250);         // -1000 >>> 2 = -250
    check("attack -250 to -1000, A = 2", smoother_update(-250, -1000, 2, 4), -438);   // -750 >>> 2 = floor(-187.5) = -188
    check("attack -10 to -13, A = 2", smoother_update(-10, -13, 2, 4), -11);          // -3 >>> 2 = -1
    check("attack -10 to -500, A = 0", smoother_update(-10, -500, 0, 4), -500);
    check("release -1000 to 0, R = 3", smoother_update(-1000, 0, 5, 3), -875);        // -1000 >>> 3 = -125
    check("release -875 to 0, R = 3", smoother_update(-875, 0, 5, 3), -765);          // -875 >>> 3 = floor(-109.4) = -110
    check("release -3 to 0, R = 4", smoother_update(-3, 0, 5, 4), -2);                // -3 >>> 4 = -1
    check("hold at -300", smoother_update(-300, -300, 5, 5), -300);

    $display("look-ahead minimum");
    targets = '{-5, -1, 0, -9, -2, -3, 0, -4, -1, -2, 0, -3, -6, 0, -1, -2, -1, 0, -7, -2};
    check("L = 20, r = 0, u[2]", window_minimum(targets, 0, 2, 20), -5);      // group 0..7 up to 2
    check("L = 20, r = 0, u[7]", window_minimum(targets, 0, 7, 20), -9);
    check("L = 20, r = 0, u[8]", window_minimum(targets, 0, 8, 20), -1);      // new group at 8
    check("L = 20, r = 0, u[12]", window_minimum(targets, 0, 12, 20), -6);
    check("L = 20, r = 0, u[17]", window_minimum(targets, 0, 17, 20), -1);    // 16..17
    check("L = 28, r = 0, u[8]", window_minimum(targets, 0, 8, 28), -9);      // D = 8, M = 1: 0..8
    check("L = 28, r = 0, u[15]", window_minimum(targets, 0, 15, 28), -9);    // 0..15
    check("L = 28, r = 0, u[16]", window_minimum(targets, 0, 16, 28), -6);    // 8..16, group 0 dropped
    check("L = 28, r = 0, u[19]", window_minimum(targets, 0, 19, 28), -7);    // 8..19
    check("L = 21, r = 0, u[16]", window_minimum(targets, 0, 16, 21), -6);    // D = 1, M = 1
    check("L = 29, r = 0, u[16]", window_minimum(targets, 0, 16, 29), -9);    // D = 9, M = 2: 0..16
    check("L = 20, r = 3, u[10]", window_minimum(targets, 3, 10, 20), -9);    // groups 3..10, 11..18
    check("L = 20, r = 3, u[11]", window_minimum(targets, 3, 11, 20), -3);
    check("L = 20, r = 3, u[19]", window_minimum(targets, 3, 19, 20), -2);
    check("L = 28, r = 3, u[18]", window_minimum(targets, 3, 18, 28), -9);    // 3..18
    check("L = 28, r = 3, u[19]", window_minimum(targets, 3, 19, 28), -7);    // 11..19
    check("L = 28, r = 4, u[5]", window_minimum(targets, 4, 5, 28), -3);      // 4..5, t[3] is before the restart

    $display("look-ahead restart in the lane");
    lane = new();
    settings = enabled_config();
    settings.limit = 16'd20000;
    settings.lookahead = 7'd28;
    lane.apply(settings);
    for (int k = 0; k < 100; k++) begin
      if (k == 40) begin
        settings.lookahead = 7'd36;
        lane.apply(settings);
      end
      case (k)
        26:      sample = sample_of(32767, 0);
        36:      sample = sample_of(16000, 0);
        44:      sample = sample_of(24000, 0);
        default: sample = sample_of(1000, 0);
      endcase
      void'(lane.step(sample));
    end
    // the peaks at 26, 36 and 44 lower t[24..28], t[34..38] and t[42..46]; the windows below are worked by hand
    check("u[38], r = 0, L = 28", lane.lookahead_minimum(38), lane_minimum(lane, 24, 38));   // g = 4, M = 1
    check("u[40], r = 40, L = 36", lane.lookahead_minimum(40), lane_minimum(lane, 40, 40));
    check("u[47]", lane.lookahead_minimum(47), lane_minimum(lane, 40, 47));
    check("u[63]", lane.lookahead_minimum(63), lane_minimum(lane, 40, 63));                  // g = 2, M = 2
    check("u[64]", lane.lookahead_minimum(64), lane_minimum(lane, 48, 64));                  // g = 3
    if (lane.lookahead_minimum(38) >= lane_minimum(lane, 32, 38) ||
        lane.lookahead_minimum(40) <= lane_minimum(lane, 34, 40) ||
        lane.lookahead_minimum(63) >= lane.lookahead_minimum(64)) begin
      failures++;
      $error("the look-ahead peaks do not separate the windows");
    end

    $display("inter-sample peak");
    lane = new();
    lane.apply(enabled_config());
    for (int k = 0; k < 12; k++) begin
      case (k)
        4, 7:    sample = sample_of(-16384, 0);    // -0.5
        5, 6:    sample = sample_of(26214, 0);     // 0.8
        default: sample = sample_of(0, 0);
      endcase
      void'(lane.step(sample));
    end
    // hi[5] = (16384 + 9 * 26214 + 9 * 26214 + 16384) >>> 4 = 504620 >>> 4 = 31538 (0.9625 of full scale)
    check("e[5]", lane.peak_estimate(5), 994645444);                   // 31538^2, above p[5] = 687173796
    check("e[6]", lane.peak_estimate(6), 994645444);                   // the same half point, as ph[5]
    // hi[3] = (0 + 0 - 147456 - 26214) >>> 4 = floor(-10854.4) = -10855, 10855^2 = 117831025
    check("e[4]", lane.peak_estimate(4), 268435456);                   // p[4] = 16384^2
    check("e[7]", lane.peak_estimate(7), 268435456);
    // k = 29, a = 54, b = 584, T[54] = 904, T[55] = 916: 904 + ((12 * 584) >> 10) = 910
    check("log2(e[5])", log2_6p10(32'd994645444), 30606);

    $display("restart rule and event timing");
    lane = new();
    settings = enabled_config();
    settings.lookahead = 7'd24;
    settings.op_thresh = 16'd0;
    settings.gain_thresh = 16'd1;
    lane.apply(settings);
    for (int k = 0; k < 200; k++) begin
      if (k == 50) begin
        settings.lookahead = 7'd30;
        lane.apply(settings);
      end
      if (k == 100) begin
        settings.enable = 1'b0;
        lane.apply(settings);
        settings.enable = 1'b1;
        lane.apply(settings);
      end
      if (k == 140) begin
        settings.lookahead = 7'd10;
        lane.apply(settings);
      end
      if (k == 170) begin
        settings.lookahead = 7'd15;
        lane.apply(settings);
      end
      beats[k] = lane.step(ramp(k));
      op_events[k] = lane.op_event;
      gain_events[k] = lane.gain_event;
    end
    // the gain stays at unity (target 0) for the ramp, so y[n] = x[n]
    check_beat("beat 24 (L = 24)", beats[24], 0);
    check_beat("beat 25", beats[25], ramp(0));
    check_beat("beat 49", beats[49], ramp(24));
    check_beat("beat 50 (L = 30 from sample 50)", beats[50], 0);
    check_beat("beat 80", beats[80], 0);
    check_beat("beat 81", beats[81], ramp(50));
    check_beat("beat 99", beats[99], ramp(68));
    check_beat("beat 100 (enable from sample 100)", beats[100], 0);
    check_beat("beat 130", beats[130], 0);
    check_beat("beat 131", beats[131], ramp(100));
    check_beat("beat 140 (raw 10, L = 20 from sample 140)", beats[140], 0);
    check_beat("beat 160", beats[160], 0);
    check_beat("beat 161", beats[161], ramp(140));
    check_beat("beat 170 (raw 15, still 20)", beats[170], ramp(149));
    check_beat("beat 199", beats[199], ramp(178));
    mismatches = 0;
    for (int k = 0; k < 200; k++) begin
      if (k <= 24 || (k >= 50 && k <= 80) || (k >= 100 && k <= 130) || (k >= 140 && k <= 160))
        expected = 0;
      else if (k < 50)
        expected = ramp(k - 25);
      else if (k < 140)
        expected = ramp(k - 31);
      else
        expected = ramp(k - 21);
      if (beats[k] !== expected) mismatches++;
    end
    check("beats 0 to 199 off the rule", mismatches, 0);
    check("overpower event at step 12", op_events[12], 0);
    check("overpower event at step 13 (sample 0)", op_events[13], 1);
    check("gain event at step 15", gain_events[15], 0);
    check("gain event at step 16 (sample 0)", gain_events[16], 1);
    check("overpower event at step 112 (sample 99, before the enable)", op_events[112], 0);
    check("overpower event at step 113 (sample 100)", op_events[113], 1);
    check("gain event at step 115 (sample 99, before the enable)", gain_events[115], 0);
    check("gain event at step 116 (sample 100)", gain_events[116], 1);

    $display("configuration timing");
    lane = new();
    settings = enabled_config();
    settings.limit = 16'd23576;                // lp of 2^24 less 1000
    lane.apply(settings);
    for (int k = 0; k < 60; k++) begin
      if (k == 24) begin
        settings.release_shift = 4'd2;
        lane.apply(settings);
      end
      if (k == 40) begin
        settings.limit = 16'd22576;
        lane.apply(settings);
      end
      void'(lane.step(sample_of(4096, 0)));
    end
    // ph[0] = (0 + 9 * 4096 + 9 * 4096 - 4096) >>> 4 = 4352, e[0] = e[1] = 4352^2 = 18939904
    // lp = 24 * 1024 + T[8] + ((T[9] - T[8]) * 256 >> 10) = 24576 + 174 + 5 = 24755; from sample 2, lp = 24576
    check("t[0]", lane.target(0), -1179);                              // 23576 - 24755
    check("t[2]", lane.target(2), -1000);
    check("t[27]", lane.target(27), -1000);
    check("t[28] (limit before step 40)", lane.target(28), -2000);
    check("u[7]", lane.lookahead_minimum(7), -1179);                   // L = 20, group 0..7
    check("u[8]", lane.lookahead_minimum(8), -1000);
    check("s[0]", lane.smoothed_gain(0), -1179);                       // attack shift 0
    check("s[7]", lane.smoothed_gain(7), -1179);
    check("s[8]", lane.smoothed_gain(8), -1167);                       // -1179 - (-179 >>> 4) = -1179 + 12
    check("s[9]", lane.smoothed_gain(9), -1156);                       // -1167 - (-167 >>> 4) = -1167 + 11
    check("s[10] (release shift before step 24)", lane.smoothed_gain(10), -1117);  // -1156 - (-156 >>> 2) = -1156 + 39

    $display("blocks and mean");
    lane = new();
    settings = enabled_config();
    lane.apply(settings);
    for (int n = 0; n < 72 * 256 + 16; n++) begin
      case (n)
        70 * 256 + 10:                            sample = sample_of(2048, 0);     // p = 2^22
        70 * 256 + 11:                            sample = sample_of(4096, 2048);  // p = 1.25 * 2^24
        70 * 256 + 12, 71 * 256 + 5, 72 * 256 + 5: sample = sample_of(4095, 0);     // p = 16769025
        default:                                  sample = sample_of(4096, 0);     // p = 2^24
      endcase
      void'(lane.step(sample));
    end
    check("blocks done", lane.blocks_done(), 72);
    check("B[0]", lane.block_sum(0), 64'd4294967296);                  // 256 * 2^24
    check("Q[0]", lane.running_sum(0), 64'd4294967296);
    check("Q[1]", lane.running_sum(1), 64'd8589934592);
    check("Q[63]", lane.running_sum(63), 64'd274877906944);            // 64 * 2^32
    check("Q[64]", lane.running_sum(64), 64'd274877906944);            // B[0] out, B[64] in
    check("B[70]", lane.block_sum(70), 64'd4286570497);                // 253 * 2^24 + 2^22 + 20971520 + 16769025
    check("Q[70]", lane.running_sum(70), 64'd274869510145);            // 63 * 2^32 + B[70]
    check("fill count after block 0", lane.fill_count(0), 1);
    check("fill count after block 63", lane.fill_count(63), 64);
    check("fill count after block 70", lane.fill_count(70), 64);
    check("log mean after block 0", lane.log_mean_after(0), 18432);    // 2^32 >> 14 = 2^18
    check("log mean after block 2", lane.log_mean_after(2), 20055);    // 3 * 2^18 = 1.5 * 2^19: 19456 + T[32]
    check("bin in block 2", lane.bin_of(2 * 256), 127);                // mean[2] = 2^18: (6144 >>> 5) + 32 = 224, clamped
    check("bin in block 65", lane.bin_of(65 * 256), 32);               // mean[65] = Q[63] >> 14 = 2^24
    check("bin of p = 2^22", lane.bin_of(70 * 256 + 10), 0);           // (22528 - 24576) >>> 5 = -64, so -32, clamped
    check("bin of p = 1.25 * 2^24", lane.bin_of(70 * 256 + 11), 42);   // lh = 24576 + T[16] = 24906, (330 >>> 5) + 32
    // lh(16769025) = 23 * 1024 + T[63] + ((12 * 960) >> 10) = 23552 + 1012 + 11 = 24575
    check("bin of p = 4095^2 in block 70", lane.bin_of(70 * 256 + 12), 31);  // (-1 >>> 5) + 32
    check("bin of p = 4095^2 in block 71", lane.bin_of(71 * 256 + 5), 31);   // mean[71] = Q[69] >> 14 = 2^24
    // mean[72] = Q[70] >> 14 = 2^24 - 513 (B[70] is 8396799 short of 2^32), log 24575
    check("bin of p = 4095^2 in block 72", lane.bin_of(72 * 256 + 5), 32);

    for (int b = 0; b < 128; b++) counts[b] = 0;
    lane.add_window(65, 300, counts);
    check("window 65 + 300, bin 32", counts[32], 300);
    lane.add_window(70, 20, counts);
    check("window 70 + 20, bin 32", counts[32], 317);                    // 300 + 17 at the mean
    check("window 70 + 20, bin 0", counts[0], 1);
    check("window 70 + 20, bin 31", counts[31], 1);
    check("window 70 + 20, bin 42", counts[42], 1);
    counts[32] = 64'h0000_FFFF_FFFF_FFFE;
    lane.add_window(66, 5, counts);
    check("saturated bin 32", counts[32], 64'h0000_FFFF_FFFF_FFFF);

    settings.lookahead = 7'd40;
    lane.apply(settings);
    for (int n = 0; n < 10; n++) void'(lane.step(sample_of(4096, 0)));
    check("samples after a look-ahead change", lane.samples_since_enable(), 72 * 256 + 26);
    settings.enable = 1'b0;
    lane.apply(settings);
    settings.enable = 1'b1;
    lane.apply(settings);
    for (int n = 0; n < 10; n++) void'(lane.step(sample_of(4096, 0)));
    check("samples after an enable", lane.samples_since_enable(), 10);
    check("blocks after an enable", lane.blocks_done(), 0);

    if (failures != 0)
      $fatal(1, "SELFTEST FAIL, %0d mismatches", failures);
    $display("SELFTEST PASS");
    $finish;
  end

endmodule
