`timescale 1ns/1ps

module delphos_vca_tb;
  import delphos_vca_ref_pkg::*;
  import scoreboard_pkg::*;
  import tlp_gen_pkg::*;

  // register addresses
  localparam int LINK_CTRL       = 'h000;
  localparam int RX_DISCARD      = 'h0C0;
  localparam int CORE_CTRL       = 'h100;
  localparam int PHASE_TIME      = 'h104;
  localparam int PHASE_SWAP      = 'h108;
  localparam int PHASE_ADDR      = 'h10C;
  localparam int PHASE_DATA      = 'h110;
  localparam int ECC_CORRECTED   = 'h120;
  localparam int ECC_UNCORRECTED = 'h124;
  localparam int HDR_ERRORS      = 'h128;
  localparam int CREDIT_AVAIL    = 'h140;

  function automatic int bus_reg(int b);
    return 'h010 + 'h20 * b;
  endfunction

  real core_half = 0.4705;
  real watchdog_ns = 60000.0;
  string test_name = "workload";

  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic link_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic         rx_valid;
  logic         rx_sop;
  logic         rx_eop;
  logic [511:0] rx_data;
  logic         rx_fc_valid;
  logic [143:0] rx_fc_limit;
  logic [11:0]  rx_fc_infinite;
  logic [143:0] rx_fc_freed;
  logic         tx_ready;
  logic         tx_valid;
  logic         tx_sop;
  logic         tx_eop;
  logic         tx_err;
  logic [3:0]   tx_dw_count;
  logic         tx_vc;
  logic [511:0] tx_data;
  logic [607:0] xbar_out_beat;
  logic [19:0]  xbar_req_out;
  logic         xbar_ready_out;
  logic [15:0]  xbar_gnt_out;
  logic [607:0] xbar_in_beat [4];
  logic [19:0]  xbar_req_in [4];
  logic [15:0]  xbar_gnt_in;
  logic [3:0]   xbar_ready_in;
  logic         reg_req;
  logic         reg_write;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_err;
  logic [15:0]  scan_out;

  logic [7:0]  freed_ph0, freed_nph0, freed_cplh0, freed_ph1, freed_nph1, freed_cplh1;
  logic [11:0] freed_pd0, freed_npd0, freed_cpld0, freed_pd1, freed_npd1, freed_cpld1;

  assign rx_fc_freed = {freed_cpld1, 4'h0, freed_cplh1, freed_npd1, 4'h0, freed_nph1, freed_pd1, 4'h0, freed_ph1,
                        freed_cpld0, 4'h0, freed_cplh0, freed_npd0, 4'h0, freed_nph0, freed_pd0, 4'h0, freed_ph0};

  delphos_vca dut (
    .core_clk          (core_clk),
    .link_clk          (link_clk),
    .cfg_clk           (cfg_clk),
    .scan_clk          (scan_clk),
    .core_rst_n        (core_rst_n),
    .link_rst_n        (link_rst_n),
    .cfg_rst_n         (cfg_rst_n),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (16'h0000),
    .scan_out          (scan_out),
    .rx_valid          (rx_valid),
    .rx_sop            (rx_sop),
    .rx_eop            (rx_eop),
    .rx_data           (rx_data),
    .rx_fc_valid       (rx_fc_valid),
    .rx_fc_limit_ph0   (rx_fc_limit[7:0]),
    .rx_fc_limit_pd0   (rx_fc_limit[23:12]),
    .rx_fc_limit_nph0  (rx_fc_limit[31:24]),
    .rx_fc_limit_npd0  (rx_fc_limit[47:36]),
    .rx_fc_limit_cplh0 (rx_fc_limit[55:48]),
    .rx_fc_limit_cpld0 (rx_fc_limit[71:60]),
    .rx_fc_limit_ph1   (rx_fc_limit[79:72]),
    .rx_fc_limit_pd1   (rx_fc_limit[95:84]),
    .rx_fc_limit_nph1  (rx_fc_limit[103:96]),
    .rx_fc_limit_npd1  (rx_fc_limit[119:108]),
    .rx_fc_limit_cplh1 (rx_fc_limit[127:120]),
    .rx_fc_limit_cpld1 (rx_fc_limit[143:132]),
    .rx_fc_infinite    (rx_fc_infinite),
    .rx_fc_freed_ph0   (freed_ph0),
    .rx_fc_freed_pd0   (freed_pd0),
    .rx_fc_freed_nph0  (freed_nph0),
    .rx_fc_freed_npd0  (freed_npd0),
    .rx_fc_freed_cplh0 (freed_cplh0),
    .rx_fc_freed_cpld0 (freed_cpld0),
    .rx_fc_freed_ph1   (freed_ph1),
    .rx_fc_freed_pd1   (freed_pd1),
    .rx_fc_freed_nph1  (freed_nph1),
    .rx_fc_freed_npd1  (freed_npd1),
    .rx_fc_freed_cplh1 (freed_cplh1),
    .rx_fc_freed_cpld1 (freed_cpld1),
    .tx_ready          (tx_ready),
    .tx_valid          (tx_valid),
    .tx_sop            (tx_sop),
    .tx_eop            (tx_eop),
    .tx_err            (tx_err),
    .tx_dw_count       (tx_dw_count),
    .tx_vc             (tx_vc),
    .tx_data           (tx_data),
    .xbar_out_beat     (xbar_out_beat),
    .xbar_req_out      (xbar_req_out),
    .xbar_ready_out    (xbar_ready_out),
    .xbar_gnt_out0     (xbar_gnt_out[3:0]),
    .xbar_gnt_out1     (xbar_gnt_out[7:4]),
    .xbar_gnt_out2     (xbar_gnt_out[11:8]),
    .xbar_gnt_out3     (xbar_gnt_out[15:12]),
    .xbar_in0_beat     (xbar_in_beat[0]),
    .xbar_in1_beat     (xbar_in_beat[1]),
    .xbar_in2_beat     (xbar_in_beat[2]),
    .xbar_in3_beat     (xbar_in_beat[3]),
    .xbar_req_in0      (xbar_req_in[0]),
    .xbar_req_in1      (xbar_req_in[1]),
    .xbar_req_in2      (xbar_req_in[2]),
    .xbar_req_in3      (xbar_req_in[3]),
    .xbar_gnt_in0      (xbar_gnt_in[3:0]),
    .xbar_gnt_in1      (xbar_gnt_in[7:4]),
    .xbar_gnt_in2      (xbar_gnt_in[11:8]),
    .xbar_gnt_in3      (xbar_gnt_in[15:12]),
    .xbar_ready_in0    (xbar_ready_in[0]),
    .xbar_ready_in1    (xbar_ready_in[1]),
    .xbar_ready_in2    (xbar_ready_in[2]),
    .xbar_ready_in3    (xbar_ready_in[3]),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .reg_err           (reg_err)
  );

  link_model link (
    .link_clk       (link_clk),
    .core_clk       (core_clk),
    .link_rst_n     (link_rst_n),
    .rx_valid       (rx_valid),
    .rx_sop         (rx_sop),
    .rx_eop         (rx_eop),
    .rx_data        (rx_data),
    .rx_fc_valid    (rx_fc_valid),
    .rx_fc_limit    (rx_fc_limit),
    .rx_fc_infinite (rx_fc_infinite),
    .rx_fc_freed    (rx_fc_freed),
    .tx_ready       (tx_ready)
  );

  for (genvar k = 0; k < 4; k++) begin : neighbour
    neighbour_model #(.K(k)) model (
      .core_clk     (core_clk),
      .offer_in     (xbar_gnt_out[4*k +: 4]),
      .dut_ready_in (xbar_ready_out),
      .beat         (xbar_in_beat[k]),
      .req          (xbar_req_in[k]),
      .offer_out    (xbar_gnt_in[4*k +: 4]),
      .ready        (xbar_ready_in[k])
    );
  end

  ingress_monitor ingress (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .req_out     (xbar_req_out),
    .out_beat    (xbar_out_beat),
    .ready_out   (xbar_ready_out),
    .offers      (xbar_gnt_in),
    .nb_ready_in (xbar_ready_in)
  );

  egress_monitor egress (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .tx_ready    (tx_ready),
    .tx_valid    (tx_valid),
    .tx_sop      (tx_sop),
    .tx_eop      (tx_eop),
    .tx_err      (tx_err),
    .tx_dw_count (tx_dw_count),
    .tx_vc       (tx_vc),
    .tx_data     (tx_data),
    .offers      (xbar_gnt_out),
    .nb_ready_in (xbar_ready_in)
  );

  reg_master master (
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .reg_err   (reg_err)
  );

  // clocks
  initial begin
    real period;
    init_state();
    if ($test$plusargs("trace"))
      trace = 1'b1;
    if ($value$plusargs("period_ns=%f", period))
      core_half = period / 2.0;
    forever #(core_half) core_clk = !core_clk;
  end

  always #0.5 link_clk = !link_clk;
  always #2.5 cfg_clk = !cfg_clk;

  // the tester clock runs but selects nothing while test_mode is 0
  always #5.0 scan_clk = !scan_clk;

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  always @(posedge link_clk)
    link_cycle <= link_cycle + 1;

  // the ecc run streams 65,600 headers, about 80 us
  initial begin
    if (chosen("ecc"))
      watchdog_ns = 160000.0;
    #(watchdog_ns);
    $display("ERROR at %s: watchdog expired in test %s", now_text(), test_name);
    $display("BENCH FAIL");
    $finish;
  end

  // helpers

  task automatic cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  function automatic logic [31:0] link_ctrl_value(int s, int u, logic [7:0] tc_vc);
    return {16'h0000, tc_vc, 1'b0, 3'(u), 1'b0, 3'(s)};
  endfunction

  task automatic program_link(int s, int u, logic [7:0] tc_vc);
    logic [63:0] base;
    logic [63:0] limit;
    master.write_ok(LINK_CTRL, link_ctrl_value(s, u, tc_vc));
    for (int b = 0; b < 5; b++) begin
      case (b)
        0: begin base = 64'h0000_0000_4000_0000; limit = 64'h0000_0000_4FF0_0000; end
        1: begin base = 64'h0000_0000_5000_0000; limit = 64'h0000_0000_5FF0_0000; end
        2: begin base = 64'h0000_0010_0000_0000; limit = 64'h0000_0010_0FF0_0000; end
        3: begin base = 64'h0000_0000_5800_0000; limit = 64'h0000_0000_67F0_0000; end
        default: begin base = 64'h0000_0020_0000_0000; limit = 64'h0000_0020_3FF0_0000; end
      endcase
      // the upstream bridge's window and bus range cover everything and must be ignored
      if (b == u) begin
        base = 64'h0;
        limit = 64'hFFFF_FFFF_FFF0_0000;
      end
      master.write_ok(bus_reg(b), b == u ? 32'h0000_FF00 : {16'h0000, 8'(16 * b + 31), 8'(16 * b + 16)});
      master.write_ok(bus_reg(b) + 4, base[31:0]);
      master.write_ok(bus_reg(b) + 8, base[63:32]);
      master.write_ok(bus_reg(b) + 12, limit[31:0]);
      master.write_ok(bus_reg(b) + 16, limit[63:32]);
    end
  endtask

  task automatic set_partner(int ph, int pd, int nph, int npd, int cplh, int cpld);
    for (int v = 0; v < 2; v++) begin
      link.fc_init[v][POOL_PH] = ph;
      link.fc_init[v][POOL_PD] = pd;
      link.fc_init[v][POOL_NPH] = nph;
      link.fc_init[v][POOL_NPD] = npd;
      link.fc_init[v][POOL_CPLH] = cplh;
      link.fc_init[v][POOL_CPLD] = cpld;
    end
  endtask

  task automatic wait_dut_ready(int limit);
    int n;
    n = 0;
    while (!dut_ready && n < limit) begin
      cycles(1);
      n++;
    end
    if (!dut_ready)
      fail($sformatf("xbar_ready_out did not rise within %0d cycles", limit));
  endtask


  function automatic bit neighbours_idle();
    for (int k = 0; k < 4; k++)
      for (int v = 0; v < 2; v++) begin
        if (neighbour[0].model.pend[v].size() != 0 || neighbour[1].model.pend[v].size() != 0 ||
            neighbour[2].model.pend[v].size() != 0 || neighbour[3].model.pend[v].size() != 0)
          return 1'b0;
        for (int t = 0; t < PENDING_ENTRIES; t++)
          if (eg_state[k][v][t] != ENTRY_EMPTY || ig_state[k][v][t] == ENTRY_PENDING)
            return 1'b0;
      end
    return 1'b1;
  endfunction

  function automatic bit link_idle();
    return link.queue.size() == 0 && !link.busy;
  endfunction

  // everything sent is delivered and every credit has come back
  task automatic drain(string where, int limit);
    int n;
    link.gen_on = 1'b0;
    for (int k = 0; k < 4; k++) begin
      nb_send_on[k] = 1'b0;
      nb_offer_on[k] = 1'b1;
      nb_block_np[k] = 1'b0;
      if (nb_offer_mode[k] == MODE_RANDOM)
        nb_offer_mode[k] = MODE_OLDEST;
    end
    link.tx_ready_toggle_pct = 0;
    link.tx_ready_cmd = 1'b1;
    link.ret_hold = 1'b0;
    n = 0;
    while (n < limit && !(link_idle() && count_waiting(-1) == 0 && neighbours_idle() && tx_expected.size() == 0 &&
                          link.all_freed())) begin
      cycles(1);
      n++;
    end
    cycles(20);
    if (!link_idle())
      fail($sformatf("%s: receive port still has %0d TLPs to send", where, link.queue.size()));
    if (count_waiting(-1) != 0)
      report_waiting(where);
    if (!neighbours_idle())
      fail($sformatf("%s: entries still held", where));
    link.report_credits(where);
  endtask

  task automatic finish_test();
    drain("end of test", 20000);
    note($sformatf("rx tlps %0d, ingress accepted %0d lapsed %0d (%0d of them acceptable), tx tlps %0d, egress offers %0d, errors %0d",
                   link.tlps_sent, ingress.accepted_count, ingress.lapsed_count, ingress.lapsed_acceptable, egress.tx_tlps,
                   egress.offers_seen, errors));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  endtask

  task automatic all_neighbours_send(int pct, int cap, int size);
    for (int k = 0; k < 4; k++) begin
      nb_send_on[k] = 1'b1;
      nb_gen_pct[k] = pct;
      nb_gen_cap[k] = cap;
      nb_gen_size[k] = size;
    end
  endtask

  task automatic wait_link_idle(int limit);
    int n;
    n = 0;
    while (!link_idle() && n < limit) begin
      @(posedge link_clk);
      n++;
    end
    if (!link_idle())
      fail("receive port did not finish its TLPs");
  endtask

  task automatic wait_delivered(int id, int limit);
    int n;
    n = 0;
    while (rec[id].state == ST_WAIT && n < limit) begin
      cycles(1);
      n++;
    end
    if (rec[id].state == ST_WAIT)
      fail($sformatf("TLP %h not delivered within %0d cycles", id, limit));
  endtask

  task automatic wait_credits_back(string where, int limit);
    int n;
    n = 0;
    while (!link.all_freed() && n < limit) begin
      cycles(1);
      n++;
    end
    if (!link.all_freed())
      link.report_credits(where);
  endtask

  task automatic check_counter(int addr, logic [31:0] want, string what);
    master.expect_read(addr, want, 32'hFFFF_FFFF, what);
  endtask

  task automatic credit_avail_check();
    logic [31:0] data;
    for (int v = 0; v < 2; v++)
      for (int p = 0; p < 6; p++) begin
        int want;
        want = (fc_limit[v][p] - fc_consumed[v][p]) & ((1 << pool_width(p)) - 1);
        master.read_ok(CREDIT_AVAIL + 4 * (6 * v + p), data);
        if (data[11:0] != 12'(want) || data[12] != fc_infinite[6 * v + p] || data[31:13] != 0)
          fail($sformatf("CREDIT_AVAIL pool %0d vc %0d reads %h, expected %h", p, v, data,
                         {fc_infinite[6 * v + p], 12'(want)}));
      end
  endtask

  // tests

  task automatic reset_all();
    regs = link_regs_reset();
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (12) @(posedge cfg_clk);
    #1.3;
    cfg_rst_n = 1'b1;
    link_rst_n = 1'b1;
    core_rst_n = 1'b1;
    link_in_reset = 1'b0;
    repeat (4) @(posedge cfg_clk);
    armed = 1'b1;
  endtask

  task automatic configure(int s, int u, logic [7:0] tc_vc);
    own_slice = s;
    program_link(s, u, tc_vc);
    master.write_ok(CORE_CTRL, 32'(s));
    link.fc_load_init();
    fc_valid = 1'b1;
    wait_dut_ready(4000);
    nb_resume = 1'b1;
  endtask

  task automatic power_on(int s, int u, logic [7:0] tc_vc);
    own_slice = s;
    reset_all();
    configure(s, u, tc_vc);
  endtask

  task automatic generous_partner();
    set_partner(100, 1800, 100, 200, 100, 1800);
  endtask

  task automatic test_workload();
    int rx_start;
    int tx_start;
    longint cycle_start;
    real rx_rate;
    real tx_rate;
    generous_partner();
    fc_infinite = 12'h200;
    fc_ret_delay = 6;
    power_on(2, 0, 8'hF0);
    link.gen_weight = '{'{45, 10, 15}, '{15, 5, 10}};
    link.gen_gap_pct = 0;
    link.gen_on = 1'b1;
    for (int k = 0; k < 4; k++)
      nb_offer_mode[k] = MODE_COOP;
    all_neighbours_send(70, 12, SIZE_MIX);
    cycles(1500);

    // receive rate on 512-byte memory writes that wait in order for their credits, each neighbour offering a
    // request 3 cycles after it; shorter windows than 20,000 cycles move the figure by 0.01 from seed to seed
    link.gen_weight = '{'{95, 0, 0}, '{5, 0, 0}};
    link.gen_size = SIZE_BIG;
    link.gen_in_order = 1'b1;
    upstream_msg_pct = 0;
    for (int k = 0; k < 4; k++) begin
      nb_offer_mode[k] = MODE_OLDEST;
      nb_offer_wait_min[k] = REQUEST_OFFER_CYCLES;
      nb_offer_wait_max[k] = REQUEST_OFFER_CYCLES;
    end
    cycles(1000);
    rx_start = ig_sent_beats;
    tx_start = egress.tx_beats;
    cycle_start = core_cycle;
    cycles(20000);
    rx_rate = real'(ig_sent_beats - rx_start) / real'(core_cycle - cycle_start);
    tx_rate = real'(egress.tx_beats - tx_start) / real'(core_cycle - cycle_start);
    $display("FIGURE rx_beats_per_cycle %0.4f", rx_rate);
    $display("FIGURE tx_beats_per_cycle %0.4f", tx_rate);
    if (egress.tx_tlps == 0)
      fail("no TLP reached tx, grant-to-beat latency not measured");
    else
      $display("FIGURE grant_to_beat_cycles %0d", egress.latency_max);
    finish_test();
  endtask

  // core_rst_n alone; an access follows in the first cfg_clk cycle after it ends
  task automatic core_reset_pulse(bit wait_busy, bit expect_all_freed, bit read_first);
    int n;
    int tries;
    logic [31:0] data;
    bit err;
    if (wait_busy) begin
      n = 0;
      while (n < 3000 && !(xbar_out_beat[576] && !xbar_out_beat[578] && tx_valid && !tx_eop)) begin
        cycles(1);
        n++;
      end
    end
    nb_resume = 1'b0;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    cycles(10);
    master.read(CORE_CTRL, data, err);
    if (!err)
      fail("CORE_CTRL read while core_rst_n is asserted did not end with reg_err");
    master.read_ok(LINK_CTRL, data);
    cycles(20);
    @(posedge cfg_clk);
    #0.3;
    core_rst_n = 1'b1;

    // configuration kept through a reset of the core domain alone
    if (read_first) begin
      master.read_retry(CORE_CTRL, data, tries);
      if (data != 32'(own_slice))
        fail($sformatf("CORE_CTRL reads %h in the first access after a core reset, expected %h", data, own_slice));
      master.expect_read(PHASE_TIME, 32'd9, 32'hFFFF_FFFF, "PHASE_TIME after core reset");
    end
    master.write_retry(CORE_CTRL, 32'(own_slice), tries);
    master.expect_read(CORE_CTRL, 32'(own_slice), 32'hFFFF_FFFF, "CORE_CTRL after core reset");
    wait_dut_ready(6000);
    if (expect_all_freed)
      wait_credits_back("held TLPs after core reset", 6000);
    nb_resume = 1'b1;
  endtask

  // core_rst_n and link_rst_n together, with cfg_rst_n high
  task automatic joint_reset_check(int u, logic [7:0] tc_vc);
    int tries;
    int dirty;
    logic [31:0] data;
    drain("before the joint reset", 20000);
    master.write_ok(PHASE_TIME, 32'd9);

    // the last core access before the reset is a write of the slice number
    master.write_ok(CORE_CTRL, 32'(own_slice));
    nb_resume = 1'b0;
    @(link.rx_updated);
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    link_in_reset = 1'b1;
    fork
      link.fc_restart(8);
    join_none
    cycles(20);
    link.clear_receive_counts();
    @(link.rx_updated);
    link_rst_n = 1'b1;
    link_in_reset = 1'b0;
    dirty = 0;
    fork
      // nothing has been received since the joint reset
      repeat (400) begin
        @(posedge link_clk);
        if (rx_fc_freed != '0)
          dirty++;
      end
      begin
        cycles(4);
        #0.2;
        core_rst_n = 1'b1;
        regs = link_regs_reset();
        master.read_retry(CORE_CTRL, data, tries);
        if (data != 32'h0)
          fail($sformatf("CORE_CTRL reads %h after a joint reset, expected its reset value 0", data));
        check_counter(PHASE_TIME, 32'd15, "PHASE_TIME after a joint reset");
        check_counter(LINK_CTRL, 32'h0000_FE00, "LINK_CTRL after a joint reset");
      end
    join
    if (dirty != 0)
      fail($sformatf("rx_fc_freed not 0 in %0d link_clk cycles after a joint reset", dirty));
    program_link(own_slice, u, tc_vc);
    master.write_ok(CORE_CTRL, 32'(own_slice));
    wait_dut_ready(4000);
    nb_resume = 1'b1;
  endtask

  task automatic test_reset_core();
    set_partner(24, 400, 24, 40, 24, 400);
    fc_ret_delay = 150;
    power_on(2, 0, 8'hAA);
    master.write_ok(PHASE_TIME, 32'd9);
    link.gen_gap_pct = 20;
    link.gen_on = 1'b1;
    all_neighbours_send(40, 10, SIZE_MIX);
    cycles(1200);
    core_reset_pulse(1'b1, 1'b0, 1'b0);
    cycles(1500);

    // the buffer is filled first, so the scrub has every cell to return
    for (int k = 0; k < 4; k++)
      nb_offer_on[k] = 1'b0;
    cycles(800);
    link.gen_on = 1'b0;
    wait_link_idle(4000);
    cycles(100);
    core_reset_pulse(1'b0, 1'b1, 1'b1);
    for (int k = 0; k < 4; k++)
      nb_offer_on[k] = 1'b1;
    link.gen_on = 1'b1;
    cycles(1500);

    link.gen_gap_pct = 0;
    core_reset_pulse(1'b1, 1'b0, 1'b0);
    cycles(1000);

    joint_reset_check(0, 8'hAA);
    link.gen_on = 1'b1;
    all_neighbours_send(40, 10, SIZE_MIX);
    cycles(800);
    finish_test();
  endtask

  task automatic test_reset_link();
    int tries;
    int guard;
    int id_a;
    int id_b;
    logic [31:0] data;
    bit err;
    set_partner(32, 600, 32, 64, 32, 600);
    power_on(0, 4, 8'h0F);
    all_neighbours_send(30, 8, SIZE_MIX);
    link.gen_gap_pct = 30;
    link.gen_on = 1'b1;
    cycles(1000);
    link.gen_on = 1'b0;
    wait_link_idle(4000);
    for (int p = 0; p < 9; p++) begin
      id_a = -1;
      while (id_a < 0)
        id_a = make_rx_tlp(int'(regs.link_ctrl[6:4]), $urandom_range(0, 1), CLASS_P, SIZE_SMALL);
      link.push_tlp(id_a);
      wait_link_idle(2000);
      repeat (12) @(posedge link_clk);
      id_b = -1;
      while (id_b < 0 || rec[id_b].beats != 9) begin
        if (id_b >= 0)
          set_gone(id_b);
        id_b = make_rx_tlp(int'(regs.link_ctrl[6:4]), $urandom_range(0, 1), CLASS_P, SIZE_BIG);
      end
      link.push_tlp(id_b);
      guard = 0;
      do begin
        @(link.rx_updated);
        guard++;
      end while (!((link.busy || link.last_done_id == id_b) && link.cur.id == id_b && link.cur_beat == p + 1) &&
                 guard < 4000);
      if (guard >= 4000)
        fail($sformatf("beat %0d of the TLP for the link reset never came", p));

      // beat p is on the pins and will not be taken
      link_rst_n = 1'b0;
      link_in_reset = 1'b1;
      fork
        link.fc_restart(8);
      join_none
      if (p == 0 || p == 8) begin
        master.read(LINK_CTRL, data, err);
        if (!err)
          fail("LINK_CTRL read while link_rst_n is asserted did not end with reg_err");
      end else begin
        repeat (16) @(posedge link_clk);
      end
      @(posedge cfg_clk);
      #0.3;
      link_rst_n = 1'b1;
      link_in_reset = 1'b0;
      master.write_retry(LINK_CTRL, link_ctrl_value(0, 4, 8'h0F), tries);
      master.expect_read(LINK_CTRL, link_ctrl_value(0, 4, 8'h0F), 32'hFFFF_FFFF, "LINK_CTRL after link reset");
      wait_delivered(id_a, 4000);
      if (rec[id_b].state != ST_GONE)
        fail($sformatf("TLP cut at beat %0d by the link reset is not marked dropped", p));
      wait_credits_back($sformatf("link reset at beat %0d", p), 4000);
      cycles(200);
    end

    // flow control restarted by rx_fc_valid alone
    cycles(400);
    link.fc_restart(10);
    cycles(400);
    program_link(0, 4, 8'h0F);
    link.gen_gap_pct = 10;
    link.gen_on = 1'b1;
    cycles(2000);
    finish_test();
  endtask

  task automatic register_map_checks();
    int unlisted[$] = '{'h004, 'h008, 'h00C, 'h028, 'h0A4, 'h0B0, 'h0C4, 'h0FC, 'h114, 'h11C, 'h12C, 'h13C,
                        'h170, 'h200, 'h800, 'hFFC};
    logic [31:0] data;
    bit err;
    check_counter(LINK_CTRL, 32'h0000_FE00, "LINK_CTRL reset value");
    for (int b = 0; b < 5; b++)
      for (int r = 0; r < 5; r++)
        check_counter(bus_reg(b) + 4 * r, 32'h0, "bridge register reset value");
    check_counter(RX_DISCARD, 32'h0, "RX_DISCARD reset value");
    check_counter(CORE_CTRL, 32'h0, "CORE_CTRL reset value");
    check_counter(PHASE_TIME, 32'd15, "PHASE_TIME reset value");
    check_counter(PHASE_ADDR, 32'h0, "PHASE_ADDR reset value");
    check_counter(ECC_CORRECTED, 32'h0, "ECC_CORRECTED reset value");
    check_counter(ECC_UNCORRECTED, 32'h0, "ECC_UNCORRECTED reset value");
    check_counter(HDR_ERRORS, 32'h0, "HDR_ERRORS reset value");
    master.expect_read(PHASE_SWAP, 32'h0, 32'h1, "PHASE_SWAP pending after reset");

    master.write_ok(LINK_CTRL, 32'hFFFF_FFFF);
    check_counter(LINK_CTRL, 32'h0000_FF77, "LINK_CTRL field mask");
    master.write_ok(bus_reg(2), 32'hFFFF_FFFF);
    check_counter(bus_reg(2), 32'h0000_FFFF, "BUS_2 field mask");
    master.write_ok(bus_reg(2) + 4, 32'hFFFF_FFFF);
    check_counter(bus_reg(2) + 4, 32'hFFF0_0000, "MEM_BASE_LO_2 field mask");
    master.write_ok(bus_reg(3) + 8, 32'hA5A5_5A5A);
    check_counter(bus_reg(3) + 8, 32'hA5A5_5A5A, "MEM_BASE_HI_3");
    master.write_ok(bus_reg(4) + 12, 32'hFFFF_FFFF);
    check_counter(bus_reg(4) + 12, 32'hFFF0_0000, "MEM_LIMIT_LO_4 field mask");
    master.write_ok(bus_reg(0) + 16, 32'h1234_5678);
    check_counter(bus_reg(0) + 16, 32'h1234_5678, "MEM_LIMIT_HI_0");
    master.write_ok(CORE_CTRL, 32'hFFFF_FFFF);
    check_counter(CORE_CTRL, 32'h7, "CORE_CTRL field mask");
    master.write_ok(PHASE_TIME, 32'hFFFF_FFFF);
    check_counter(PHASE_TIME, 32'hFF, "PHASE_TIME field mask");
    master.write_ok(PHASE_ADDR, 32'hFFFF_FFFF);
    check_counter(PHASE_ADDR, 32'h3F, "PHASE_ADDR field mask");
    master.write_ok(PHASE_DATA, 32'hFFFF_FFFF);
    check_counter(PHASE_DATA, 32'h0FFF_FFFF, "PHASE_DATA field mask");

    // address bits 1:0 are ignored
    master.write_ok(CORE_CTRL + 2, 32'h5);
    check_counter(CORE_CTRL + 3, 32'h5, "CORE_CTRL through byte address 0x103");
    master.write_ok(PHASE_TIME, 32'd15);
    master.write_ok(RX_DISCARD, 32'h0);
    master.write_ok(HDR_ERRORS, 32'h0);

    foreach (unlisted[n]) begin
      master.read(unlisted[n], data, err);
      if (!err)
        fail($sformatf("read of unlisted address %h did not end with reg_err", unlisted[n]));
      master.write(unlisted[n], 32'hFFFF_FFFF, err);
      if (!err)
        fail($sformatf("write to unlisted address %h did not end with reg_err", unlisted[n]));
    end
    for (int n = 0; n < 12; n += 5) begin
      master.write(CREDIT_AVAIL + 4 * n, 32'h0, err);
      if (!err)
        fail("write to CREDIT_AVAIL did not end with reg_err");
    end
    regs = link_regs_reset();
  endtask

  task automatic cfg_reset_sweep();
    int addr;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [31:0] phase_addr;
    master.read_ok(PHASE_ADDR, phase_addr);
    for (int d = 0; d < 14; d++) begin
      if (d % 2 == 0) begin
        addr = bus_reg(int'(regs.link_ctrl[6:4])) + 8;
        old_value = regs.base_hi[int'(regs.link_ctrl[6:4])];
        new_value = $urandom;
      end else begin
        addr = PHASE_ADDR;
        old_value = phase_addr;
        new_value = $urandom & 32'h3F;
      end
      master.start_direct(1'b1, addr, new_value);
      repeat (d / 2 + 1) @(posedge cfg_clk);
      #0.3;
      cfg_rst_n = 1'b0;
      master.abandon();
      repeat (3) @(posedge cfg_clk);
      #0.3;
      cfg_rst_n = 1'b1;
      master.expect_read(LINK_CTRL, regs.link_ctrl, 32'hFFFF_FFFF, "first access after cfg reset");
      master.read_ok(addr, data);
      if (data != old_value && data != new_value)
        fail($sformatf("register %h reads %h after an abandoned write of %h over %h", addr, data, new_value, old_value));
      if (addr == PHASE_ADDR)
        phase_addr = data;
      else
        regs.base_hi[int'(regs.link_ctrl[6:4])] = data;
      master.read_ok(CORE_CTRL, data);
      if (data != 32'(own_slice))
        fail("core register port lost after cfg reset");
    end
  endtask

  task automatic swap_tables(int want_active);
    logic [31:0] data;
    int n;
    master.read_ok(PHASE_SWAP, data);
    if (data[0])
      fail("PHASE_SWAP shows a swap pending before one was asked for");
    master.write_ok(PHASE_SWAP, 32'h1);
    n = 0;
    do begin
      master.read_ok(PHASE_SWAP, data);
      n++;
    end while (data[0] && n < 200);
    if (data[0])
      fail("phase table swap never took effect");
    if (want_active >= 0 && int'(data[1]) != want_active)
      fail($sformatf("active phase table is %0d after the swap, expected %0d", data[1], want_active));
  endtask

  task automatic phase_table_checks();
    logic [31:0] data;
    logic [27:0] words [4];
    int addrs [4] = '{0, 1, 37, 63};
    int active;
    master.write_ok(PHASE_TIME, 32'd1);
    foreach (addrs[n]) begin
      words[n] = 28'($urandom);
      master.write_ok(PHASE_ADDR, 32'(addrs[n]));
      master.write_ok(PHASE_DATA, 32'(words[n]));
    end
    foreach (addrs[n]) begin
      master.write_ok(PHASE_ADDR, 32'(addrs[n]));
      check_counter(PHASE_DATA, 32'(words[n]), "phase table shadow word");
    end
    master.read_ok(PHASE_SWAP, data);
    active = int'(data[1]);
    swap_tables(1 - active);
    swap_tables(active);
    master.write_ok(PHASE_ADDR, 32'(addrs[2]));
    check_counter(PHASE_DATA, 32'(words[2]), "phase table word after two swaps");
    master.write_ok(PHASE_TIME, 32'd15);
  endtask

  // a swap waits for the wrap from phase 127 to 0, so two swaps in a row are one round apart
  task automatic swap_wrap_timing();
    longint taken [2];
    longint gap;
    logic [31:0] data;
    master.write_ok(PHASE_TIME, 32'd15);
    for (int round = 0; round < 2; round++) begin
      int n;
      master.write_ok(PHASE_SWAP, 32'h1);
      n = 0;
      do begin
        master.read_ok(PHASE_SWAP, data);
        n++;
      end while (data[0] && n < 400);
      if (data[0])
        fail("swap timing: the swap never took effect");
      taken[round] = core_cycle;
    end
    gap = taken[1] - taken[0];
    note($sformatf("swap timing: second swap taken %0d cycles after the first", gap));
    if (gap < 128 * 16 - 160 || gap > 128 * 16 + 160)
      fail($sformatf("swap timing: swaps taken %0d cycles apart, one round of 128 phases of 16 cycles expected", gap));
  endtask

  task automatic quiesce_egress(int limit);
    int n;
    for (int k = 0; k < 4; k++)
      nb_send_on[k] = 1'b0;
    n = 0;
    while (n < limit && !(neighbours_idle() && tx_expected.size() == 0 && reservations.size() == 0 &&
                          fc_returns.size() == 0)) begin
      cycles(1);
      prune_reservations(core_cycle);
      n++;
    end
    cycles(200);
  endtask

  task automatic test_reset_cfg();
    own_slice = 3;
    generous_partner();
    reset_all();
    register_map_checks();
    configure(3, 1, 8'h3C);
    link.gen_gap_pct = 40;
    link.gen_on = 1'b1;
    all_neighbours_send(25, 8, SIZE_MIX);
    cycles(500);
    cfg_reset_sweep();
    phase_table_checks();
    swap_wrap_timing();
    link.gen_on = 1'b0;
    quiesce_egress(8000);
    credit_avail_check();
    finish_test();
  endtask

  task automatic test_credit_race();
    set_partner(1, 2000, 60, 200, 60, 2000);
    fc_ret_delay = 0;
    power_on(1, 3, 8'h00);
    for (int k = 0; k < 4; k++) begin
      nb_gen_weight[k] = '{'{100, 0, 0}, '{0, 0, 0}};
      nb_lapse_pct[k] = 0;
    end
    all_neighbours_send(80, 6, SIZE_ONE_BEAT);
    link.gen_gap_pct = 60;
    link.gen_on = 1'b1;
    cycles(1200);
    fc_ret_delay = 3;
    for (int k = 0; k < 4; k++)
      nb_lapse_pct[k] = 20;
    cycles(1200);
    fc_ret_delay = 12;
    cycles(800);
    for (int k = 0; k < 4; k++)
      nb_lapse_pct[k] = 0;
    quiesce_egress(4000);
    credit_avail_check();

    // exactly one 512-byte TLP of data credit
    set_partner(40, 32, 60, 200, 60, 2000);
    fc_ret_delay = 2;
    link.fc_restart(10);
    for (int k = 0; k < 4; k++)
      nb_gen_weight[k] = '{'{100, 0, 0}, '{0, 0, 0}};
    all_neighbours_send(60, 6, SIZE_MIX);
    cycles(1500);
    quiesce_egress(6000);
    credit_avail_check();

    // infinite posted pools leave the tiny limits unused
    set_partner(1, 16, 60, 200, 60, 2000);
    fc_infinite = 12'h003;
    link.fc_restart(10);
    all_neighbours_send(60, 6, SIZE_MIX);
    cycles(1000);
    quiesce_egress(4000);
    credit_avail_check();

    // back to finite limits, and the other pools of both VCs infinite
    for (int round = 0; round < 2; round++) begin
      if (round == 0) begin
        set_partner(2, 32, 2, 2, 2, 32);
        fc_infinite = 12'h000;
      end else begin
        set_partner(1, 1, 1, 1, 1, 1);
        fc_infinite = 12'hFFF;
      end
      link.fc_restart(10);
      for (int k = 0; k < 4; k++)
        nb_gen_weight[k] = '{'{40, 20, 20}, '{20, 10, 10}};
      all_neighbours_send(60, 6, SIZE_MIX);
      cycles(800);
      quiesce_egress(6000);
      credit_avail_check();
    end
    fc_infinite = 12'h000;
    set_partner(2, 40, 2, 2, 2, 33);
    link.fc_restart(10);
    all_neighbours_send(60, 6, SIZE_MIX);
    cycles(800);
    quiesce_egress(6000);
    credit_avail_check();
    finish_test();
  endtask

  task automatic discard_checks();
    int id;
    int keep;
    int discards;
    int dest;
    discards = 0;
    dest = slice_of($urandom_range(0, 3));

    id = -1;
    while (id < 0)
      id = make_rx_tlp(own_slice, 0, CLASS_P, SIZE_SMALL);
    link.push_tlp(id);
    discards++;

    id = make_bad_type_tlp(0);
    link.push_tlp(id);
    discards++;

    id = -1;
    while (id < 0)
      id = make_rx_tlp(dest, 1, CLASS_P, SIZE_MIX);
    set_gone(id);
    link.push_special(id, rec[id].beats < 9 ? rec[id].beats + 1 : rec[id].beats - 1, 1);
    discards++;

    id = -1;
    while (id < 0)
      id = make_rx_tlp(dest, 0, CLASS_CPL, SIZE_MIX);
    set_gone(id);
    link.push_special(id, rec[id].beats, 0);
    discards++;

    keep = -1;
    while (keep < 0)
      keep = make_rx_tlp(dest, 0, CLASS_P, SIZE_SMALL);
    link.push_tlp(keep);
    wait_link_idle(2000);
    wait_delivered(keep, 4000);
    wait_credits_back("discarded TLPs", 4000);
    check_counter(RX_DISCARD, 32'(discards), "RX_DISCARD after discards");
    master.write_ok(RX_DISCARD, 32'h1234);
    check_counter(RX_DISCARD, 32'h0, "RX_DISCARD after clearing");
  endtask

  task automatic test_min_credits();
    set_partner(1, 32, 1, 2, 1, 32);
    link.fc_init[1][POOL_NPD] = 1;
    fc_ret_delay = 3;
    power_on(4, 2, 8'hF0);
    for (int k = 0; k < 4; k++)
      nb_gen_weight[k] = '{'{30, 15, 15}, '{15, 10, 10}};
    all_neighbours_send(40, 8, SIZE_ODD);
    link.gen_size = SIZE_ODD;
    link.gen_gap_pct = 50;
    link.gen_on = 1'b1;
    cycles(3000);
    drain("minimum credits", 30000);
    discard_checks();
    finish_test();
  endtask

  task automatic wait_rx_delivered(string where, int limit);
    int n;
    n = 0;
    while (n < limit && !(count_waiting(RX_ORIGIN) == 0 && link_idle() && link.all_freed())) begin
      cycles(1);
      n++;
    end
    if (count_waiting(RX_ORIGIN) != 0)
      report_waiting(where);
    link.report_credits(where);
  endtask

  task automatic test_out_of_order();
    generous_partner();
    power_on(2, 0, 8'hF0);
    all_neighbours_send(30, 8, SIZE_MIX);
    for (int round = 0; round < 2; round++) begin
      int kb;
      int stuck;
      int passed;
      int done_before;
      kb = round == 0 ? 1 : 3;
      nb_block_np[kb] = 1'b1;
      link.gen_dest_mask = 5'(1 << slice_of(kb));
      link.gen_weight = '{'{30, 40, 30}, '{10, 10, 10}};
      link.gen_gap_pct = 10;
      link.gen_on = 1'b1;
      done_before = 0;
      foreach (rec[id])
        if ((id >> 13) == RX_ORIGIN && rec[id].dest == slice_of(kb) && rec[id].state == ST_DONE && rec[id].cls != CLASS_NP)
          done_before++;
      cycles(2500);
      stuck = 0;
      passed = 0;
      foreach (rec[id])
        if ((id >> 13) == RX_ORIGIN && rec[id].dest == slice_of(kb)) begin
          if (rec[id].state == ST_WAIT && rec[id].cls == CLASS_NP)
            stuck++;
          if (rec[id].state == ST_DONE && rec[id].cls != CLASS_NP)
            passed++;
        end
      if (stuck == 0 || passed - done_before < 10)
        fail($sformatf("posted and completions towards neighbour %0d did not pass blocked non-posted (%0d stuck, %0d passed)",
                       kb, stuck, passed - done_before));
      nb_block_np[kb] = 1'b0;
      link.gen_on = 1'b0;
      link.gen_dest_mask = 5'b11111;
      wait_rx_delivered("after blocked non-posted", 10000);
    end

    // the partner fills the buffer with the egress blocked
    link.gen_weight = '{'{40, 12, 12}, '{16, 6, 6}};
    for (int round = 0; round < 3; round++) begin
      int last;
      int still;
      for (int k = 0; k < 4; k++)
        nb_offer_on[k] = 1'b0;
      link.gen_size = round == 0 ? SIZE_ONE_BEAT : (round == 1 ? SIZE_BIG : SIZE_MIX);
      link.gen_gap_pct = 0;
      link.gen_on = 1'b1;
      last = -1;
      still = 0;
      while (still < 300) begin
        @(posedge link_clk);
        if (link.tlps_sent == last)
          still++;
        else
          still = 0;
        last = link.tlps_sent;
      end
      link.gen_on = 1'b0;
      cycles(200);
      for (int k = 0; k < 4; k++)
        nb_offer_on[k] = 1'b1;
      wait_rx_delivered($sformatf("buffer fill %0d", round), 15000);
    end
    case_read_starvation();
    finish_test();
  endtask

  task automatic program_preference(logic [13:0] even_entry, logic [13:0] odd_entry);
    for (int w = 0; w < 64; w++) begin
      master.write_ok(PHASE_ADDR, 32'(w));
      master.write_ok(PHASE_DATA, w % 2 == 0 ? {4'h0, even_entry, even_entry} : {4'h0, odd_entry, odd_entry});
    end
  endtask

  task automatic measure_offers(int window, output int counts [4][2]);
    int start [4][2];
    for (int k = 0; k < 4; k++)
      for (int v = 0; v < 2; v++)
        start[k][v] = egress.offers_by[k][v];
    cycles(window);
    for (int k = 0; k < 4; k++)
      for (int v = 0; v < 2; v++)
        counts[k][v] = egress.offers_by[k][v] - start[k][v];
  endtask

  // offers by neighbour and by core_cycle modulo 4, which is one even and one odd word at PHASE_TIME 0
  task automatic offer_residues(int window, output int hits [4][4]);
    for (int k = 0; k < 4; k++)
      hits[k] = '{0, 0, 0, 0};
    repeat (window) begin
      cycles(1);
      for (int k = 0; k < 4; k++)
        if (xbar_gnt_out[4 * k])
          hits[k][int'(core_cycle % 4)]++;
    end
  endtask

  // shadow word written and read back while the egress arbitrates from the active table
  task automatic shadow_traffic(int rounds);
    master.write_ok(PHASE_ADDR, 32'd5);
    for (int n = 0; n < rounds; n++) begin
      logic [27:0] word;
      word = 28'($urandom);
      master.write_ok(PHASE_DATA, 32'(word));
      check_counter(PHASE_DATA, 32'(word), "shadow word written during arbitration");
    end
  endtask

  task automatic test_tx_ready();
    int counts [4][2];
    int total;
    int quiet [4][4];
    int busy [4][4];
    int odd_first;
    int outside;
    int preferred;
    generous_partner();
    fc_ret_delay = 2;
    power_on(3, 2, 8'hF0);
    for (int k = 0; k < 4; k++)
      nb_gen_weight[k] = '{'{60, 10, 10}, '{10, 5, 5}};
    all_neighbours_send(60, 10, SIZE_BIG);
    link.gen_gap_pct = 50;
    link.gen_on = 1'b1;
    cycles(400);
    for (int j = -4; j <= 8; j++) begin
      int n;
      n = 0;
      while (xbar_gnt_out == 0 && n < 2000) begin
        cycles(1);
        n++;
      end
      cycles(1);
      repeat (TRANSMIT_CYCLE - 2 + j) @(posedge core_clk);
      link.tx_ready_cmd = 1'b0;
      cycles(40);
      if (tx_valid)
        fail($sformatf("tx still busy 40 cycles after tx_ready fell (phase %0d)", j));
      link.tx_ready_cmd = 1'b1;
      cycles(60);
    end
    note($sformatf("most tx beats after tx_ready fell: %0d", egress.ready_low_max));
    link.tx_ready_toggle_pct = 8;
    cycles(1500);
    link.tx_ready_toggle_pct = 0;
    link.tx_ready_cmd = 1'b1;

    // without a swap since reset no neighbour is preferred
    for (int k = 0; k < 4; k++) begin
      nb_gen_pct[k] = 100;
      nb_gen_cap[k] = 12;
      nb_gen_size[k] = SIZE_ONE_BEAT;
      nb_gen_weight[k] = '{'{40, 0, 0}, '{40, 0, 0}};
    end
    program_preference(14'h077, 14'h088);
    master.write_ok(PHASE_TIME, 32'd0);
    measure_offers(1200, counts);
    total = 0;
    for (int k = 0; k < 4; k++)
      total += counts[k][0] + counts[k][1];
    for (int k = 0; k < 4; k++)
      if (total == 0 || (counts[k][0] + counts[k][1]) * 100 < total * 10)
        fail($sformatf("neighbour %0d got %0d of %0d offers with no preference", k, counts[k][0] + counts[k][1], total));
    swap_tables(-1);

    // even words prefer neighbours 0 to 2 and odd words neighbour 3, one cycle per phase
    offer_residues(400, quiet);
    odd_first = -1;
    for (int r = 0; r < 4; r++)
      if (quiet[3][r] > 0 && quiet[3][(r + 1) % 4] > 0 && quiet[3][(r + 2) % 4] == 0 && quiet[3][(r + 3) % 4] == 0)
        odd_first = r;
    if (odd_first < 0) begin
      fail($sformatf("neighbour 3 offered %0d, %0d, %0d and %0d times in cycles 0 to 3 of every four, expected two adjacent cycles",
                     quiet[3][0], quiet[3][1], quiet[3][2], quiet[3][3]));
    end else begin
      // shadow accesses must leave the active table's preference alone
      fork
        offer_residues(1100, busy);
        shadow_traffic(10);
      join
      outside = busy[3][(odd_first + 2) % 4] + busy[3][(odd_first + 3) % 4];
      if (outside != 0)
        fail($sformatf("neighbour 3 offered %0d times in even words while the shadow table was accessed", outside));
      total = 0;
      preferred = 0;
      for (int k = 0; k < 4; k++)
        for (int r = 0; r < 2; r++)
          total += quiet[k][(odd_first + r) % 4] + busy[k][(odd_first + r) % 4];
      for (int r = 0; r < 2; r++)
        preferred += quiet[3][(odd_first + r) % 4] + busy[3][(odd_first + r) % 4];
      if (total == 0 || preferred * 100 < total * 80)
        fail($sformatf("neighbour 3 got %0d of %0d offers in odd words, where it is preferred", preferred, total));
    end
    finish_test();
  endtask

  task automatic test_lapse_order();
    generous_partner();
    power_on(2, 0, 8'hCC);
    ro_pct = 30;
    for (int k = 0; k < 4; k++) begin
      nb_offer_mode[k] = MODE_RANDOM;
      nb_offer_pct[k] = 50;
    end
    link.gen_weight = '{'{30, 20, 20}, '{20, 10, 10}};
    link.gen_gap_pct = 0;
    link.gen_on = 1'b1;
    all_neighbours_send(30, 8, SIZE_MIX);
    cycles(4000);
    if (ingress.lapsed_count == 0 || ingress.accepted_count == 0)
      fail("no lapsed or no accepted offers on the ingress");
    finish_test();
  endtask

  // a cut gives back the credit of its own pools and no other
  task automatic case_cut_credit();
    int limits [6] = '{2, 40, 2, 2, 2, 40};
    int cuts [2][3] = '{'{1, 1, CLASS_P}, '{2, 0, CLASS_CPL}};
    int ids [$];
    int done [2][3];
    logic [31:0] data;

    set_partner(limits[POOL_PH], limits[POOL_PD], limits[POOL_NPH], limits[POOL_NPD], limits[POOL_CPLH],
                limits[POOL_CPLD]);
    fc_infinite = 12'h000;
    link.fc_restart(10);
    cycles(100);
    link.ret_hold = 1'b1;

    // a 9-beat TLP from neighbour 1 on vc 1 and from neighbour 2 on vc 0, each cut after its first beat
    foreach (cuts[r]) begin
      int k;
      int id;
      int seen;
      int n;
      k = cuts[r][0];
      id = make_tx_need(k, cuts[r][1], cuts[r][2], SIZE_BIG, 32);
      seen = tx_cut_seen;
      push_neighbour(k, id);
      n = 0;
      while (n < 1000 && !(egress.in_tlp && egress.cur_id == id && egress.cur_beat >= 1 &&
                           egress.cur_beats - egress.cur_beat > 3)) begin
        cycles(1);
        n++;
      end
      nb_ready_cmd[k] = 1'b0;
      cycles(READY_OUT_LOW_CYCLES + 20);
      nb_ready_cmd[k] = 1'b1;
      cycles(40);
      if (tx_cut_seen == seen || rec[id].state != ST_GONE)
        fail($sformatf("cut credit: TLP %h of class %0d on vc %0d from neighbour %0d was not cut", id, cuts[r][2],
                       cuts[r][1], k));
    end

    // nothing was consumed, so every pool reads its limit
    for (int v = 0; v < 2; v++)
      for (int p = 0; p < 6; p++) begin
        master.read_ok(CREDIT_AVAIL + 4 * (6 * v + p), data);
        if (data != 32'(limits[p]))
          fail($sformatf("cut credit: CREDIT_AVAIL pool %0d vc %0d reads %h after the cuts, expected %h", p, v, data,
                         limits[p]));
      end

    // one TLP more than the header limit of every class, each class from its own neighbour
    for (int v = 0; v < 2; v++)
      for (int c = 0; c < 3; c++)
        for (int n = 0; n <= limits[header_pool(c)]; n++) begin
          ids.push_back(make_tx_need(c, v, c, SIZE_ONE_BEAT, 0));
          push_neighbour(c, ids[$]);
        end
    cycles(600);
    done = '{'{0, 0, 0}, '{0, 0, 0}};
    foreach (ids[n])
      if (rec[ids[n]].state == ST_DONE)
        done[rec[ids[n]].vc][rec[ids[n]].cls]++;
    for (int v = 0; v < 2; v++)
      for (int c = 0; c < 3; c++)
        if (done[v][c] != limits[header_pool(c)])
          fail($sformatf("cut credit: %0d TLPs of class %0d left on vc %0d, the partner allows %0d", done[v][c], c, v,
                         limits[header_pool(c)]));
    link.ret_hold = 1'b0;
    foreach (ids[n])
      wait_delivered(ids[n], 3000);
  endtask

  task automatic test_neighbour_reset();
    generous_partner();
    power_on(4, 0, 8'hF0);
    for (int k = 0; k < 4; k++) begin
      nb_foreign_pct[k] = 4;
      nb_foreign_match_pct[k] = 40;
      nb_lapse_pct[k] = 15;
      nb_foreign_req_pct[k] = 5;
    end
    all_neighbours_send(40, 10, SIZE_MIX);
    link.gen_gap_pct = 20;
    link.gen_on = 1'b1;
    cycles(1500);
    for (int k = 0; k < 4; k++) begin
      int n;
      n = 0;
      while (n < 3000 && !(egress.in_tlp && egress.cur_k == k && egress.cur_beat >= 1 &&
                           egress.cur_beats - egress.cur_beat > 3)) begin
        cycles(1);
        n++;
      end
      note($sformatf("neighbour %0d drops its ready in cycle %0d", k, core_cycle));
      nb_ready_cmd[k] = 1'b0;
      cycles(300);
      nb_ready_cmd[k] = 1'b1;
      cycles(600);
    end
    for (int k = 0; k < 4; k++) begin
      nb_foreign_pct[k] = 0;
      nb_foreign_match_pct[k] = 0;
      nb_lapse_pct[k] = 0;
      nb_foreign_req_pct[k] = 0;
    end
    if (tx_cut_seen == 0)
      fail("no TLP was cut by a neighbour dropping its ready");

    // a cut releases the reservation of its own pool only
    link.gen_on = 1'b0;
    quiesce_egress(6000);
    credit_avail_check();
    case_cut_credit();
    case_absent_discard();
    case_staged_drop();
    finish_test();
  endtask

  // A neighbour leaves while its entries wait for offers and their stages are
  // loaded, so each stage is discarded behind its entry and must still free its
  // credits.
  task automatic case_staged_drop();
    for (int k = 0; k < 4; k++) begin
      nb_offer_on[k] = 1'b0;
      for (int n = 0; n < 2 * PENDING_ENTRIES + 2; n++)
        link.push_tlp(make_rx_exact(slice_of(k), k % 2, CLASS_P, SIZE_SMALL));
      cycles(300);
      nb_ready_cmd[k] = 1'b0;
      cycles(READY_OUT_LOW_CYCLES + 4);
      nb_ready_cmd[k] = 1'b1;
      cycles(40);
      nb_offer_on[k] = 1'b1;
      wait_credits_back($sformatf("staged drop towards neighbour %0d", k), 3000);
    end

    // The read staged behind tag 0 waits while tag 1 is unoffered, and tag 0 is
    // sent, so the neighbour leaves with an idle entry and a loaded stage.
    for (int g = 0; g < 8; g++) begin
      int k;
      int v;
      k = g / 2;
      v = g % 2;
      nb_offer_on[k] = 1'b0;
      link.push_tlp(make_rx_exact(slice_of(k), v, CLASS_P, SIZE_SMALL));
      link.push_tlp(make_rx_exact(slice_of(k), v, CLASS_P, SIZE_SMALL));
      link.push_tlp(make_rx_exact(slice_of(k), v, CLASS_NP, SIZE_SMALL));
      cycles(200);
      nb_offer_mode[k] = MODE_DIRECT;
      nb_direct_vc[k] = v;
      nb_direct_tag[k] = 0;
      nb_direct_go[k] = 1'b1;
      cycles(60);
      nb_direct_go[k] = 1'b0;
      nb_offer_mode[k] = MODE_OLDEST;
      nb_ready_cmd[k] = 1'b0;
      cycles(READY_OUT_LOW_CYCLES + 4);
      nb_ready_cmd[k] = 1'b1;
      cycles(40);
      nb_offer_on[k] = 1'b1;
      wait_credits_back($sformatf("staged read dropped towards neighbour %0d vc %0d", k, v), 3000);
    end
  endtask

  task automatic macro_fault(string target, logic [63:0] mask, int size, bit header_double, output int id);
    int hits;
    int n;
    wait_rx_delivered("before a macro fault", 6000);
    hits = macro_faults::hits;
    macro_faults::mask = mask;
    macro_faults::target = target;
    id = -1;
    while (id < 0)
      id = make_rx_tlp(slice_of($urandom_range(0, 3)), 0, CLASS_P, size);
    if (header_double)
      set_gone(id);
    link.push_tlp(id);
    wait_link_idle(2000);
    n = 0;
    while (macro_faults::hits == hits && n < 500) begin
      cycles(1);
      n++;
    end
    if (macro_faults::hits == hits)
      fail($sformatf("fault on %s was never applied", target));
    macro_faults::target = "";
    macro_faults::mask = '0;
    if (!header_double)
      wait_delivered(id, 4000);
    wait_credits_back(target, 4000);
  endtask

  // the crossbar error bit on a last beat nullifies the TLP and is no ECC error
  task automatic sender_error_checks();
    int ids [$];
    int seen;
    seen = tx_err_seen;
    for (int n = 0; n < 12; n++) begin
      int id;
      int k;
      k = n % 4;
      id = make_tx_tlp(slice_of(k), (n / 4) % 2, n % 3, n < 8 ? SIZE_ONE_BEAT : SIZE_MIX);
      rec[id].ecc_kind = 3;
      push_neighbour(k, id);
      ids.push_back(id);
      if (n % 4 == 3)
        cycles(40);
    end
    foreach (ids[n])
      wait_delivered(ids[n], 2000);
    if (tx_err_seen - seen != ids.size())
      fail($sformatf("%0d of %0d TLPs with the crossbar error bit ended with tx_err", tx_err_seen - seen, ids.size()));
    check_counter(ECC_CORRECTED, 32'h0, "ECC_CORRECTED after crossbar error bits");
    check_counter(ECC_UNCORRECTED, 32'h0, "ECC_UNCORRECTED after crossbar error bits");
  endtask

  // a single-bit error in word 0 of every header entry, armed again after each write
  task automatic header_fault_stream(int count, int limit);
    int first;
    int n;
    wait_rx_delivered("before the header stream", 6000);
    first = macro_faults::hits;
    // the 64 receive header credits hold the stream back, so it draws on every pool in proportion
    link.gen_weight = '{'{16, 16, 16}, '{8, 4, 4}};
    link.gen_size = SIZE_ONE_BEAT;
    link.gen_gap_pct = 0;
    link.gen_on = 1'b1;
    n = 0;
    while (macro_faults::hits - first < count && n < limit) begin
      @(negedge link_clk);
      n++;
      if (macro_faults::target == "") begin
        macro_faults::mask = 64'h1 << $urandom_range(0, 63);
        macro_faults::target = "header0.macro";
      end
    end
    link.gen_on = 1'b0;
    macro_faults::target = "";
    macro_faults::mask = '0;
    if (macro_faults::hits - first != count)
      fail($sformatf("header stream: %0d of %0d header entries got their fault", macro_faults::hits - first, count));
    wait_rx_delivered("header stream", 6000);
    link.gen_size = SIZE_MIX;
  endtask

  // HDR_ERRORS bits 15:0 stop at 0xFFFF, which takes more corrected entries than the counter holds
  task automatic header_saturation();
    longint start;
    start = core_cycle;
    master.write_ok(HDR_ERRORS, 32'h0);
    header_fault_stream(65534, 100000);
    check_counter(HDR_ERRORS, 32'h0000_FFFE, "HDR_ERRORS one below saturation");
    header_fault_stream(66, 1000);
    check_counter(HDR_ERRORS, 32'h0000_FFFF, "HDR_ERRORS after 65,600 corrected entries");
    master.write_ok(HDR_ERRORS, 32'h0);
    check_counter(HDR_ERRORS, 32'h0, "HDR_ERRORS after clearing the saturated count");
    note($sformatf("header saturation: 65,600 corrected entries in %0d cycles", core_cycle - start));
  endtask

  task automatic test_ecc();
    int id;
    int singles;
    int doubles;
    generous_partner();
    power_on(2, 0, 8'hF0);

    // errors on the neighbours' beats
    for (int n = 0; n < 10; n++) begin
      int k;
      int guard;
      k = n % 4;
      nb_ecc_next[k] = n < 6 ? 1 : 2;
      nb_ecc_next_beat[k] = $urandom_range(0, 8);
      // word 0 of a double error is left out: it holds the header id the monitor reads
      nb_ecc_next_word[k] = n == 2 ? 8 : $urandom_range(n < 6 ? 0 : 1, 7);
      nb_ecc_next_bit[k] = $urandom_range(0, 63);
      nb_gen_pct[k] = 100;
      nb_gen_cap[k] = 4;
      nb_gen_size[k] = SIZE_MIX;
      nb_send_on[k] = 1'b1;
      guard = 0;
      while (nb_ecc_next[k] != 0 && guard < 2000) begin
        cycles(1);
        guard++;
      end
      nb_send_on[k] = 1'b0;
    end
    drain("beat errors", 10000);
    check_counter(ECC_CORRECTED, 32'(tx_single_injected), "ECC_CORRECTED");
    check_counter(ECC_UNCORRECTED, 32'(tx_double_injected), "ECC_UNCORRECTED");
    if (tx_err_seen != tx_double_injected)
      fail($sformatf("%0d TLPs ended with tx_err for %0d double errors", tx_err_seen, tx_double_injected));
    master.write_ok(ECC_CORRECTED, 32'h0);
    master.write_ok(ECC_UNCORRECTED, 32'h0);
    check_counter(ECC_CORRECTED, 32'h0, "ECC_CORRECTED after clearing");
    check_counter(ECC_UNCORRECTED, 32'h0, "ECC_UNCORRECTED after clearing");
    sender_error_checks();

    // header entries
    macro_fault("header0.macro", 64'h20, SIZE_SMALL, 1'b0, id);
    macro_fault("header1.macro", 64'h1 << 60, SIZE_SMALL, 1'b0, id);
    macro_fault("header2.macro", 64'h1 << 15, SIZE_SMALL, 1'b0, id);
    macro_fault("header0.macro", 64'h208, SIZE_SMALL, 1'b1, id);
    macro_fault("header2.macro", 64'h18000, SIZE_SMALL, 1'b1, id);
    check_counter(HDR_ERRORS, {16'd2, 16'd3}, "HDR_ERRORS");
    master.write_ok(HDR_ERRORS, 32'h0);
    check_counter(HDR_ERRORS, 32'h0, "HDR_ERRORS after clearing");

    // cells: the error travels to the neighbour, which corrects it
    singles = ig_single_errors;
    doubles = ig_double_errors;
    macro_fault("bank0_cell3.macro", 64'h80, SIZE_BIG, 1'b0, id);
    macro_fault("bank1_cell0.macro", 64'h1 << 40, SIZE_BIG, 1'b0, id);
    macro_fault("_cell8.macro", 64'h4, SIZE_BIG, 1'b0, id);
    macro_fault("bank0_cell5.macro", 64'h0101, SIZE_BIG, 1'b0, id);
    if (ig_single_errors - singles != 3 || ig_double_errors - doubles != 1)
      fail($sformatf("cell faults gave %0d single and %0d double errors at the neighbours, expected 3 and 1",
                     ig_single_errors - singles, ig_double_errors - doubles));

    // with every neighbour absent each TLP is discarded right after its entry is corrected
    for (int k = 0; k < 4; k++)
      nb_ready_cmd[k] = 1'b0;
    cycles(100);
    header_saturation();
    for (int k = 0; k < 4; k++)
      nb_ready_cmd[k] = 1'b1;
    cycles(200);
    finish_test();
  endtask

  // directed cases of the offer protocol

  task automatic push_neighbour(int k, int id);
    case (k)
      0: neighbour[0].model.pend[rec[id].vc].push_back(id);
      1: neighbour[1].model.pend[rec[id].vc].push_back(id);
      2: neighbour[2].model.pend[rec[id].vc].push_back(id);
      default: neighbour[3].model.pend[rec[id].vc].push_back(id);
    endcase
  endtask

  task automatic wait_offer_to(int k, int limit, string what, output longint cycle, output int vc, output int tag);
    int n;
    n = 0;
    cycle = -1;
    vc = 0;
    tag = 0;
    while (n < limit) begin
      cycles(1);
      n++;
      if (xbar_gnt_out[4 * k]) begin
        cycle = core_cycle;
        vc = int'(xbar_gnt_out[4 * k + 1]);
        tag = int'(xbar_gnt_out[4 * k + 2 +: 2]);
        return;
      end
    end
    fail($sformatf("%s: no offer to neighbour %0d within %0d cycles", what, k, limit));
  endtask

  function automatic int tx_position(int id);
    foreach (egress.tx_log[n])
      if (egress.tx_log[n] == id)
        return n;
    return -1;
  endfunction

  function automatic int make_rx_exact(int dest, int vc, int cls, int size_mode);
    int id;
    id = -1;
    while (id < 0)
      id = make_rx_tlp(dest, vc, cls, size_mode);
    return id;
  endfunction

  // a freed tag comes back only after the one-beat TLP that held it has left
  task automatic case_tag_reuse();
    int reuses;
    reuses = ingress.quick_reuses;
    link.gen_dest_mask = 5'(1 << slice_of(1));
    link.gen_weight = '{'{60, 0, 0}, '{40, 0, 0}};
    link.gen_size = SIZE_ONE_BEAT;
    link.gen_gap_pct = 0;
    link.gen_on = 1'b1;
    cycles(800);
    link.gen_on = 1'b0;
    wait_rx_delivered("tag reuse", 6000);
    link.gen_dest_mask = 5'b11111;
    link.gen_size = SIZE_MIX;
    note($sformatf("tag reuse: %0d requests reused a tag soon after its last beat", ingress.quick_reuses - reuses));
    if (ingress.quick_reuses - reuses < 50)
      fail($sformatf("tag reuse: only %0d tags reused soon after their last beat, the case was not exercised",
                     ingress.quick_reuses - reuses));
  endtask

  // no younger entry passes an older one after a lapse, on both sides
  task automatic case_lapse_order();
    int first;
    int second;
    int lapses;
    int vc;
    int tag;
    int young_tag;
    longint cycle;

    // our egress: P0 lapses at a busy neighbour, C1 must not overtake it
    ro_pct = 100;
    first = make_tx_tlp(slice_of(2), 0, CLASS_P, SIZE_ONE_BEAT);
    ro_pct = 0;
    second = make_tx_tlp(slice_of(2), 0, CLASS_CPL, SIZE_SMALL);
    ro_pct = 20;
    lapses = nb_lapsed_here[2];
    nb_busy_beats[2] = MAX_BEATS;
    push_neighbour(2, first);
    push_neighbour(2, second);
    wait_offer_to(2, 200, "lapse order", cycle, vc, tag);
    if (cycle >= 0 && eg_id[2][vc][tag] != first)
      fail($sformatf("lapse order: first offer to neighbour 2 names %h, not the older %h", eg_id[2][vc][tag], first));
    cycles(2);
    if (cycle >= 0 && !offer_lapsed.exists(cycle))
      fail("lapse order: the offer of P0 was not let lapse by the busy neighbour");
    wait_delivered(first, 2000);
    wait_delivered(second, 2000);
    if (tx_position(second) >= 0 && tx_position(second) < tx_position(first))
      fail($sformatf("lapse order: completion %h left ahead of the posted %h it must not pass", second, first));
    note($sformatf("lapse order: neighbour 2 let %0d offers lapse", nb_lapsed_here[2] - lapses));

    // our ingress: an offer of the younger entry must lapse while the older posted one is unsent
    nb_offer_mode[3] = MODE_DIRECT;
    ro_pct = 0;
    first = make_rx_exact(slice_of(3), 1, CLASS_P, SIZE_SMALL);
    second = make_rx_exact(slice_of(3), 1, CLASS_CPL, SIZE_SMALL);
    ro_pct = 20;
    link.push_tlp(first);
    link.push_tlp(second);
    young_tag = -1;
    for (int n = 0; n < 3000 && young_tag < 0; n++) begin
      cycles(1);
      if (ig_state[3][1][0] == ENTRY_PENDING && ig_state[3][1][1] == ENTRY_PENDING)
        young_tag = ig_req_order[3][1][0] > ig_req_order[3][1][1] ? 0 : 1;
    end
    if (young_tag < 0) begin
      fail("lapse order: our ingress never held both entries towards neighbour 3");
    end else begin
      nb_direct_vc[3] = 1;
      nb_direct_tag[3] = young_tag;
      nb_direct_go[3] = 1'b1;
      for (int n = 0; n < 100 && nb_direct_go[3]; n++)
        cycles(1);
      if (nb_direct_go[3])
        fail("lapse order: neighbour 3 could not offer the younger entry");
      cycles(COMPARE_CYCLE + 2);
      if (ig_state[3][1][young_tag] != ENTRY_PENDING || ig_state[3][1][1 - young_tag] != ENTRY_PENDING)
        fail("lapse order: our ingress accepted the younger entry while the older posted one was unsent");
    end
    nb_offer_mode[3] = MODE_OLDEST;
    wait_rx_delivered("lapse order", 4000);
  endtask

  // a lapse followed by a later offer frees nothing
  task automatic case_followed_lapse();
    longint offer_cycle [$];
    int offer_beats [$];
    int followed;
    for (int k = 0; k < 4; k++) begin
      nb_gen_pct[k] = 100;
      nb_gen_cap[k] = 4;
      nb_gen_weight[k] = '{'{60, 10, 10}, '{20, 0, 0}};
      nb_send_on[k] = 1'b1;
    end
    nb_gen_size[0] = SIZE_ONE_BEAT;
    nb_gen_size[1] = SIZE_BIG;
    nb_gen_size[2] = SIZE_MIX;
    nb_gen_size[3] = SIZE_BIG;
    nb_lapse_pct[0] = 100;
    followed = 0;
    for (int n = 0; n < 1500; n++) begin
      cycles(1);
      for (int k = 0; k < 4; k++)
        if (xbar_gnt_out[4 * k]) begin
          int vc;
          int tag;
          vc = int'(xbar_gnt_out[4 * k + 1]);
          tag = int'(xbar_gnt_out[4 * k + 2 +: 2]);
          offer_cycle.push_back(core_cycle);
          offer_beats.push_back(eg_state[k][vc][tag] == ENTRY_PENDING ? rec[eg_id[k][vc][tag]].beats : 1);
        end

      // both offers decided: the first lapsed, the later one in flight was taken
      while (offer_cycle.size() >= 2 && offer_cycle[1] + 1 < core_cycle) begin
        if (offer_lapsed.exists(offer_cycle[0]) && !offer_lapsed.exists(offer_cycle[1]) &&
            offer_cycle[1] < offer_cycle[0] + COMPARE_CYCLE &&
            offer_cycle[1] + offer_beats[1] > offer_cycle[0] + REOFFER_CYCLE)
          followed++;
        void'(offer_cycle.pop_front());
        void'(offer_beats.pop_front());
      end
    end
    nb_lapse_pct[0] = 0;
    for (int k = 0; k < 4; k++) begin
      nb_send_on[k] = 1'b0;
      nb_gen_size[k] = SIZE_MIX;
    end
    drain("followed lapse", 6000);
    note($sformatf("followed lapse: %0d lapses with a later offer in flight", followed));
    if (followed < 5)
      fail($sformatf("followed lapse: only %0d lapses with a later offer in flight, the case was not exercised", followed));
  endtask

  // xbar_ready_out low time, and a neighbour back after the shortest low time
  task automatic case_ready_low();
    int low;
    int offsets [4] = '{0, 2, 3, 3};
    int sizes [4] = '{SIZE_ONE_BEAT, SIZE_BIG, SIZE_BIG, SIZE_ONE_BEAT};

    nb_resume = 1'b0;
    cycles(4);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    cycles(3);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    low = 0;
    for (int n = 0; n < 20 && xbar_ready_out; n++)
      cycles(1);
    while (!xbar_ready_out && low < 6000) begin
      cycles(1);
      low++;
    end
    note($sformatf("ready low: xbar_ready_out low for %0d cycles after a core reset", low));
    if (low < READY_OUT_LOW_CYCLES)
      fail($sformatf("ready low: xbar_ready_out rose %0d cycles after it fell, at least %0d are required", low,
                     READY_OUT_LOW_CYCLES));
    wait_dut_ready(6000);
    nb_resume = 1'b1;
    cycles(20);

    foreach (offsets[r]) begin
      int stale;
      int fresh;
      int vc;
      int tag;
      longint cycle;
      stale = make_tx_tlp(slice_of(1), 0, CLASS_P, sizes[r]);
      push_neighbour(1, stale);
      wait_offer_to(1, 300, "ready low", cycle, vc, tag);
      repeat (offsets[r]) cycles(1);
      nb_ready_cmd[1] = 1'b0;
      cycles(READY_OUT_LOW_CYCLES);

      // the new request takes the same tag as the stale offer
      fresh = make_tx_tlp(slice_of(1), 0, CLASS_P, SIZE_SMALL);
      push_neighbour(1, fresh);
      nb_ready_cmd[1] = 1'b1;
      wait_delivered(fresh, 600);
      if (eg_id[1][0][tag] != fresh && cycle >= 0)
        fail($sformatf("ready low: the request after the neighbour came back did not reuse tag %0d", tag));
      if (egress.tx_log.size() == 0 || egress.tx_log[$] != fresh)
        fail($sformatf("ready low: the last TLP on tx is not %h from the returned neighbour", fresh));
      cycles(40);
    end
  endtask

  // credits are charged at the offer
  task automatic case_offer_credit();
    logic [31:0] data;
    set_partner(1, 2000, 60, 200, 60, 2000);
    link.fc_restart(10);
    cycles(100);
    for (int round = 0; round < 2; round++) begin
      int first;
      int second;
      int offers;
      int accepted;
      int n;
      first = make_tx_tlp(slice_of(0), 0, CLASS_P, SIZE_ONE_BEAT);
      second = make_tx_tlp(slice_of(3), 0, CLASS_P, SIZE_ONE_BEAT);
      n = 0;
      while (fc_returns.size() != 0 && n < 2000) begin
        cycles(1);
        n++;
      end
      cycles(60);
      master.read_ok(CREDIT_AVAIL + 4 * POOL_PH, data);
      if (data[12:0] != 13'd1)
        fail($sformatf("offer credit: CREDIT_AVAIL of PH vc 0 reads %h before round %0d, expected exactly 1 credit", data,
                       round));
      link.ret_hold = 1'b1;

      // in the second round the first offer lapses
      nb_lapse_pct[0] = 100 * round;
      nb_lapse_pct[3] = 100 * round;
      offers = egress.offers_seen;
      accepted = nb_accepted_here[0] + nb_accepted_here[3];
      push_neighbour(0, first);
      push_neighbour(3, second);
      if (round == 1) begin
        n = 0;
        while (egress.offers_seen == offers && n < 400) begin
          cycles(1);
          n++;
        end
        cycles(2);
        nb_lapse_pct[0] = 0;
        nb_lapse_pct[3] = 0;
      end
      cycles(300);
      if (nb_accepted_here[0] + nb_accepted_here[3] - accepted != 1 || egress.offers_seen - offers != 1 + round)
        fail($sformatf("offer credit: %0d offers and %0d accepted with one header credit, expected %0d and 1",
                       egress.offers_seen - offers, nb_accepted_here[0] + nb_accepted_here[3] - accepted, 1 + round));
      if (!(rec[first].state == ST_WAIT ^ rec[second].state == ST_WAIT))
        fail("offer credit: not exactly one of the two TLPs is left waiting for the credit");
      link.ret_hold = 1'b0;
      wait_delivered(first, 1000);
      wait_delivered(second, 1000);
    end
  endtask

  function automatic int make_tx_need(int k, int vc, int cls, int size_mode, int need);
    int id;
    id = make_tx_tlp(slice_of(k), vc, cls, size_mode);
    while (rec[id].cls != cls || rec[id].credits != need) begin
      set_gone(id);
      id = make_tx_tlp(slice_of(k), vc, cls, size_mode);
    end
    return id;
  endfunction

  // data credits run out while header credits are plenty
  task automatic case_data_credit();
    for (int round = 0; round < 2; round++) begin
      int cls;
      int need;
      int ids [$];
      int done [2];
      cls = round == 0 ? CLASS_NP : CLASS_P;
      need = round == 0 ? 1 : 3;
      set_partner(60, 6, 60, 2, 60, 2000);
      link.fc_restart(10);
      cycles(60);
      link.ret_hold = 1'b1;

      // two TLPs per neighbour and VC, only two per VC fit
      for (int n = 0; n < 16; n++) begin
        int id;
        id = make_tx_need(n % 4, (n / 4) % 2, cls, SIZE_ONE_BEAT, need);
        push_neighbour(n % 4, id);
        ids.push_back(id);
      end
      cycles(400);
      done = '{0, 0};
      foreach (ids[n])
        if (rec[ids[n]].state == ST_DONE)
          done[rec[ids[n]].vc]++;
      for (int v = 0; v < 2; v++)
        if (done[v] != 2)
          fail($sformatf("data credit: %0d TLPs of class %0d with %0d data credits each left on vc %0d, the partner allows 2",
                         done[v], cls, need, v));
      link.ret_hold = 1'b0;
      foreach (ids[n])
        wait_delivered(ids[n], 3000);
    end
  endtask

  // the ro bit of a later request must not reach an older entry
  task automatic case_entry_ro();
    int first;
    int big;
    int young;
    int offers;
    int stream [$];
    set_partner(60, 20, 60, 200, 60, 2000);
    link.fc_restart(10);
    cycles(60);

    // tag 1 holds a posted TLP that the data credits stop, tag 0 a younger one behind it
    ro_pct = 0;
    first = make_tx_need(1, 1, CLASS_NP, SIZE_ONE_BEAT, 0);
    // a posted message may carry no data, and then no credit would stop it
    big = make_tx_need(1, 1, CLASS_P, SIZE_BIG, 32);
    push_neighbour(1, first);
    push_neighbour(1, big);
    wait_delivered(first, 600);
    young = make_tx_need(1, 1, CLASS_P, SIZE_ONE_BEAT, 2);
    push_neighbour(1, young);

    // requests with ro set from the same neighbour on VC 0
    ro_pct = 100;
    for (int n = 0; n < 16; n++) begin
      stream.push_back(make_tx_need(1, 0, CLASS_P, SIZE_ONE_BEAT, 1));
      push_neighbour(1, stream[n]);
    end
    ro_pct = 20;
    offers = 0;
    for (int n = 0; n < 1500 && rec[stream[15]].state == ST_WAIT; n++) begin
      cycles(1);
      if (xbar_gnt_out[4] && xbar_gnt_out[7:5] == 3'b001)
        offers++;
    end
    if (offers != 0)
      fail($sformatf("entry ro: %0d offers of vc 1 tag 0 to neighbour 1 while the older posted TLP in tag 1 waits for credit",
                     offers));
    if (rec[big].state != ST_WAIT || rec[young].state != ST_WAIT)
      fail("entry ro: the posted TLPs on vc 1 left before their data credits came");
    fc_limit[1][POOL_PD] += 64;
    wait_delivered(big, 1000);
    wait_delivered(young, 1000);
    foreach (stream[n])
      wait_delivered(stream[n], 1000);
  endtask

  // a TLP of lo to hi beats
  function automatic int make_rx_beats(int dest, int vc, int cls, int lo, int hi);
    int id;
    id = make_rx_exact(dest, vc, cls, SIZE_MIX);
    while (rec[id].beats < lo || rec[id].beats > hi) begin
      set_gone(id);
      id = make_rx_exact(dest, vc, cls, SIZE_MIX);
    end
    return id;
  endfunction

  function automatic int make_rx_read(int dest, int vc);
    int id;
    id = make_rx_exact(dest, vc, CLASS_NP, SIZE_SMALL);
    while (tlp_kind(header_of(id)) != KIND_MEM) begin
      set_gone(id);
      id = make_rx_exact(dest, vc, CLASS_NP, SIZE_SMALL);
    end
    return id;
  endfunction

  function automatic int make_tx_beats(int k, int vc, int cls, int beats);
    int id;
    id = make_tx_tlp(slice_of(k), vc, cls, SIZE_MIX);
    while (rec[id].cls != cls || rec[id].beats != beats) begin
      set_gone(id);
      id = make_tx_tlp(slice_of(k), vc, cls, SIZE_MIX);
    end
    return id;
  endfunction

  function automatic int make_tx_read(int k, int vc);
    int id;
    id = make_tx_tlp(slice_of(k), vc, CLASS_NP, SIZE_SMALL);
    while (tlp_kind(header_of(id)) != KIND_MEM) begin
      set_gone(id);
      id = make_tx_tlp(slice_of(k), vc, CLASS_NP, SIZE_SMALL);
    end
    return id;
  endfunction

  // A freed entry is offered again FIRST_BEAT_CYCLE + REQUEST_OFFER_CYCLES cycles after its last beat at the
  // earliest, which the other entries must cover.
  function automatic int back_to_back_beats();
    int refill;
    refill = FIRST_BEAT_CYCLE + REQUEST_OFFER_CYCLES;
    return (refill + PENDING_ENTRIES - 2) / (PENDING_ENTRIES - 1);
  endfunction

  // a read with ro stays behind an older posted write, in our ingress and in our egress
  task automatic case_ordering_ro();
    int write;
    int read;
    int write_tag;
    int read_tag;
    int offers;
    if (PENDING_ENTRIES < 3) begin
      note($sformatf("ordering ro: at %0d entries a read never waits in an entry behind a write, case left out",
                     PENDING_ENTRIES));
      return;
    end

    // our ingress: neighbour 3 offers the read first
    nb_offer_mode[3] = MODE_DIRECT;
    ro_pct = 0;
    write = make_rx_exact(slice_of(3), 0, CLASS_P, SIZE_SMALL);
    ro_pct = 100;
    read = make_rx_read(slice_of(3), 0);
    ro_pct = 20;
    link.push_tlp(write);
    link.push_tlp(read);
    write_tag = -1;
    read_tag = -1;
    for (int n = 0; n < 3000 && read_tag < 0; n++) begin
      cycles(1);
      for (int t = 0; t < PENDING_ENTRIES; t++)
        if (ig_state[3][0][t] == ENTRY_PENDING) begin
          if (ig_cls[3][0][t] == CLASS_NP)
            read_tag = t;
          else
            write_tag = t;
        end
    end
    if (read_tag < 0 || write_tag < 0 || ig_state[3][0][write_tag] != ENTRY_PENDING) begin
      fail("ordering ro: our ingress never held the write and the read towards neighbour 3 together");
    end else begin
      nb_direct_vc[3] = 0;
      nb_direct_tag[3] = read_tag;
      nb_direct_go[3] = 1'b1;
      for (int n = 0; n < 100 && nb_direct_go[3]; n++)
        cycles(1);
      if (nb_direct_go[3])
        fail("ordering ro: neighbour 3 could not offer the read");
      cycles(COMPARE_CYCLE + 2);
      if (ig_state[3][0][read_tag] != ENTRY_PENDING)
        fail($sformatf("ordering ro: our ingress accepted the memory read %h with ro in tag %0d ahead of the posted write %h in tag %0d",
                       read, read_tag, write, write_tag));
    end
    nb_offer_mode[3] = MODE_OLDEST;
    wait_rx_delivered("ordering ro", 4000);

    // our egress: neighbour 0's write waits for a posted header credit, and its later read with it
    set_partner(0, 2000, 60, 200, 60, 2000);
    link.fc_restart(10);
    cycles(60);
    ro_pct = 0;
    write = make_tx_tlp(slice_of(0), 0, CLASS_P, SIZE_SMALL);
    ro_pct = 100;
    read = make_tx_read(0, 0);
    ro_pct = 20;
    offers = egress.offers_by[0][0];
    push_neighbour(0, write);
    push_neighbour(0, read);
    cycles(400);
    if (egress.offers_by[0][0] != offers || rec[read].state != ST_WAIT) begin
      string sent;
      sent = rec[read].state == ST_WAIT ? "" : " and sent it";
      fail($sformatf("ordering ro: our egress offered the memory read %h with ro %0d times%s while the older posted write %h waited for a header credit",
                     read, egress.offers_by[0][0] - offers, sent, write));
    end
    fc_limit[0][POOL_PH] += 60;
    wait_delivered(write, 1000);
    wait_delivered(read, 1000);
    generous_partner();
    link.fc_restart(10);
    cycles(60);
  endtask

  // A posted write in tag 1 is offered once its data credits come, and neighbour 0 lets that offer lapse. The
  // later TLP in tag 0 either waits in its entry before the offer (late 0) or reaches the egress in cycle 3
  // of it (late 1), so that it first competes in the compare cycle.
  task automatic lapse_pass_round(int cls, bit late);
    int filler;
    int write;
    int later;
    int write_tag;
    int later_tag;
    int passes;
    int vc;
    int tag;
    longint cycle;

    // three header credits keep every request off the direct path to an offer
    set_partner(3, 20, 3, 200, 3, 2000);
    link.fc_restart(10);
    cycles(60);

    // a completion holds tag 0 while the write takes tag 1
    ro_pct = 0;
    filler = make_tx_beats(0, 1, CLASS_CPL, 1);
    write = make_tx_need(0, 1, CLASS_P, SIZE_BIG, 32);
    push_neighbour(0, filler);
    push_neighbour(0, write);
    wait_delivered(filler, 600);

    // the read carries ro, which must not let it pass
    ro_pct = cls == CLASS_NP ? 100 : 0;
    later = cls == CLASS_NP ? make_tx_read(0, 1) : make_tx_beats(0, 1, cls, 1);
    ro_pct = 20;
    if (!late) begin
      push_neighbour(0, later);
      cycles(REQUEST_OFFER_CYCLES + 2);
    end

    nb_lapse_pct[0] = 100;
    fc_limit[1][POOL_PD] += 64;
    wait_offer_to(0, 300, "lapse pass", cycle, vc, tag);
    cycles(1);
    nb_lapse_pct[0] = 0;
    if (late)
      push_neighbour(0, later);
    if (cycle >= 0 && (vc != 1 || eg_id[0][vc][tag] != write))
      fail($sformatf("lapse pass: the first offer to neighbour 0 names vc %0d tag %0d, not the write %h", vc, tag, write));
    if (cycle >= 0 && !offer_lapsed.exists(cycle))
      fail("lapse pass: neighbour 0 did not let the offer of the write lapse");

    // no offer may name the later TLP until the write is accepted
    write_tag = -1;
    later_tag = -1;
    for (int t = 0; t < PENDING_ENTRIES; t++)
      if (eg_state[0][1][t] == ENTRY_PENDING && eg_id[0][1][t] == write)
        write_tag = t;
    passes = 0;
    for (int n = 0; n < 300 && write_tag >= 0 && eg_state[0][1][write_tag] == ENTRY_PENDING; n++) begin
      cycles(1);
      for (int t = 0; t < PENDING_ENTRIES; t++)
        if (eg_state[0][1][t] == ENTRY_PENDING && eg_id[0][1][t] == later)
          later_tag = t;
      if (xbar_gnt_out[0] && xbar_gnt_out[1] && later_tag >= 0 && int'(xbar_gnt_out[3:2]) == later_tag)
        passes++;
    end
    if (write_tag < 0 || later_tag < 0 || later_tag > write_tag)
      fail($sformatf("lapse pass: the write %h and the class %0d TLP %h were not requested in tags 1 and 0 (%0d and %0d), the case was not exercised",
                     write, cls, later, write_tag, later_tag));
    if (passes != 0)
      fail($sformatf("lapse pass: our egress offered the class %0d TLP %h (late %0d) in tag %0d while the older posted write %h in tag %0d was unsent after its offer lapsed",
                     cls, later, late, later_tag, write, write_tag));
    wait_delivered(write, 1000);
    wait_delivered(later, 1000);
    if (tx_position(later) >= 0 && tx_position(later) < tx_position(write))
      fail($sformatf("lapse pass: %h left ahead of the posted write %h", later, write));
  endtask

  // a posted write whose offer lapsed still holds back every later TLP that must not pass it
  task automatic case_lapse_pass();
    int later_classes [$];
    later_classes = '{CLASS_CPL, CLASS_P};
    if (PENDING_ENTRIES >= 3)
      later_classes.push_back(CLASS_NP);
    else
      note($sformatf("lapse pass: at %0d entries a read never waits in an entry behind a write, read left out",
                     PENDING_ENTRIES));
    for (int late = 0; late < 2; late++)
      foreach (later_classes[n])
        lapse_pass_round(later_classes[n], late[0]);
    generous_partner();
    link.fc_restart(10);
    cycles(60);
  endtask

  // cycle of a lapsed offer from which its entry can be offered again
  localparam int AGAIN_CYCLE = 6;

  // Two posted writes, the older in tag 1 and the younger in tag 0, are offered in consecutive cycles and both
  // lapse. Each is offered again in cycle 6 of its lapsed offer, the older one also while the younger lapses.
  task automatic lapse_again_round(int k, int vc);
    int filler;
    int older;
    int younger;
    int tag;
    int got;
    longint cycle;
    longint offers [$];
    int tags [$];

    // a completion holds tag 0 while the older write takes tag 1
    ro_pct = 0;
    filler = make_tx_beats(k, vc, CLASS_CPL, 1);
    older = make_tx_beats(k, vc, CLASS_P, 1);
    younger = make_tx_beats(k, vc, CLASS_P, 1);
    ro_pct = 20;
    push_neighbour(k, filler);
    wait_offer_to(k, 300, "lapse again", cycle, got, tag);
    link.tx_ready_cmd = 1'b0;
    push_neighbour(k, older);
    wait_delivered(filler, 600);
    push_neighbour(k, younger);
    cycles(20);
    if (!(eg_state[k][vc][1] == ENTRY_PENDING && eg_id[k][vc][1] == older &&
          eg_state[k][vc][0] == ENTRY_PENDING && eg_id[k][vc][0] == younger))
      fail($sformatf("lapse again: neighbour %0d vc %0d did not request the older write %h in tag 1 and the younger %h in tag 0, the case was not exercised",
                     k, vc, older, younger));

    nb_lapse_pct[k] = 100;
    link.tx_ready_cmd = 1'b1;
    for (int n = 0; n < 40 && offers.size() < 4; n++) begin
      cycles(1);
      if (offers.size() == 2)
        nb_lapse_pct[k] = 0;
      if (xbar_gnt_out[4 * k]) begin
        offers.push_back(core_cycle);
        tags.push_back(int'(xbar_gnt_out[4 * k + 2 +: 2]));
      end
    end
    nb_lapse_pct[k] = 0;

    if (offers.size() < 4) begin
      fail($sformatf("lapse again: only %0d offers to neighbour %0d in 40 cycles", offers.size(), k));
    end else if (tags[0] != 1 || tags[1] != 0 || offers[1] != offers[0] + 1 || !offer_lapsed.exists(offers[0]) ||
                 !offer_lapsed.exists(offers[1])) begin
      fail($sformatf("lapse again: neighbour %0d vc %0d was offered tags %0d and %0d in cycles %0d and %0d, not the lapsing pair 1 then 0 in consecutive cycles, the case was not exercised",
                     k, vc, tags[0], tags[1], offers[0], offers[1]));
    end else begin
      if (tags[2] != 1 || offers[2] != offers[0] + AGAIN_CYCLE)
        fail($sformatf("lapse again: the older write %h of neighbour %0d vc %0d, lapsed in cycle %0d, was offered again in cycle %0d (tag %0d), not in cycle %0d while the younger one lapsed",
                       older, k, vc, offers[0], offers[2], tags[2], offers[0] + AGAIN_CYCLE));
      if (tags[3] != 0 || offers[3] != offers[1] + AGAIN_CYCLE)
        fail($sformatf("lapse again: the younger write %h of neighbour %0d vc %0d, lapsed in cycle %0d, was offered again in cycle %0d (tag %0d), not in cycle %0d",
                       younger, k, vc, offers[1], offers[3], tags[3], offers[1] + AGAIN_CYCLE));
    end
    wait_delivered(older, 1000);
    wait_delivered(younger, 1000);
    if (tx_position(younger) >= 0 && tx_position(younger) < tx_position(older))
      fail($sformatf("lapse again: %h left ahead of the older posted write %h", younger, older));
  endtask

  // a lapsed entry is offered again in cycle 6, on every neighbour and VC
  task automatic case_lapse_again();
    for (int k = 0; k < 4; k++)
      for (int vc = 0; vc < 2; vc++)
        lapse_again_round(k, vc);
  endtask

  // a backlog towards one neighbour leaves on xbar_out_beat with no idle cycle
  task automatic case_refill_rate();
    int k;
    int n;
    int ids [$];
    int span;
    k = 1;
    n = back_to_back_beats();
    nb_offer_on[k] = 1'b0;
    ro_pct = 0;
    for (int i = 0; i < 15; i++) begin
      ids.push_back(make_rx_beats(slice_of(k), 0, CLASS_P, n, n));
      link.push_tlp(ids[i]);
    end
    ro_pct = 20;
    wait_link_idle(4000);
    cycles(200);

    nb_offer_mode[k] = MODE_OLDEST;
    nb_offer_wait_min[k] = REQUEST_OFFER_CYCLES;
    nb_offer_wait_max[k] = REQUEST_OFFER_CYCLES;
    ingress.refill_requests = 0;
    ingress.refill_late = 0;
    ingress.refill_worst = 0;
    ingress.refill_check = 1'b1;
    ingress.span_beats = 0;
    ingress.span_on = 1'b1;
    nb_offer_on[k] = 1'b1;
    foreach (ids[i])
      wait_delivered(ids[i], 4000);
    ingress.span_on = 1'b0;
    ingress.refill_check = 1'b0;
    nb_offer_wait_min[k] = 0;
    nb_offer_wait_max[k] = 0;

    span = int'(ingress.span_last - ingress.span_first) + 1;
    note($sformatf("refill rate: %0d beats in %0d cycles, %0d requests on a freed tag, the latest %0d cycles after its last beat",
                   ingress.span_beats, span, ingress.refill_requests, ingress.refill_worst));
    if (ingress.span_beats != 15 * n || span != ingress.span_beats || ingress.refill_late != 0)
      fail($sformatf("refill rate: xbar_out_beat carried %0d beats in %0d cycles from a backlog of 15 %0d-beat TLPs towards neighbour %0d; %0d of %0d requests on a freed tag came after the cycle after its last beat, the latest %0d cycles after it",
                     ingress.span_beats, span, n, k, ingress.refill_late, ingress.refill_requests, ingress.refill_worst));
    wait_rx_delivered("refill rate", 4000);
  endtask

  // one neighbour's stream leaves on tx with no idle cycle
  task automatic case_offer_rate();
    int k;
    int n;
    int ids [$];
    int span;
    k = 2;
    n = back_to_back_beats();
    fc_infinite = 12'hFFF;
    link.fc_restart(10);
    cycles(60);
    ro_pct = 0;
    for (int i = 0; i < 24; i++)
      ids.push_back(make_tx_beats(k, 0, CLASS_P, n));
    ro_pct = 20;

    egress.prompt_offers = 0;
    egress.prompt_late = 0;
    egress.prompt_worst = 0;
    egress.prompt_check = 1'b1;
    egress.span_beats = 0;
    egress.span_on = 1'b1;
    foreach (ids[i])
      push_neighbour(k, ids[i]);
    foreach (ids[i])
      wait_delivered(ids[i], 4000);
    egress.prompt_check = 1'b0;
    egress.span_on = 1'b0;

    span = int'(egress.span_last - egress.span_first) + 1;
    note($sformatf("offer rate: %0d beats in %0d cycles, offers up to %0d cycles late", egress.span_beats, span,
                   egress.prompt_worst));
    if (egress.prompt_late != 0 || egress.span_beats != 24 * n || span != egress.span_beats)
      fail($sformatf("offer rate: %0d of %0d offers to neighbour %0d came later than both %0d cycles after the request and the column's next free cycle, by up to %0d cycles; tx carried %0d beats in %0d cycles",
                     egress.prompt_late, egress.prompt_offers, k, REQUEST_OFFER_CYCLES, egress.prompt_worst,
                     egress.span_beats, span));
    fc_infinite = 12'h000;
    link.fc_restart(10);
    cycles(60);
  endtask

  // a preferred neighbour whose entry may go is offered before any other, also
  // in the cycle after its own offer and right after a lapse
  task automatic case_preferred_offers();
    // every offer here must find its credits, whatever the earlier cases left
    generous_partner();
    link.fc_restart(10);
    cycles(60);
    program_preference(14'h001, 14'h001);
    swap_tables(-1);
    for (int round = 0; round < 2; round++) begin
      int ids [$];
      longint offers [$];
      string what;
      what = round == 0 ? "after an offer" : "after a lapse";

      // two ordered writes from neighbour 0 and a backlog from neighbour 1, all requested before tx_ready rises
      link.tx_ready_cmd = 1'b0;
      cycles(10);
      nb_lapse_pct[0] = 100 * round;
      ro_pct = 0;
      for (int i = 0; i < 2; i++) begin
        ids.push_back(make_tx_beats(0, 0, CLASS_P, 1));
        push_neighbour(0, ids[$]);
      end
      for (int i = 0; i < 12; i++) begin
        ids.push_back(make_tx_beats(1, 0, CLASS_P, 1));
        push_neighbour(1, ids[$]);
      end
      ro_pct = 20;
      cycles(40);
      link.tx_ready_cmd = 1'b1;
      for (int n = 0; n < 60; n++) begin
        cycles(1);
        if (xbar_gnt_out[0])
          offers.push_back(core_cycle);
      end
      nb_lapse_pct[0] = 0;

      // every offer lapses in round 1 and is made again 6 cycles after the last
      if (offers.size() < 2 + 2 * round) begin
        fail($sformatf("preferred offers %s: neighbour 0 was offered %0d times in 60 cycles", what, offers.size()));
      end else begin
        if (offers[1] != offers[0] + 1)
          fail($sformatf("preferred offers %s: neighbour 0's second write was offered %0d cycles after its first, not in the next cycle",
                         what, offers[1] - offers[0]));
        if (round == 1 && (offers[2] != offers[0] + 6 || offers[3] != offers[1] + 6))
          fail($sformatf("preferred offers %s: offers lapsing in cycles %0d and %0d were made again in %0d and %0d, not 6 cycles later",
                         what, offers[0], offers[1], offers[2], offers[3]));
      end
      foreach (ids[i])
        wait_delivered(ids[i], 2000);
    end
    preferred_read_lapses();
    program_preference(14'h000, 14'h000);
    swap_tables(-1);
  endtask

  // A read from neighbour 0 lapses again and again while reads of the others on
  // the same VC are offered around it. The partner gives 130 NPD credits, which
  // reads never use, so the 12-credit margin of a same-pool offer passes only
  // through bit 7 of the count.
  task automatic preferred_read_lapses();
    int ids [$];
    longint offers [$];
    int late;
    set_partner(100, 1800, 100, 130, 100, 1800);
    link.fc_restart(10);
    cycles(60);
    link.tx_ready_cmd = 1'b0;
    cycles(10);
    nb_lapse_pct[0] = 100;
    ids.push_back(make_tx_need(0, 0, CLASS_NP, SIZE_SMALL, 0));
    push_neighbour(0, ids[0]);
    for (int i = 0; i < 18; i++) begin
      ids.push_back(make_tx_need(1 + i % 3, 0, CLASS_NP, SIZE_SMALL, 0));
      push_neighbour(1 + i % 3, ids[$]);
    end
    cycles(40);
    link.tx_ready_cmd = 1'b1;
    for (int n = 0; n < 60; n++) begin
      cycles(1);
      if (xbar_gnt_out[0])
        offers.push_back(core_cycle);
    end
    nb_lapse_pct[0] = 0;

    late = 0;
    for (int i = 1; i < offers.size(); i++)
      if (offers[i] != offers[i - 1] + 6)
        late++;
    if (offers.size() < 8 || late != 0)
      fail($sformatf("preferred offers after a lapse of a read: %0d offers to neighbour 0 in 60 cycles, %0d of them not 6 cycles after the lapsed one before",
                     offers.size(), late));
    foreach (ids[i])
      wait_delivered(ids[i], 2000);
    generous_partner();
    link.fc_restart(10);
    cycles(60);
  endtask

  // cycles from the arrival of a read to its request
  localparam int READ_REQUEST_LIMIT = 2000;

  // a read towards a neighbour that takes every write at once is still requested
  task automatic case_read_starvation();
    int k;
    int read;
    int writes [$];
    int behind;
    int passed;
    longint start;
    longint asked;
    k = 1;
    link.gen_on = 1'b0;
    wait_rx_delivered("before read starvation", 10000);
    nb_offer_mode[k] = MODE_OLDEST;
    nb_offer_wait_min[k] = 1;
    nb_offer_wait_max[k] = 3;
    read = -1;
    behind = 0;
    asked = -1;
    start = core_cycle;
    while (asked < 0 && !(read >= 0 && rec[read].done_cycle != 0 &&
                          core_cycle > rec[read].done_cycle + READ_REQUEST_LIMIT)) begin
      if (link.queue.size() < 3) begin
        if (read < 0 && core_cycle >= start + 1000) begin
          read = make_rx_read(slice_of(k), 0);
          link.push_tlp(read);
          behind = writes.size();
        end else begin
          writes.push_back(make_rx_beats(slice_of(k), 0, CLASS_P, 1, 4));
          link.push_tlp(writes[$]);
        end
      end
      cycles(1);
      if (read >= 0 && rec[read].done_cycle != 0)
        for (int t = 0; t < PENDING_ENTRIES; t++)
          if (ig_state[k][0][t] != ENTRY_EMPTY && ig_cls[k][0][t] == CLASS_NP &&
              ig_req_cycle[k][0][t] >= rec[read].done_cycle)
            asked = ig_req_cycle[k][0][t];
    end
    passed = 0;
    for (int n = behind; n < writes.size(); n++)
      if (rec[writes[n]].state == ST_DONE)
        passed++;
    if (asked < 0)
      fail($sformatf("read starvation: memory read %h towards neighbour %0d vc 0 not requested within %0d cycles of its arrival, while %0d later writes to the same neighbour and VC were sent",
                     read, k, READ_REQUEST_LIMIT, passed));
    else
      note($sformatf("read starvation: read requested %0d cycles after its arrival, %0d later writes sent before it",
                     asked - rec[read].done_cycle, passed));
    nb_offer_wait_min[k] = 0;
    nb_offer_wait_max[k] = 0;
    wait_rx_delivered("read starvation", 10000);
  endtask

  // Every TLP queued towards a neighbour when it leaves is discarded, however
  // short its absence, its receive credits come back, and the neighbour's new
  // TLPs go out once it is back. Each round takes another neighbour and fills
  // the posted, non-posted and completion queues of both VCs behind its entries.
  task automatic case_absent_discard();
    int absences [4] = '{16, 150, 16, 150};
    link.gen_on = 1'b0;
    wait_rx_delivered("before absent discard", 10000);
    foreach (absences[k]) begin
      int queued [$];
      int fresh [$];
      int reads [2];
      int sent;

      // seven TLPs per VC wait towards k, four in its entries and stages
      nb_offer_on[k] = 1'b0;
      for (int v = 0; v < 2; v++) begin
        for (int n = 0; n < 5; n++)
          queued.push_back(make_rx_beats(slice_of(k), v, CLASS_P, 1, 4));
        reads[v] = make_rx_read(slice_of(k), v);
        queued.push_back(reads[v]);
        queued.push_back(make_rx_exact(slice_of(k), v, CLASS_CPL, SIZE_SMALL));
      end
      foreach (queued[n])
        link.push_tlp(queued[n]);
      wait_link_idle(4000);
      cycles(100);

      // writes to the others go on while k is away
      link.gen_dest_mask = 5'b11111 & ~5'(1 << slice_of(k));
      link.gen_weight = '{'{60, 0, 0}, '{20, 0, 0}};
      link.gen_size = SIZE_SMALL;
      link.gen_gap_pct = 0;
      link.gen_on = 1'b1;
      cycles(50);
      nb_ready_cmd[k] = 1'b0;
      cycles(absences[k]);
      nb_ready_cmd[k] = 1'b1;
      nb_offer_on[k] = 1'b1;
      cycles(300);
      link.gen_on = 1'b0;
      link.gen_dest_mask = 5'b11111;
      link.gen_size = SIZE_MIX;
      wait_rx_delivered($sformatf("absent discard towards neighbour %0d", k), 10000);
      sent = 0;
      foreach (queued[n])
        if (rec[queued[n]].state == ST_DONE)
          sent++;
      if (sent != 0)
        fail($sformatf("absent discard: %0d of the %0d TLPs queued towards neighbour %0d were sent after its absence of %0d cycles (reads %h %h)",
                       sent, queued.size(), k, absences[k], reads[0], reads[1]));

      // new TLPs of every class towards k
      for (int v = 0; v < 2; v++) begin
        fresh.push_back(make_rx_beats(slice_of(k), v, CLASS_P, 1, 4));
        fresh.push_back(make_rx_read(slice_of(k), v));
        fresh.push_back(make_rx_exact(slice_of(k), v, CLASS_CPL, SIZE_SMALL));
      end
      foreach (fresh[n])
        link.push_tlp(fresh[n]);
      foreach (fresh[n])
        wait_delivered(fresh[n], 2000);
    end
  endtask

  // Stage 0 of neighbour 0 and stage 0 of neighbour 3, both on VC 1, read their
  // first beats from bank 1 in turn with the other stages. Backlogs towards the
  // two neighbours fill their entries and stages and are let go one neighbour
  // ahead of the other by 0 to 7 cycles, either way round. The entry and stage
  // TLPs of each neighbour take one or two beats, giving 16 length patterns.
  // Offers are accepted one per cycle, so the two stages only wait together when
  // a stream read or the cycle a bank sits out holds the first one back. Some
  // round of the sweep does that on every bench seed tried. The eight TLPs of a
  // round take all posted header credits of VC 1.
  task automatic case_read_ahead_pair();
    int pair [2] = '{0, 3};
    link.gen_on = 1'b0;
    wait_rx_delivered("before read-ahead pair", 10000);
    for (int round = 0; round < 256; round++) begin
      int lengths = round / 16;
      int first = (round / 8) % 2;
      int lead = round % 8;
      int ids [$];
      foreach (pair[k])
        nb_offer_on[pair[k]] = 1'b0;
      for (int i = 0; i < 2 * PENDING_ENTRIES; i++)
        foreach (pair[k]) begin
          int beats = 1 + ((lengths >> (k + (i < PENDING_ENTRIES ? 0 : 2))) & 1);
          ids.push_back(make_rx_beats(slice_of(pair[k]), 1, CLASS_P, beats, beats));
          link.push_tlp(ids[$]);
        end
      wait_link_idle(4000);
      cycles(40);

      nb_offer_on[pair[first]] = 1'b1;
      cycles(lead);
      nb_offer_on[pair[1 - first]] = 1'b1;
      foreach (ids[i])
        wait_delivered(ids[i], 300);
      if (count_waiting(RX_ORIGIN) != 0) begin
        fail($sformatf("read-ahead pair: round %0d (lengths %0d, neighbour %0d ahead by %0d cycles) left TLPs undelivered",
                       round, lengths, pair[first], lead));
        return;
      end
    end

    // bursts to both neighbours, with VC 0 of neighbour 0 among them
    link.gen_dest_mask = 5'(1 << slice_of(0)) | 5'(1 << slice_of(3));
    link.gen_weight = '{'{20, 0, 0}, '{40, 0, 0}};
    link.gen_size = SIZE_MIX;
    link.gen_gap_pct = 0;
    for (int burst = 0; burst < 4; burst++) begin
      link.gen_on = 1'b1;
      cycles(2500);
      link.gen_on = 1'b0;
      wait_rx_delivered($sformatf("read-ahead pair burst %0d", burst), 4000);
    end
    link.gen_dest_mask = 5'b11111;
  endtask

  // each of the cases above alone
  task automatic test_single_case(string name);
    generous_partner();
    fc_ret_delay = 4;
    power_on(2, 0, 8'hF0);
    ingress.strict_reuse = 1'b1;
    case (name)
      "ordering_ro": case_ordering_ro();
      "lapse_pass": case_lapse_pass();
      "lapse_again": case_lapse_again();
      "refill_rate": case_refill_rate();
      "offer_rate": case_offer_rate();
      "preferred_offers": case_preferred_offers();
      "read_starvation": case_read_starvation();
      "read_ahead_pair": case_read_ahead_pair();
      default: case_absent_discard();
    endcase
    finish_test();
  endtask

  task automatic test_model_cases();
    generous_partner();
    fc_ret_delay = 4;
    power_on(2, 0, 8'hF0);
    ingress.strict_reuse = 1'b1;
    case_tag_reuse();
    case_lapse_order();
    case_lapse_pass();
    case_lapse_again();
    case_followed_lapse();
    case_ready_low();
    case_offer_credit();
    case_data_credit();
    case_entry_ro();
    case_refill_rate();
    case_offer_rate();
    case_ordering_ro();
    case_preferred_offers();
    case_read_ahead_pair();
    finish_test();
  endtask

  function automatic bit single_case(string name);
    return name == "ordering_ro" || name == "lapse_pass" || name == "lapse_again" || name == "refill_rate" ||
           name == "offer_rate" || name == "preferred_offers" || name == "read_starvation" || name == "absent_discard" ||
           name == "read_ahead_pair";
  endfunction

  // one process per test keeps each one small for the compiler
  function automatic bit chosen(string name);
    string given;
    if (!$value$plusargs("test=%s", given))
      given = "workload";
    return given == name;
  endfunction

  initial begin
    string given;
    if ($value$plusargs("test=%s", given))
      test_name = given;
    #0.1;
    if (!(test_name == "workload" || test_name == "reset_core" || test_name == "reset_link" || test_name == "reset_cfg" || test_name == "credit_race" || test_name == "min_credits" || test_name == "out_of_order" || test_name == "tx_ready" || test_name == "lapse_order" || test_name == "neighbour_reset" || test_name == "ecc" || test_name == "model_cases" || single_case(test_name))) begin
      $display("ERROR: unknown test %s", test_name);
      $display("BENCH FAIL");
      $finish;
    end
  end

  initial
    if (chosen("workload")) begin
      #0.1;
      test_workload();
    end

  initial
    if (chosen("reset_core")) begin
      #0.1;
      test_reset_core();
    end

  initial
    if (chosen("reset_link")) begin
      #0.1;
      test_reset_link();
    end

  initial
    if (chosen("reset_cfg")) begin
      #0.1;
      test_reset_cfg();
    end

  initial
    if (chosen("credit_race")) begin
      #0.1;
      test_credit_race();
    end

  initial
    if (chosen("min_credits")) begin
      #0.1;
      test_min_credits();
    end

  initial
    if (chosen("out_of_order")) begin
      #0.1;
      test_out_of_order();
    end

  initial
    if (chosen("tx_ready")) begin
      #0.1;
      test_tx_ready();
    end

  initial
    if (chosen("lapse_order")) begin
      #0.1;
      test_lapse_order();
    end

  initial
    if (chosen("neighbour_reset")) begin
      #0.1;
      test_neighbour_reset();
    end

  initial
    if (chosen("ecc")) begin
      #0.1;
      test_ecc();
    end

  initial
    if (chosen("model_cases")) begin
      #0.1;
      test_model_cases();
    end

  initial begin
    string given;
    if ($value$plusargs("test=%s", given) && single_case(given)) begin
      #0.1;
      test_single_case(given);
    end
  end

endmodule
