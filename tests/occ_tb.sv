`timescale 1ns/1ps

module occ_tb;

  `include "ports.svh"

  localparam int CORE = 0;
  localparam int LINK = 1;
  localparam int CASES = 5;
  localparam int STEPS = 941;
  localparam int MAX_PULSES = 4096;
  localparam real SCAN_HALF = 5.0;
  localparam real CAPTURE_TIME = 12.0;
  localparam real EDGE_WINDOW = 1.0;
  localparam real SETTLE = 2.0;

  real period [2] = '{0.941, 1.0};
  string name [2] = '{"core_occ", "link_occ"};
  real rise_at [2][MAX_PULSES];
  real width [2][MAX_PULSES];
  real high_since [2] = '{-1.0, -1.0};
  int pulses [2] = '{0, 0};
  int clock_rises [2] = '{0, 0};
  int scan_rises = 0;
  int unknown = 0;
  int failures = 0;

  // branch delays, read by the delay elements in the netlist
  real select_delay = 0.0;
  real enable_delay = 0.0;
  real case_select [CASES] = '{0.025, 0.0, 0.025, 0.3, 0.0};
  real case_enable [CASES] = '{0.0, 0.025, 0.025, 0.0, 0.3};
  string case_name [CASES] = '{"mux 25 ps after the gate", "gate 25 ps after the mux", "both 25 ps late",
                               "mux 300 ps after the gate", "gate 300 ps after the mux"};

  // free-running functional clocks
  initial begin
    core_clk = 0;
    forever begin
      #0.470 core_clk = 1;
      #0.471 core_clk = 0;
    end
  end

  initial begin
    link_clk = 0;
    forever #0.5 link_clk = ~link_clk;
  end

  always @(posedge core_clk) clock_rises[CORE]++;
  always @(posedge link_clk) clock_rises[LINK]++;
  always @(posedge scan_clk) scan_rises++;

  // pulses at the OCC outputs, recorded when they end
  task automatic edge_seen(int occ, logic value);
    if ($realtime < 5.0) begin
      return;
    end
    if ($isunknown(value)) begin
      unknown++;
    end else if (value) begin
      high_since[occ] = $realtime;
    end else if (high_since[occ] >= 0.0 && pulses[occ] < MAX_PULSES) begin
      rise_at[occ][pulses[occ]] = high_since[occ];
      width[occ][pulses[occ]] = $realtime - high_since[occ];
      pulses[occ]++;
      high_since[occ] = -1.0;
    end
  endtask

  always @(core_clk_gated) edge_seen(CORE, core_clk_gated);
  always @(link_clk_gated) edge_seen(LINK, link_clk_gated);

  function automatic int count(int occ, real from, real to);
    int total = 0;
    for (int i = 0; i < pulses[occ]; i++) begin
      if (rise_at[occ][i] >= from && rise_at[occ][i] < to) begin
        total++;
      end
    end
    return total;
  endfunction

  function automatic real narrowest(int occ, real from, real to);
    real least = 1.0e9;
    for (int i = 0; i < pulses[occ]; i++) begin
      if (rise_at[occ][i] >= from && rise_at[occ][i] < to && width[occ][i] < least) begin
        least = width[occ][i];
      end
    end
    return least;
  endfunction

  task automatic expect_pulses(string what, int got, int want);
    if (got != want) begin
      $display("  %s: %0d pulses, expected %0d", what, got, want);
      failures++;
    end
  endtask

  // the last pulse is recorded a moment after scan_clk falls
  task automatic shift(int cycles);
    repeat (cycles) begin
      #SCAN_HALF scan_clk = 1;
      #SCAN_HALF scan_clk = 0;
    end
    #0.1;
  endtask

  real start;
  real finish;
  real fall_time;
  real rise_time;
  int counted [2];
  int scan_before;
  int wrong [CASES][2];
  int at_fall [CASES][2];
  int at_rise [CASES][2];
  int low [CASES][2];
  int high [CASES][2];
  int shift_wrong [CASES][2];
  int captured;
  real least [CASES][2];

  initial begin
    zero_inputs();
    core_rst_n = 1;
    link_rst_n = 1;
    cfg_rst_n = 1;
    #10;

    // functional mode passes each clock
    start = $realtime;
    counted[CORE] = clock_rises[CORE];
    counted[LINK] = clock_rises[LINK];
    #50;
    finish = $realtime;
    counted[CORE] = clock_rises[CORE] - counted[CORE];
    counted[LINK] = clock_rises[LINK] - counted[LINK];
    #2;
    for (int occ = 0; occ < 2; occ++) begin
      expect_pulses({"func ", name[occ]}, count(occ, start, finish), counted[occ]);
    end

    // shift mode passes scan_clk
    test_mode = 1;
    scan_en = 1;
    #10;
    start = $realtime;
    scan_before = scan_rises;
    shift(10);
    for (int occ = 0; occ < 2; occ++) begin
      expect_pulses({"shift ", name[occ]}, count(occ, start, $realtime), scan_rises - scan_before);
    end

    // Both scan_en edges step through one core_clk period in 1 ps steps
    // for each pair of branch delays. scan_clk stays low from SETTLE before
    // each edge to SCAN_HALF after it, the least that the OCCs allow.
    for (int delays = 0; delays < CASES; delays++) begin
      select_delay = case_select[delays];
      enable_delay = case_enable[delays];
      for (int occ = 0; occ < 2; occ++) begin
        low[delays][occ] = 1 << 30;
        high[delays][occ] = 0;
        least[delays][occ] = 1.0e9;
      end
      for (int step = 0; step < STEPS; step++) begin
        pulses = '{0, 0};
        #SETTLE;
        @(posedge core_clk);
        #(step * 0.001);
        scan_en = 0;
        fall_time = $realtime;
        #CAPTURE_TIME;
        @(posedge core_clk);
        #(step * 0.001);
        scan_en = 1;
        rise_time = $realtime;
        start = $realtime;
        shift(1);
        for (int occ = 0; occ < 2; occ++) begin
          captured = count(occ, fall_time, rise_time);
          if (captured != 2) begin
            wrong[delays][occ]++;
          end
          low[delays][occ] = captured < low[delays][occ] ? captured : low[delays][occ];
          high[delays][occ] = captured > high[delays][occ] ? captured : high[delays][occ];
          at_fall[delays][occ] += count(occ, fall_time - EDGE_WINDOW, fall_time + EDGE_WINDOW);
          at_rise[delays][occ] += count(occ, rise_time - EDGE_WINDOW, rise_time + EDGE_WINDOW);
          if (narrowest(occ, fall_time, rise_time) < least[delays][occ]) begin
            least[delays][occ] = narrowest(occ, fall_time, rise_time);
          end
          if (count(occ, start, $realtime) != 1) begin
            shift_wrong[delays][occ]++;
          end
        end
      end
    end

    for (int delays = 0; delays < CASES; delays++) begin
      for (int occ = 0; occ < 2; occ++) begin
        $display("occ: %s, %s: %0d of %0d captures not exactly 2 pulses (%0d to %0d), %0d pulses at scan_en falls, %0d at rises, narrowest capture pulse %.3f ns",
                 case_name[delays], name[occ], wrong[delays][occ], STEPS, low[delays][occ], high[delays][occ],
                 at_fall[delays][occ], at_rise[delays][occ], least[delays][occ]);
        if (wrong[delays][occ] != 0) begin
          $display("  %s, capture %s: %0d of %0d captures without exactly two pulses",
                   case_name[delays], name[occ], wrong[delays][occ], STEPS);
          failures++;
        end
        if (shift_wrong[delays][occ] != 0) begin
          $display("  %s, shift %s: %0d of %0d scan_clk pulses after a capture not passed once",
                   case_name[delays], name[occ], shift_wrong[delays][occ], STEPS);
          failures++;
        end
        // a capture pulse under 40% of its period is a runt
        if (least[delays][occ] < 0.4 * period[occ]) begin
          $display("  %s, %s: capture pulse of %.3f ns", case_name[delays], name[occ], least[delays][occ]);
          failures++;
        end
        if (at_fall[delays][occ] + at_rise[delays][occ] != 0) begin
          $display("  %s, %s: %0d pulses within %.1f ns of a scan_en edge",
                   case_name[delays], name[occ], at_fall[delays][occ] + at_rise[delays][occ], EDGE_WINDOW);
          failures++;
        end
      end
    end

    if (unknown != 0) begin
      $display("  %0d unknown values on the OCC outputs", unknown);
      failures++;
    end

    if (failures != 0) begin
      $display("FAIL occ: %0d failed counts over %0d captures", failures, CASES * STEPS);
      $fatal(1);
    end
    $display("PASS occ: exactly 2 pulses in each of %0d captures, none within %.1f ns of a scan_en edge with either branch late, func and shift clocks pass",
             CASES * STEPS, EDGE_WINDOW);
    $finish;
  end

endmodule

// Delays one pin of an OCC's mux select (BRANCH 0) or clock gate test enable
// (BRANCH 1) by the bench's current value. The assignment is transport, so
// it keeps every edge.
module occ_branch_delay #(
  parameter int BRANCH = 0
) (
  input  wire a,
  output reg  y
);

  always @(a) begin
    y <= #(BRANCH == 0 ? occ_tb.select_delay : occ_tb.enable_delay) a;
  end

endmodule
