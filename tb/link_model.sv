`timescale 1ns/1ps

module link_model (
  input  logic         link_clk,
  input  logic         core_clk,
  input  logic         link_rst_n,
  output logic         rx_valid,
  output logic         rx_sop,
  output logic         rx_eop,
  output logic [511:0] rx_data,
  output logic         rx_fc_valid,
  output logic [143:0] rx_fc_limit,
  output logic [11:0]  rx_fc_infinite,
  input  logic [143:0] rx_fc_freed,
  output logic         tx_ready
);
  import delphos_vca_ref_pkg::*;
  import scoreboard_pkg::*;
  import tlp_gen_pkg::*;

  typedef struct packed {
    int id;
    int beats;
    int eop;
  } send_t;

  send_t queue [$];

  // generator
  bit         gen_on = 1'b0;
  int         gen_gap_pct = 0;
  int         gen_size = SIZE_MIX;
  logic [4:0] gen_dest_mask = 5'b11111;
  int         gen_weight [2][3] = '{'{40, 12, 12}, '{16, 6, 6}};
  int         gen_count = 0;

  // draw each TLP by weight alone and hold it until its receive credits are free, as a link layer that sends
  // in order; otherwise only classes with credits left are drawn
  bit         gen_in_order = 1'b0;

  // receive credits
  int rcv [2][6];
  int freed [2][6];
  int freed_raw [2][6];
  int wild [2];
  int skip_freed = 8;

  // link partner
  int fc_init [2][6];
  bit ret_hold = 1'b0;

  bit    busy = 1'b0;
  int    last_done_id = -1;
  real   last_done_at = 0.0;
  real   reset_fell_at = 0.0;
  send_t cur = '0;
  int    cur_beat = 0;
  int    beats_sent = 0;
  int    tlps_sent = 0;

  bit tx_ready_cmd = 1'b1;
  int tx_ready_toggle_pct = 0;

  // tests act on a beat just driven, and move link_rst_n, from this event rather than after a short delay,
  // because in Verilator a wait on core_clk that starts after a delay ending on a core_clk edge hides that
  // edge from every process waiting on core_clk
  event rx_updated;

  initial begin
    for (int v = 0; v < 2; v++) begin
      wild[v] = 0;
      for (int p = 0; p < 6; p++) begin
        rcv[v][p] = 0;
        freed[v][p] = 0;
        freed_raw[v][p] = 0;
        fc_init[v][p] = is_header_pool(p) ? 64 : 1024;
      end
    end
    rx_valid = 1'b0;
    rx_sop = 1'b0;
    rx_eop = 1'b0;
    rx_data = '0;
    rx_fc_valid = 1'b0;
    rx_fc_limit = '0;
    rx_fc_infinite = '0;
    tx_ready = 1'b0;
  end

  function automatic int outstanding(int vc, int pool);
    return rcv[vc][pool] - freed[vc][pool] + (is_header_pool(pool) ? wild[vc] : 0);
  endfunction

  function automatic bit room_for(int vc, int cls, int dcredits);
    if (cls < 0)
      return outstanding(vc, POOL_PH) < init_rx_credit(vc, POOL_PH) &&
             outstanding(vc, POOL_NPH) < init_rx_credit(vc, POOL_NPH) &&
             outstanding(vc, POOL_CPLH) < init_rx_credit(vc, POOL_CPLH);
    return outstanding(vc, header_pool(cls)) + 1 <= init_rx_credit(vc, header_pool(cls)) &&
           outstanding(vc, data_pool(cls)) + dcredits <= init_rx_credit(vc, data_pool(cls));
  endfunction

  function automatic void count_credits(int id, int sign);
    int vc;
    int cls;
    vc = rec[id].vc;
    cls = rec[id].cls;
    if (cls < 0) begin
      wild[vc] += sign;
      return;
    end
    rcv[vc][2 * cls] += sign;
    rcv[vc][2 * cls + 1] += sign * rec[id].credits;
  endfunction

  function automatic void push_tlp(int id);
    send_t item;
    item.id = id;
    item.beats = rec[id].beats;
    item.eop = 1;
    queue.push_back(item);
  endfunction

  function automatic void push_special(int id, int beats, int eop);
    send_t item;
    item.id = id;
    item.beats = beats;
    item.eop = eop;
    queue.push_back(item);
  endfunction

  function automatic void generate_one();
    int vcs[$];
    int classes[$];
    int weights[$];
    int total;
    int pick;
    int dests[$];
    int id;
    total = 0;
    for (int v = 0; v < 2; v++)
      for (int c = 0; c < 3; c++)
        if (gen_weight[v][c] > 0 && (gen_in_order || room_for(v, c, c == CLASS_NP ? 1 : 32))) begin
          vcs.push_back(v);
          classes.push_back(c);
          weights.push_back(gen_weight[v][c]);
          total += gen_weight[v][c];
        end
    for (int s = 0; s < 5; s++)
      if (gen_dest_mask[s] && s != own_slice)
        dests.push_back(s);
    if (total == 0 || dests.size() == 0)
      return;
    pick = $urandom_range(0, total - 1);
    foreach (weights[n]) begin
      if (pick < weights[n]) begin
        id = make_rx_tlp(dests[$urandom_range(0, dests.size() - 1)], vcs[n], classes[n], gen_size);
        if (id >= 0) begin
          push_tlp(id);
          gen_count++;
        end
        return;
      end
      pick -= weights[n];
    end
  endfunction

  always @(negedge link_rst_n)
    reset_fell_at = $realtime;

  // receive beats
  always @(negedge link_clk) begin
    if (!link_rst_n) begin
      if (busy) begin
        set_gone(cur.id);
        count_credits(cur.id, -1);
        busy = 1'b0;
      end
      // a last beat driven just before the reset fell was never taken
      if (last_done_id >= 0 && reset_fell_at < last_done_at + 0.5) begin
        set_gone(last_done_id);
        count_credits(last_done_id, -1);
      end
      last_done_id = -1;
      rx_valid <= 1'b0;
      rx_sop <= 1'b0;
      rx_eop <= 1'b0;
      rx_data <= '0;
    end else begin
      if (!busy && queue.size() == 0 && gen_on && $urandom_range(0, 99) >= gen_gap_pct)
        generate_one();
      if (!busy && queue.size() > 0 && armed) begin
        int cls;
        cls = rec[queue[0].id].cls;
        if (room_for(rec[queue[0].id].vc, cls, cls < 0 ? 0 : rec[queue[0].id].credits)) begin
          cur = queue.pop_front();
          cur_beat = 0;
          busy = 1'b1;
          count_credits(cur.id, 1);
        end
      end
      if (busy) begin
        rx_valid <= 1'b1;
        rx_sop <= cur_beat == 0;
        rx_eop <= cur_beat == cur.beats - 1 && cur.eop != 0;
        rx_data <= beat_of(cur.id, cur_beat);
        cur_beat++;
        beats_sent++;
        last_done_id = -1;
        if (cur_beat == cur.beats) begin
          busy = 1'b0;
          last_done_id = cur.id;
          last_done_at = $realtime;
          tlps_sent++;
          rec[cur.id].done_cycle = core_cycle;
          settle_rx_tlp(cur.id);
        end
      end else begin
        last_done_id = -1;
        rx_valid <= 1'b0;
        rx_sop <= 1'b0;
        rx_eop <= 1'b0;
        rx_data <= '0;
      end
    end
    -> rx_updated;
  end

  // freed receive credits
  always @(posedge link_clk) begin
    if (!armed || !link_rst_n) begin
      skip_freed = 8;
    end else if (skip_freed > 0) begin
      skip_freed--;
    end else begin
      for (int v = 0; v < 2; v++)
        for (int p = 0; p < 6; p++) begin
          int raw;
          int range;
          int delta;
          range = 1 << pool_width(p);
          raw = int'(rx_fc_freed[12 * (6 * v + p) +: 12]);
          if (raw >= range)
            fail($sformatf("rx_fc_freed pool %0d vc %0d has value %0d beyond its width", p, v, raw));
          delta = (raw - freed_raw[v][p]) & (range - 1);
          if (delta >= range / 2) begin
            fail($sformatf("rx_fc_freed pool %0d vc %0d went back from %0d to %0d", p, v, freed_raw[v][p], raw));
            delta = 0;
          end
          freed_raw[v][p] = raw & (range - 1);
          freed[v][p] += delta;
          if (freed[v][p] > rcv[v][p]) begin
            if (is_header_pool(p) && wild[v] > 0) begin
              wild[v]--;
              rcv[v][p]++;
            end else begin
              fail($sformatf("receive credits freed beyond those received: pool %0d vc %0d freed %0d received %0d",
                             p, v, freed[v][p], rcv[v][p]));
              rcv[v][p] = freed[v][p];
            end
          end
        end
    end
  end

  // the freed counts restart from zero after a joint reset
  function automatic void clear_receive_counts();
    for (int v = 0; v < 2; v++) begin
      wild[v] = 0;
      for (int p = 0; p < 6; p++) begin
        rcv[v][p] = 0;
        freed[v][p] = 0;
        freed_raw[v][p] = 0;
      end
    end
  endfunction

  function automatic bit all_freed();
    for (int v = 0; v < 2; v++) begin
      if (wild[v] != 0)
        return 1'b0;
      for (int p = 0; p < 6; p++)
        if (freed[v][p] != rcv[v][p])
          return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void report_credits(string where);
    for (int v = 0; v < 2; v++)
      for (int p = 0; p < 6; p++)
        if (freed[v][p] != rcv[v][p])
          fail($sformatf("%s: receive credits of pool %0d vc %0d not all back: received %0d freed %0d",
                         where, p, v, rcv[v][p], freed[v][p]));
  endfunction

  // link partner credits
  always @(negedge link_clk) begin
    while (!ret_hold && fc_returns.size() > 0 && fc_returns[0].due <= link_cycle) begin
      credit_return_t r;
      r = fc_returns.pop_front();
      fc_limit[r.vc][r.pool] += r.amount;
    end
    for (int v = 0; v < 2; v++)
      for (int p = 0; p < 6; p++)
        rx_fc_limit[12 * (6 * v + p) +: 12] <= 12'(fc_limit[v][p] & ((1 << pool_width(p)) - 1));
    rx_fc_valid <= fc_valid;
    rx_fc_infinite <= fc_infinite;
  end

  function automatic void fc_load_init();
    for (int v = 0; v < 2; v++)
      for (int p = 0; p < 6; p++) begin
        fc_limit[v][p] = fc_init[v][p];
        fc_consumed[v][p] = 0;
      end
    fc_returns.delete();
  endfunction

  // flow control brought up again, as after InitFC
  task automatic fc_restart(int gap);
    int waited;
    fc_valid = 1'b0;
    fc_stopping = 1'b1;
    fc_stop_cycle = core_cycle;
    waited = 0;
    while (any_reserved(core_cycle) && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 4000)
      fail("reserved link partner credits never drained for flow-control restart");
    repeat (gap) @(posedge link_clk);
    while (!link_rst_n)
      @(posedge link_clk);
    repeat (gap) @(posedge link_clk);
    fc_load_init();
    fc_valid = 1'b1;
    fc_stopping = 1'b0;
  endtask

  always @(negedge core_clk) begin
    if (tx_ready_toggle_pct > 0 && $urandom_range(0, 99) < tx_ready_toggle_pct)
      tx_ready_cmd = !tx_ready_cmd;
    tx_ready <= tx_ready_cmd;
  end

endmodule
