module egress_arbiter #(
  parameter int PENDING_ENTRIES = 3
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              joint_rst,
  input  logic              link_clk,
  input  logic              link_rst,
  input  logic              link_joint_rst,
  input  logic [2:0]        own_slice,

  input  logic              rx_fc_valid,
  input  logic [7:0]        rx_fc_limit_ph0,
  input  logic [11:0]       rx_fc_limit_pd0,
  input  logic [7:0]        rx_fc_limit_nph0,
  input  logic [11:0]       rx_fc_limit_npd0,
  input  logic [7:0]        rx_fc_limit_cplh0,
  input  logic [11:0]       rx_fc_limit_cpld0,
  input  logic [7:0]        rx_fc_limit_ph1,
  input  logic [11:0]       rx_fc_limit_pd1,
  input  logic [7:0]        rx_fc_limit_nph1,
  input  logic [11:0]       rx_fc_limit_npd1,
  input  logic [7:0]        rx_fc_limit_cplh1,
  input  logic [11:0]       rx_fc_limit_cpld1,
  input  logic [11:0]       rx_fc_infinite,

  input  logic              tx_ready,
  input  logic              tx_end_error,
  output logic [3:0]        xbar_gnt_out0,
  output logic [3:0]        xbar_gnt_out1,
  output logic [3:0]        xbar_gnt_out2,
  output logic [3:0]        xbar_gnt_out3,

  input  logic [3:0][19:0]  request,
  input  logic [3:0]        ready,
  input  logic [3:0]        beat_valid,
  input  logic [3:0]        beat_sop,
  input  logic [3:0]        beat_eop,
  input  logic [3:0]        beat_error,
  input  logic [3:0]        beat_vc,
  input  logic [3:0][2:0]   beat_source,
  input  logic [3:0][1:0]   beat_tag,
  input  logic [7:0]        phase_prefer,

  output logic [3:0]        column_select,
  output logic              column_valid,
  output logic              column_sop,
  output logic              column_eop,
  output logic              column_err,
  output logic              column_cut,
  output logic              column_vc,

  input  logic              core_reg_req,
  input  logic              core_reg_write,
  input  logic [9:0]        core_reg_addr,
  output logic [31:0]       reg_rdata,
  output logic              reg_ok
);

  // link side limits and their crossing
  logic [5:0]       header_step;
  logic [5:0]       data_step4;
  logic [5:0]       data_step1;
  logic [11:0]      infinite_hold;
  logic             infinite_hold_valid;
  logic             link_request;
  logic             link_acknowledge;
  logic             core_request;
  logic             core_acknowledge;
  logic [11:0]      infinite;
  logic             infinite_valid;
  logic [5:0][7:0]  header_count;
  logic [5:0][9:0]  data_count4;
  logic [5:0][11:0] data_count1;

  credit_limits limits (
    .clk               (link_clk),
    .rst               (link_rst),
    .rx_fc_valid       (rx_fc_valid),
    .rx_fc_limit_ph0   (rx_fc_limit_ph0),
    .rx_fc_limit_pd0   (rx_fc_limit_pd0),
    .rx_fc_limit_nph0  (rx_fc_limit_nph0),
    .rx_fc_limit_npd0  (rx_fc_limit_npd0),
    .rx_fc_limit_cplh0 (rx_fc_limit_cplh0),
    .rx_fc_limit_cpld0 (rx_fc_limit_cpld0),
    .rx_fc_limit_ph1   (rx_fc_limit_ph1),
    .rx_fc_limit_pd1   (rx_fc_limit_pd1),
    .rx_fc_limit_nph1  (rx_fc_limit_nph1),
    .rx_fc_limit_npd1  (rx_fc_limit_npd1),
    .rx_fc_limit_cplh1 (rx_fc_limit_cplh1),
    .rx_fc_limit_cpld1 (rx_fc_limit_cpld1),
    .rx_fc_infinite    (rx_fc_infinite),
    .fc_acknowledge    (link_acknowledge),
    .fc_request        (link_request),
    .header_step       (header_step),
    .data_step4        (data_step4),
    .data_step1        (data_step1),
    .infinite_hold     (infinite_hold),
    .infinite_valid    (infinite_hold_valid)
  );

  for (genvar p = 0; p < 6; p++) begin : pool_cross
    gray_step_cross #(.WIDTH(8)) header_cross (
      .src_clk (link_clk),
      .src_rst (link_joint_rst),
      .step    (header_step[p]),
      .dst_clk (clk),
      .dst_rst (joint_rst),
      .count   (header_count[p])
    );

    gray_step_cross #(.WIDTH(10)) data4_cross (
      .src_clk (link_clk),
      .src_rst (link_joint_rst),
      .step    (data_step4[p]),
      .dst_clk (clk),
      .dst_rst (joint_rst),
      .count   (data_count4[p])
    );

    gray_step_cross #(.WIDTH(12)) data1_cross (
      .src_clk (link_clk),
      .src_rst (link_joint_rst),
      .step    (data_step1[p]),
      .dst_clk (clk),
      .dst_rst (joint_rst),
      .count   (data_count1[p])
    );
  end

  sync_2ff #(.WIDTH(1)) request_sync (
    .clk (clk),
    .rst (rst),
    .d   (link_request),
    .q   (core_request)
  );

  sync_2ff #(.WIDTH(1)) acknowledge_sync (
    .clk (link_clk),
    .rst (link_rst),
    .d   (core_acknowledge),
    .q   (link_acknowledge)
  );

  sync_2ff #(.WIDTH(13)) infinite_sync (
    .clk (clk),
    .rst (rst),
    .d   ({infinite_hold_valid, infinite_hold}),
    .q   ({infinite_valid, infinite})
  );

  // credit pools
  logic [5:0][7:0]  avail_header;
  logic [5:0][11:0] avail_data;
  logic [5:0]       infinite_header;
  logic [5:0]       infinite_data;
  logic [5:0]       plenty;
  logic             offer_enable;
  logic             lapse;
  logic             cut;
  logic             stream_vc;
  logic [1:0]       stream_class;
  logic [5:0]       stream_need;
  logic             consume_valid;
  logic             consume_vc;
  logic [1:0]       consume_class;
  logic [5:0]       consume_need;
  logic             consume_refund;

  // offer pipeline, stage 0 is the cycle of the offer
  logic [4:0]       stage_valid;
  logic [4:0][1:0]  stage_neighbour;
  logic [4:0]       stage_vc;
  logic [4:0][1:0]  stage_tag;
  logic [4:0][1:0]  stage_class;
  logic [4:0][5:0]  stage_need;
  logic [4:0][3:0]  stage_beats;
  logic [3:0]       offer_spacing;

  credit_pool pools (
    .clk             (clk),
    .rst             (rst),
    .joint_rst       (joint_rst),
    .header_count    (header_count),
    .data_count4     (data_count4),
    .data_count1     (data_count1),
    .infinite        (infinite),
    .infinite_valid  (infinite_valid),
    .fc_request      (core_request),
    .fc_acknowledge  (core_acknowledge),
    .offer_enable    (offer_enable),
    .reserve_valid   (stage_valid[0]),
    .reserve_vc      (stage_vc[0]),
    .reserve_class   (stage_class[0]),
    .reserve_need    (stage_need[0]),
    .lapse_valid     (lapse),
    .lapse_vc        (stage_vc[4]),
    .lapse_class     (stage_class[4]),
    .lapse_need      (stage_need[4]),
    .cut_valid       (cut),
    .cut_vc          (stream_vc),
    .cut_class       (stream_class),
    .cut_need        (stream_need),
    .consume_valid   (consume_valid),
    .consume_vc      (consume_vc),
    .consume_class   (consume_class),
    .consume_need    (consume_need),
    .consume_refund  (consume_refund),
    .avail_header    (avail_header),
    .avail_data      (avail_data),
    .infinite_header (infinite_header),
    .infinite_data   (infinite_data),
    .plenty          (plenty),
    .core_reg_req    (core_reg_req),
    .core_reg_write  (core_reg_write),
    .core_reg_addr   (core_reg_addr),
    .reg_rdata       (reg_rdata),
    .reg_ok          (reg_ok)
  );

  // slice numbers of the neighbours, registered here because own_slice
  // comes from the far side of the die and only changes with CORE_CTRL
  logic [3:0][2:0] neighbour_slice;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      neighbour_slice[k] <= (3'(k) < own_slice) ? 3'(k) : 3'(k + 1);
    end
  end

  // outcome of the offer in cycle 4
  // The offered neighbour is decoded a cycle early and all four inputs are
  // checked at once, so that the select is the last gate before the lapse
  // fans out to the credit pools and the next offer.
  logic [1:0] outcome_neighbour;
  logic [3:0] outcome_select;
  logic [3:0] beat_match;
  logic       match;
  logic       accept;

  assign outcome_neighbour = stage_neighbour[4];

  always_ff @(posedge clk) begin
    outcome_select <= 4'd1 << stage_neighbour[3];
  end

  for (genvar k = 0; k < 4; k++) begin : input_check
    assign beat_match[k] = ready[k]
                        && beat_valid[k]
                        && beat_sop[k]
                        && (beat_source[k] == neighbour_slice[k])
                        && (beat_vc[k] == stage_vc[4])
                        && (beat_tag[k] == stage_tag[4]);
  end

  assign match = (outcome_select & beat_match) != 4'd0;
  assign accept = stage_valid[4] && match;
  assign lapse = stage_valid[4] && !match;

  // mirror entries, one queue per neighbour and vc
  logic [3:0][1:0]       candidate;
  logic [3:0][1:0][1:0]  candidate_tag;
  logic [3:0][1:0][1:0]  candidate_class;
  logic [3:0][1:0][5:0]  candidate_need;
  logic [3:0][1:0][3:0]  candidate_beats;
  logic [3:0][1:0][3:0]  candidate_spacing;
  logic [3:0][1:0]       candidate_room;
  logic [3:0][1:0]       candidate_behind;
  logic [3:0][1:0]       grant;
  logic [1:0][2:0]       grant_class_now;
  logic [1:0][2:0]       grant_class_prev;

  for (genvar v = 0; v < 2; v++) begin : vc_class
    assign grant_class_now[v] = (stage_valid[0] && stage_vc[0] == 1'(v))
                              ? (3'd1 << stage_class[0]) : 3'd0;
    assign grant_class_prev[v] = (stage_valid[1] && stage_vc[1] == 1'(v))
                               ? (3'd1 << stage_class[1]) : 3'd0;
  end

  for (genvar k = 0; k < 4; k++) begin : neighbour
    for (genvar v = 0; v < 2; v++) begin : vc
      logic alloc;
      logic resolve;

      assign alloc = ready[k] && request[k][0] && (request[k][4] == 1'(v));
      assign resolve = stage_valid[4] && (stage_neighbour[4] == 2'(k)) && (stage_vc[4] == 1'(v));

      mirror_queue #(.PENDING_ENTRIES(PENDING_ENTRIES)) entries (
        .clk               (clk),
        .rst               (rst),
        .clear             (!ready[k]),
        .alloc             (alloc),
        .alloc_tag         (request[k][9:8]),
        .alloc_class       (request[k][6:5]),
        .alloc_ro          (request[k][7]),
        .alloc_beats       (request[k][13:10]),
        .alloc_need        (request[k][19:14]),
        .grant             (grant[k][v]),
        .resolve           (resolve),
        .resolve_tag       (stage_tag[4]),
        .resolve_accept    (accept),
        .avail_header      (avail_header[3*v +: 3]),
        .avail_data        (avail_data[3*v +: 3]),
        .infinite_header   (infinite_header[3*v +: 3]),
        .infinite_data     (infinite_data[3*v +: 3]),
        .plenty            (plenty[3*v +: 3]),
        .grant_class_now   (grant_class_now[v]),
        .grant_class_prev  (grant_class_prev[v]),
        .candidate         (candidate[k][v]),
        .candidate_tag     (candidate_tag[k][v]),
        .candidate_class   (candidate_class[k][v]),
        .candidate_need    (candidate_need[k][v]),
        .candidate_beats   (candidate_beats[k][v]),
        .candidate_spacing (candidate_spacing[k][v]),
        .candidate_room    (candidate_room[k][v]),
        .candidate_behind  (candidate_behind[k][v])
      );
    end
  end

  // column spacing: after an n-beat offer the next one comes n cycles later
  logic       tx_ready_pin;
  logic [3:0] gap;
  logic       reopen;
  logic       column_free;
  logic       offer_allowed;

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_ready_pin <= 1'b0;
    end else begin
      tx_ready_pin <= tx_ready;
    end
  end

  // a lapse of the latest offer frees the column from cycle 5
  assign reopen = lapse && (stage_valid[3:0] == 4'd0);
  assign column_free = !(stage_valid[0] && offer_spacing > 4'd1) && ((gap == 4'd0) || reopen);
  // no grant in a cycle in which a lapse leaves the lapsing queue's candidate
  // ahead of the lapsed entry
  assign offer_allowed = column_free && tx_ready_pin && offer_enable && !(lapse && (candidate_behind != '0));

  always_ff @(posedge clk) begin
    if (rst) begin
      gap <= '0;
    end else if (stage_valid[0]) begin
      gap <= (offer_spacing > 4'd1) ? offer_spacing - 4'd2 : 4'd0;
    end else if (reopen) begin
      gap <= '0;
    end else if (gap != 4'd0) begin
      gap <= gap - 4'd1;
    end
  end

  // the candidates were chosen a cycle ago, so the offer now on the port
  // leaves its pool only to a candidate with room
  logic [1:0][2:0] granted_pool;
  logic [3:0][1:0] current;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int v = 0; v < 2; v++) begin
        logic same_pool;
        same_pool = (granted_pool[v] & (3'd1 << candidate_class[k][v])) != 3'd0;
        current[k][v] = candidate[k][v] && (candidate_room[k][v] || !same_pool);
      end
    end
  end

  // phase preference, round-robin between vcs and among neighbours
  logic            last_vc;
  logic [1:0][1:0] last_neighbour;
  logic [1:0][3:0] vc_preferred;
  logic [1:0][3:0] vc_current;
  logic            any_preferred;
  logic [1:0][3:0] vc_winner;
  logic [1:0]      vc_any;
  logic            chosen_vc;

  function automatic logic [3:0] rotate_pick(input logic [3:0] requests, input logic [1:0] last);
    logic [3:0] winner;
    logic       found;
    winner = '0;
    found = 1'b0;
    for (int i = 1; i <= 4; i++) begin
      logic [1:0] index;
      index = last + 2'(i);
      if (!found && requests[index]) begin
        winner[index] = 1'b1;
        found = 1'b1;
      end
    end
    return winner;
  endfunction

  // both round-robin picks run ahead of the preference test
  always_comb begin
    for (int v = 0; v < 2; v++) begin
      for (int k = 0; k < 4; k++) begin
        vc_current[v][k] = current[k][v];
        vc_preferred[v][k] = current[k][v] && phase_prefer[4 * v + k];
      end
    end
    any_preferred = vc_preferred != '0;
    for (int v = 0; v < 2; v++) begin
      vc_any[v] = any_preferred ? (vc_preferred[v] != 4'd0) : (vc_current[v] != 4'd0);
      vc_winner[v] = any_preferred ? rotate_pick(vc_preferred[v], last_neighbour[v])
                                   : rotate_pick(vc_current[v], last_neighbour[v]);
    end
    chosen_vc = (vc_any[0] && vc_any[1]) ? !last_vc : vc_any[1];
    for (int k = 0; k < 4; k++) begin
      for (int v = 0; v < 2; v++) begin
        grant[k][v] = offer_allowed && (chosen_vc == 1'(v)) && vc_winner[v][k];
      end
    end
  end

  // offer registers, fields taken from each vc's winner before the vc choice
  logic [3:0][3:0] offer;
  logic            offer_valid;
  logic [1:0]      offer_neighbour;
  logic [1:0]      offer_tag;
  logic [1:0]      offer_class;
  logic [5:0]      offer_need;
  logic [3:0]      offer_beats;
  logic [3:0]      offer_spacing_next;
  logic [1:0][1:0] winner_neighbour;
  logic [1:0][1:0] winner_tag;
  logic [1:0][1:0] winner_class;
  logic [1:0][5:0] winner_need;
  logic [1:0][3:0] winner_beats;
  logic [1:0][3:0] winner_spacing;

  always_comb begin
    for (int v = 0; v < 2; v++) begin
      winner_neighbour[v] = '0;
      winner_tag[v] = '0;
      winner_class[v] = '0;
      winner_need[v] = '0;
      winner_beats[v] = '0;
      winner_spacing[v] = '0;
      for (int k = 0; k < 4; k++) begin
        if (vc_winner[v][k]) begin
          winner_neighbour[v] |= 2'(k);
          winner_tag[v] |= candidate_tag[k][v];
          winner_class[v] |= candidate_class[k][v];
          winner_need[v] |= candidate_need[k][v];
          winner_beats[v] |= candidate_beats[k][v];
          winner_spacing[v] |= candidate_spacing[k][v];
        end
      end
    end
    offer_valid = grant != '0;
    offer_neighbour = winner_neighbour[chosen_vc];
    offer_tag = winner_tag[chosen_vc];
    offer_class = winner_class[chosen_vc];
    offer_need = winner_need[chosen_vc];
    offer_beats = winner_beats[chosen_vc];
    offer_spacing_next = winner_spacing[chosen_vc];
    for (int k = 0; k < 4; k++) begin
      offer[k] = {(grant[k][1] ? candidate_tag[k][1] : 2'd0) | (grant[k][0] ? candidate_tag[k][0] : 2'd0),
                  grant[k][1],
                  grant[k] != 2'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      xbar_gnt_out0 <= '0;
      xbar_gnt_out1 <= '0;
      xbar_gnt_out2 <= '0;
      xbar_gnt_out3 <= '0;
      stage_valid <= '0;
      granted_pool <= '0;
      last_vc <= '0;
      last_neighbour <= '0;
    end else begin
      xbar_gnt_out0 <= offer[0];
      xbar_gnt_out1 <= offer[1];
      xbar_gnt_out2 <= offer[2];
      xbar_gnt_out3 <= offer[3];
      stage_valid <= {stage_valid[3:0], offer_valid};
      for (int v = 0; v < 2; v++) begin
        granted_pool[v] <= (grant[0][v] || grant[1][v] || grant[2][v] || grant[3][v]) ? (3'd1 << winner_class[v]) : 3'd0;
      end
      if (offer_valid) begin
        last_vc <= chosen_vc;
        last_neighbour[chosen_vc] <= offer_neighbour;
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_neighbour <= {stage_neighbour[3:0], offer_neighbour};
    stage_vc <= {stage_vc[3:0], chosen_vc};
    stage_tag <= {stage_tag[3:0], offer_tag};
    stage_class <= {stage_class[3:0], offer_class};
    stage_need <= {stage_need[3:0], offer_need};
    stage_beats <= {stage_beats[3:0], offer_beats};
    offer_spacing <= offer_spacing_next;
  end

  // column select follows the schedule whether or not the offer is accepted
  logic [3:0] window;

  always_ff @(posedge clk) begin
    if (rst) begin
      column_select <= '0;
      window <= '0;
    end else if (stage_valid[3]) begin
      column_select <= 4'd1 << stage_neighbour[3];
      window <= stage_beats[3] - 4'd1;
    end else if (window != 4'd0) begin
      window <= window - 4'd1;
    end else begin
      column_select <= '0;
    end
  end

  // transfer of the accepted tlp
  logic       stream;
  logic [1:0] stream_neighbour;
  logic [3:0] stream_left;
  logic       beat_ok;
  logic       beat_take;
  logic       beat_last_expected;
  logic       beat_eop_seen;
  logic       beat_error_seen;
  logic       beat_end;

  always_comb begin
    if (stage_valid[4]) begin
      beat_ok = match;
      beat_last_expected = stage_beats[4] == 4'd1;
      beat_eop_seen = beat_eop[outcome_neighbour];
      beat_error_seen = beat_error[outcome_neighbour];
    end else begin
      beat_ok = ready[stream_neighbour] && beat_valid[stream_neighbour];
      beat_last_expected = stream_left == 4'd1;
      beat_eop_seen = beat_eop[stream_neighbour];
      beat_error_seen = beat_error[stream_neighbour];
    end
    beat_take = accept || (stream && beat_ok);
    beat_end = beat_take && (beat_last_expected || beat_eop_seen);
    cut = stream && !stage_valid[4] && !beat_ok;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stream <= 1'b0;
    end else if (accept) begin
      stream <= !beat_end;
    end else if (beat_end || cut) begin
      stream <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      stream_neighbour <= outcome_neighbour;
      stream_vc <= stage_vc[4];
      stream_class <= stage_class[4];
      stream_need <= stage_need[4];
      stream_left <= stage_beats[4] - 4'd1;
    end else if (beat_take) begin
      stream_left <= stream_left - 4'd1;
    end
  end

  // column control, a cut ends the tlp with one nullified beat
  always_ff @(posedge clk) begin
    if (rst) begin
      column_valid <= 1'b0;
      column_sop <= 1'b0;
      column_eop <= 1'b0;
      column_err <= 1'b0;
      column_cut <= 1'b0;
    end else begin
      column_valid <= beat_take || cut;
      column_sop <= accept;
      column_eop <= beat_end || cut;
      column_err <= cut || (beat_end && (beat_error_seen || (beat_last_expected != beat_eop_seen)));
      column_cut <= cut;
    end
  end

  always_ff @(posedge clk) begin
    column_vc <= accept ? stage_vc[4] : stream_vc;
  end

  // charge of the last beat
  // The last beat reaches the transmit register two cycles later, where a double
  // error nullifies the tlp. The charge is made a cycle after the beat leaves, from
  // a register of tx_err, so that tx_err drives only its pin and can sit beside the
  // gather of the eight words' double-error flags rather than among the pools.
  logic       ending;
  logic       ending_vc;
  logic [1:0] ending_class;
  logic [5:0] ending_need;
  logic       ended;
  logic       ended_vc;
  logic [1:0] ended_class;
  logic [5:0] ended_need;

  always_ff @(posedge clk) begin
    if (rst) begin
      ending <= 1'b0;
      ended <= 1'b0;
    end else begin
      ending <= beat_end;
      ended <= ending;
    end
  end

  // The charge takes the joint reset only, because a beat on the port in the
  // first cycle of a core reset has left and must still be charged.
  always_ff @(posedge clk) begin
    if (joint_rst) begin
      consume_valid <= 1'b0;
    end else begin
      consume_valid <= ended;
    end
  end

  always_ff @(posedge clk) begin
    ending_vc <= accept ? stage_vc[4] : stream_vc;
    ending_class <= accept ? stage_class[4] : stream_class;
    ending_need <= accept ? stage_need[4] : stream_need;
    ended_vc <= ending_vc;
    ended_class <= ending_class;
    ended_need <= ending_need;
    consume_vc <= ended_vc;
    consume_class <= ended_class;
    consume_need <= ended_need;
    consume_refund <= tx_end_error;
  end

endmodule
