module tlp_queues #(
  parameter int PENDING_ENTRIES = 3,
  localparam int ENTRIES = 8 * PENDING_ENTRIES,
  localparam int ENTRY_BITS = $clog2(ENTRIES)
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic [3:0]            ready,

  input  logic                  enqueue_valid,
  input  logic [6:0]            enqueue_hdr,
  input  logic [4:0]            enqueue_queue,
  input  logic [2:0]            enqueue_group,
  input  logic                  enqueue_ro,
  input  logic [3:0]            enqueue_dwords,

  input  logic [ENTRIES-1:0]    entry_waiting,
  input  logic [ENTRIES-1:0]    entry_empty_next,
  input  logic [ENTRIES*2-1:0]  entry_class_next,
  output logic                  load_valid,
  output logic [ENTRY_BITS-1:0] load_entry,
  output logic [6:0]            load_hdr,
  output logic [1:0]            load_class,
  output logic                  load_ro,
  output logic [3:0]            load_dwords,

  output logic                  drain_valid,
  output logic [6:0]            drain_hdr,
  input  logic                  drain_take
);

  localparam int P = PENDING_ENTRIES;

  logic [6:0]  head [24];
  logic [6:0]  tail [24];
  logic [23:0] filled;
  logic [23:0] filled_next;
  logic [7:0]  head_stamp [24];
  logic [7:0]  stamp_kept [24];
  logic [7:0]  stamp_drained [24];
  logic [23:0] head_ro;
  logic [3:0]  head_dwords [24];
  logic [7:0]  stamp_count [8];
  logic [23:0] cut;
  logic [6:0]  cut_hdr [24];
  logic [3:0]  live;

  // link rows, successor with its stamp, ro and last-beat dwords
  logic [19:0] link [128];
  logic [19:0] link_data;
  logic [6:0]  link_row;
  logic        link_write;

  logic [4:0]  load_queue;
  logic [2:0]  load_group;
  logic        pop_valid;
  logic [4:0]  pop_queue;
  logic [6:0]  pop_hdr;
  logic [19:0] pop_link;

  logic [7:0]  enqueue_stamp;

  logic        drain_found;
  logic [4:0]  drain_next;
  logic        drain_ok;
  logic [4:0]  drain_queue;
  logic        drain_stale;
  logic        drain_wait;

  // pop port, shared by the loader and the drain
  assign pop_valid = load_valid | drain_take;
  assign pop_queue = load_valid ? load_queue : drain_queue;
  assign pop_link = link[pop_hdr];

  // enqueue
  assign enqueue_stamp = stamp_count[enqueue_group];
  assign link_row = tail[enqueue_queue];
  assign link_write = enqueue_valid & filled[enqueue_queue]
                    & ~(pop_valid & (pop_queue == enqueue_queue) & (head[enqueue_queue] == tail[enqueue_queue]));
  assign link_data = {enqueue_hdr, enqueue_stamp, enqueue_ro, enqueue_dwords};

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int g = 0; g < 8; g++) begin
        stamp_count[g] <= '0;
      end
    end else if (enqueue_valid) begin
      stamp_count[enqueue_group] <= enqueue_stamp + 8'd1;
    end
  end

  for (genvar q = 0; q < 24; q++) begin : g_queue
    logic pop_here;
    logic enqueue_here;
    logic single;

    assign pop_here = pop_valid & (pop_queue == 5'(q));
    assign enqueue_here = enqueue_valid & (enqueue_queue == 5'(q));
    assign single = head[q] == tail[q];

    assign filled_next[q] = enqueue_here | (filled[q] & ~(pop_here & single));

    always_ff @(posedge clk) begin
      if (rst) begin
        filled[q] <= 1'b0;
      end else begin
        filled[q] <= filled_next[q];
      end
    end

    logic load_here;
    logic drain_here;

    assign load_here = load_valid & (load_queue == 5'(q));
    assign drain_here = load_valid ? load_here : (drain_queue == 5'(q));

    // Next head stamp without a drain and with one, for the head order below.
    // An enqueue here is to this queue's group, so that group's count is its
    // stamp.
    always_comb begin
      stamp_kept[q] = head_stamp[q];
      if (enqueue_here && (!filled[q] || (load_here && single))) begin
        stamp_kept[q] = stamp_count[q/3];
      end else if (load_here) begin
        stamp_kept[q] = pop_link[12:5];
      end
      stamp_drained[q] = head_stamp[q];
      if (enqueue_here && (!filled[q] || (drain_here && single))) begin
        stamp_drained[q] = stamp_count[q/3];
      end else if (drain_here) begin
        stamp_drained[q] = pop_link[12:5];
      end
    end

    always_ff @(posedge clk) begin
      if (enqueue_here && (!filled[q] || (pop_here && single))) begin
        head[q] <= enqueue_hdr;
        head_ro[q] <= enqueue_ro;
        head_dwords[q] <= enqueue_dwords;
      end else if (pop_here) begin
        head[q] <= pop_link[19:13];
        head_ro[q] <= pop_link[4];
        head_dwords[q] <= pop_link[3:0];
      end
      head_stamp[q] <= drain_take ? stamp_drained[q] : stamp_kept[q];
      if (enqueue_here) begin
        tail[q] <= enqueue_hdr;
      end
    end

    // cut at the tail while the neighbour is absent
    // Every TLP up to the cut is drained, also after the neighbour returns, and
    // its new TLPs queue behind the cut. A cut queue that is empty once the
    // neighbour is back has nothing left to drain.
    always_ff @(posedge clk) begin
      if (rst) begin
        cut[q] <= 1'b0;
      end else if (!ready[q/6]) begin
        cut[q] <= 1'b1;
      end else if (!filled[q] || (pop_here && (pop_hdr == cut_hdr[q]))) begin
        cut[q] <= 1'b0;
      end
      if (!ready[q/6]) begin
        cut_hdr[q] <= enqueue_here ? enqueue_hdr : tail[q];
      end
    end
  end

  // no loads towards a neighbour until its cut queues are drained
  for (genvar k = 0; k < 4; k++) begin : g_live
    assign live[k] = ready[k] & ~|cut[6*k +: 6];
  end

  // link rows, one clock gate per row
  for (genvar r = 0; r < 128; r++) begin : g_link
    logic        row_clk;
    logic [19:0] row;

    clock_gate gate (
      .clk_in      (clk),
      .enable      (link_write & (link_row == 7'(r))),
      .test_enable (scan_en),
      .clk_out     (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row <= link_data;
    end

    assign link[r] = row;
  end

  // Stamps wrap. The loader never passes a posted head, which keeps the span that
  // matters below 128.
  function automatic logic earlier(input logic [7:0] a, input logic [7:0] b);
    return 8'(a - b) >= 8'd128;
  endfunction

  // loader
  // A group loaded in the last cycle sits out one cycle, because its head register
  // is updated by the pop at the end of this one.
  logic [7:0]   want;
  logic [7:0]   winner;
  logic [1:0]   pick_class [8];
  logic [P-1:0] pick_slot [8];
  logic [6:0]   pick_hdr [8];
  logic         pick_ro [8];
  logic [3:0]   pick_dwords [8];

  for (genvar g = 0; g < 8; g++) begin : g_group
    logic [2:0]   present;
    logic         p_before_np;
    logic         p_before_cpl;
    logic         np_before_cpl;
    logic [P-1:0] empty;
    logic [P-1:0] empty_next;
    logic [P-1:0] nonposted_next;
    logic         room_one;
    logic         room_two;
    logic         room_two_next;
    logic         drains_next;
    logic         np_waits;
    logic         busy;
    logic         take_p;
    logic         take_np;
    logic         take_cpl;
    logic         pick_p;
    logic         pick_np;
    logic         pick_cpl;

    assign present = filled[3*g +: 3];

    // Head order, compared on the next heads so that the loader reads flops.
    // drain_take comes late from the release walker, so it picks one of two
    // compares after them.
    always_ff @(posedge clk) begin
      if (drain_take) begin
        p_before_np <= earlier(stamp_drained[3*g], stamp_drained[3*g+1]);
        p_before_cpl <= earlier(stamp_drained[3*g], stamp_drained[3*g+2]);
        np_before_cpl <= earlier(stamp_drained[3*g+1], stamp_drained[3*g+2]);
      end else begin
        p_before_np <= earlier(stamp_kept[3*g], stamp_kept[3*g+1]);
        p_before_cpl <= earlier(stamp_kept[3*g], stamp_kept[3*g+2]);
        np_before_cpl <= earlier(stamp_kept[3*g+1], stamp_kept[3*g+2]);
      end
    end

    // free entries, registered from the entries' next states
    assign empty_next = entry_empty_next[g*P +: P];

    for (genvar i = 0; i < P; i++) begin : g_slot
      assign nonposted_next[i] = entry_class_next[2*(g*P+i) +: 2] == 2'd1;
    end

    always_comb begin
      room_two_next = 1'b0;
      for (int i = 0; i < P; i++) begin
        for (int j = i + 1; j < P; j++) begin
          room_two_next = room_two_next | (empty_next[i] & empty_next[j]);
        end
      end
    end

    // A free stage whose entry still waits for an offer is taken last, because
    // its TLP cannot request before that offer.
    always_comb begin
      pick_slot[g] = '0;
      for (int i = P - 1; i >= 0; i--) begin
        if (empty[i]) begin
          pick_slot[g] = '0;
          pick_slot[g][i] = 1'b1;
        end
      end
      for (int i = P - 1; i >= 0; i--) begin
        if (empty[i] && !entry_waiting[g*P+i]) begin
          pick_slot[g] = '0;
          pick_slot[g][i] = 1'b1;
        end
      end
    end

    // last free entry kept for an older non-posted head
    // Younger posted and completion heads leave the single free entry to a
    // waiting non-posted head while an occupied entry holds a posted TLP or a
    // completion, which drains and frees the second entry that the non-posted
    // head needs. While every other entry holds a non-posted TLP they take it,
    // so they never wait behind a non-posted TLP that cannot go.
    assign drains_next = |(~empty_next & ~nonposted_next);

    always_ff @(posedge clk) begin
      if (rst) begin
        empty <= '1;
        room_one <= 1'b1;
        room_two <= P > 1;
        np_waits <= 1'b0;
      end else begin
        empty <= empty_next;
        room_one <= |empty_next;
        room_two <= room_two_next;
        np_waits <= filled_next[3*g+1] & ~room_two_next & drains_next;
      end
    end

    // a non-posted head never passes an older posted head, the others only with ro
    assign busy = load_valid & (load_group == 3'(g));
    assign take_p = present[0] & room_one & ~(np_waits & ~p_before_np);
    assign take_np = present[1] & room_two & ~(present[0] & p_before_np);
    assign take_cpl = present[2] & room_one & ~(present[0] & p_before_cpl & ~head_ro[3*g+2])
                    & ~(np_waits & ~np_before_cpl);

    // oldest first
    assign pick_p = take_p & (~take_np | p_before_np) & (~take_cpl | p_before_cpl);
    assign pick_np = take_np & ~pick_p & (~take_cpl | np_before_cpl);
    assign pick_cpl = take_cpl & ~pick_p & ~pick_np;

    assign want[g] = live[g/2] & ~busy & ~drain_wait & (take_p | take_np | take_cpl);
    assign pick_class[g] = {pick_cpl, pick_np};

    // the group's pick, ahead of the winner select
    always_comb begin
      pick_hdr[g] = head[3*g];
      pick_ro[g] = head_ro[3*g];
      pick_dwords[g] = head_dwords[3*g];
      if (pick_np) begin
        pick_hdr[g] = head[3*g+1];
        pick_ro[g] = head_ro[3*g+1];
        pick_dwords[g] = head_dwords[3*g+1];
      end
      if (pick_cpl) begin
        pick_hdr[g] = head[3*g+2];
        pick_ro[g] = head_ro[3*g+2];
        pick_dwords[g] = head_dwords[3*g+2];
      end
    end
  end

  round_robin #(
    .WIDTH (8)
  ) loader_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (want),
    .advance (1'b1),
    .grant   (winner)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= |want;
    end
  end

  // pop_hdr is registered apart from load_hdr and always equals
  // load_valid ? load_hdr : drain_hdr. This keeps the multiplexer out of the
  // link-row select and leaves load_hdr with the release-record select alone.
  always_ff @(posedge clk) begin
    pop_hdr <= head[drain_next];
    if (!rst) begin
      for (int g = 0; g < 8; g++) begin
        if (winner[g]) begin
          pop_hdr <= pick_hdr[g];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 8; g++) begin
      if (winner[g]) begin
        load_group <= 3'(g);
        load_queue <= 5'(3 * g) + 5'(pick_class[g]);
        load_class <= pick_class[g];
        load_hdr <= pick_hdr[g];
        load_ro <= pick_ro[g];
        load_dwords <= pick_dwords[g];
        for (int i = 0; i < P; i++) begin
          if (pick_slot[g][i]) begin
            load_entry <= ENTRY_BITS'(g * P + i);
          end
        end
      end
    end
  end

  // cut queues drain into the release walker
  always_comb begin
    drain_found = 1'b0;
    drain_next = '0;
    for (int q = 23; q >= 0; q--) begin
      if (filled[q] && cut[q]) begin
        drain_found = 1'b1;
        drain_next = 5'(q);
      end
    end
  end

  // Loads never pop a cut queue, so only a drain of the same queue makes the
  // registered candidate stale.
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_ok <= 1'b0;
      drain_stale <= 1'b0;
    end else begin
      drain_ok <= drain_found;
      drain_stale <= drain_take & (drain_queue == drain_next);
    end
    drain_queue <= drain_next;
    drain_hdr <= head[drain_next];
  end

  // a drain held off by a load stops the loader for the next cycle
  assign drain_wait = drain_ok & ~drain_stale & load_valid;
  assign drain_valid = drain_ok & ~drain_stale & ~load_valid;

endmodule
