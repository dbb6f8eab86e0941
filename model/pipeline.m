-- the neighbour reset and the flow control initialisation are left out, every tlp is queued at the start, and the second neighbour sends one tlp and serves no other egress.
-- tlps are at most two beats long, so the lapse rule never frees the column earlier than c + n.

const
  INGRESSES: 2;
  TLPS: 2;
  ENTRIES: 2;
  MAX_BEATS: 2;
  P_HEADER_LIMIT: 1;
  P_DATA_LIMIT: 2;

type
  ingress_t: 0..INGRESSES-1;
  pick_t: 0..INGRESSES;
  slot_t: 0..TLPS-1;
  tag_t: 0..ENTRIES-1;
  beats_t: 1..MAX_BEATS;
  count_t: 0..MAX_BEATS;
  stage_t: 1..4;
  class_t: enum { P, NP, CPL };
  status_t: enum { ABSENT, QUEUED, PENDING, SENDING, DELIVERED };

  tlp_t: record
    status: status_t;
    class: class_t;
    ro: boolean;
    beats: beats_t;
    tag: tag_t;
  end;

  entry_t: record
    used: boolean;
    slot: slot_t;
  end;

  beat_t: record
    valid: boolean;
    ours: boolean;
    ingress: ingress_t;
    slot: slot_t;
    sop: boolean;
    eop: boolean;
    tag: tag_t;
  end;

  grant_t: record
    valid: boolean;
    tag: tag_t;
  end;

  other_grant_t: record
    valid: boolean;
    beats: beats_t;
  end;

  ingress_state_t: record
    tlp: array [slot_t] of tlp_t;
    entry: array [tag_t] of entry_t;
    request: grant_t;
    grant: grant_t;
    other_grant: other_grant_t;
    other_next: other_grant_t;
    decided: beat_t;
    decided_beats: beats_t;
    beat: beat_t;
    send_ours: boolean;
    send_slot: slot_t;
    beats_left: count_t;
    last_ours: boolean;
  end;

  mirror_t: record
    valid: boolean;
    offered: boolean;
    older: array [tag_t] of boolean;
    class: class_t;
    ro: boolean;
    beats: beats_t;
    slot: slot_t;
  end;

  offer_t: record
    valid: boolean;
    ingress: ingress_t;
    tag: tag_t;
    class: class_t;
    beats: beats_t;
  end;

  transfer_t: record
    active: boolean;
    ingress: ingress_t;
    slot: slot_t;
    class: class_t;
    beats: beats_t;
  end;

  pool_t: record
    consumed_header: 0..P_HEADER_LIMIT + 1;
    consumed_data: 0..P_DATA_LIMIT + MAX_BEATS;
    reserved_header: 0..P_HEADER_LIMIT + 4;
    reserved_data: 0..P_DATA_LIMIT + 4 * MAX_BEATS;
  end;

var
  ingress: array [ingress_t] of ingress_state_t;
  mirror: array [ingress_t] of array [tag_t] of mirror_t;
  stage: array [stage_t] of offer_t;
  input: array [ingress_t] of beat_t;
  column: beat_t;
  transmit: beat_t;
  transfer: transfer_t;
  column_transfer: transfer_t;
  transmit_transfer: transfer_t;
  wait: 0..MAX_BEATS;
  posted: pool_t;

function may_pass(later: class_t; later_ro: boolean; earlier: class_t): boolean;
begin
  switch earlier
  case P:
    return later_ro & later != NP;
  case NP:
    return true;
  case CPL:
    return later != CPL;
  endswitch;
end;

function credit_ok(class: class_t; beats: beats_t): boolean;
begin
  if class != P then
    return true;
  endif;
  return posted.consumed_header + posted.reserved_header + 1 <= P_HEADER_LIMIT
       & posted.consumed_data + posted.reserved_data + beats <= P_DATA_LIMIT;
end;

function candidate(k: ingress_t; t: tag_t): boolean;
begin
  if !mirror[k][t].valid | mirror[k][t].offered then
    return false;
  endif;
  if !credit_ok(mirror[k][t].class, mirror[k][t].beats) then
    return false;
  endif;
  for u: tag_t do
    if mirror[k][t].older[u] & !mirror[k][u].offered then
      if !may_pass(mirror[k][t].class, mirror[k][t].ro, mirror[k][u].class) then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function oldest_candidate(k: ingress_t; t: tag_t): boolean;
begin
  if !candidate(k, t) then
    return false;
  endif;
  for u: tag_t do
    if mirror[k][t].older[u] & candidate(k, u) then
      return false;
    endif;
  endfor;
  return true;
end;

function acceptable(k: ingress_t; t: tag_t): boolean;
var s: slot_t;
begin
  if !ingress[k].entry[t].used then
    return false;
  endif;
  s := ingress[k].entry[t].slot;
  if ingress[k].tlp[s].status != PENDING then
    return false;
  endif;
  for older: slot_t do
    if older < s & ingress[k].tlp[older].status = PENDING then
      if !may_pass(ingress[k].tlp[s].class, ingress[k].tlp[s].ro, ingress[k].tlp[older].class) then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function requestable(k: ingress_t; s: slot_t): boolean;
begin
  return ingress[k].tlp[s].status = QUEUED
       & (forall older: slot_t do
            older < s & ingress[k].tlp[older].status = QUEUED
            -> may_pass(ingress[k].tlp[s].class, ingress[k].tlp[s].ro, ingress[k].tlp[older].class)
          endforall)
       & (exists t: tag_t do
            !ingress[k].entry[t].used
          endexists)
       & (ingress[k].tlp[s].class != NP
          | forall t: tag_t do
              !ingress[k].entry[t].used
            endforall);
end;

procedure release(class: class_t; beats: beats_t);
begin
  if class = P then
    assert posted.reserved_header >= 1 "release without reservation";
    posted.reserved_header := posted.reserved_header - 1;
    posted.reserved_data := posted.reserved_data - beats;
  endif;
end;

procedure clear_mirror(k: ingress_t; t: tag_t);
begin
  undefine mirror[k][t];
  mirror[k][t].valid := false;
  mirror[k][t].offered := false;
  for u: tag_t do
    mirror[k][t].older[u] := false;
    if mirror[k][u].valid then
      mirror[k][u].older[t] := false;
    endif;
  endfor;
end;

procedure idle_beat(var b: beat_t);
begin
  undefine b;
  b.valid := false;
end;

procedure idle_transfer(var x: transfer_t);
begin
  undefine x;
  x.active := false;
end;

procedure deliver(x: transfer_t);
var k: ingress_t; s: slot_t;
begin
  k := x.ingress;
  s := x.slot;
  assert ingress[k].tlp[s].status = SENDING "tlp delivered twice";
  for older: slot_t do
    if older < s
     & ingress[k].tlp[older].status != DELIVERED
     & ingress[k].tlp[older].status != ABSENT then
      assert may_pass(ingress[k].tlp[s].class, ingress[k].tlp[s].ro, ingress[k].tlp[older].class)
        "tlp passed an older one it must not pass";
    endif;
  endfor;
  release(x.class, x.beats);
  if x.class = P then
    posted.consumed_header := posted.consumed_header + 1;
    posted.consumed_data := posted.consumed_data + x.beats;
  endif;
  ingress[k].tlp[s].status := DELIVERED;
  undefine ingress[k].tlp[s].class;
  undefine ingress[k].tlp[s].ro;
  undefine ingress[k].tlp[s].beats;
  undefine ingress[k].tlp[s].tag;
end;

procedure set_kind(k: ingress_t; s: slot_t; kind: 0..7);
begin
  switch kind
  case 0, 1, 2, 3:
    ingress[k].tlp[s].class := P;
    ingress[k].tlp[s].beats := kind / 2 + 1;
  case 4, 5:
    ingress[k].tlp[s].class := NP;
    ingress[k].tlp[s].beats := 1;
  else
    ingress[k].tlp[s].class := CPL;
    ingress[k].tlp[s].beats := 1;
  endswitch;
  ingress[k].tlp[s].ro := kind % 2 = 1;
end;

-- environment between clock edges

ruleset k: ingress_t; beats: beats_t do
  rule "another egress offers"
    k = 0 & !ingress[k].other_next.valid
  ==>
  begin
    ingress[k].other_next.valid := true;
    ingress[k].other_next.beats := beats;
  endrule;
endruleset;

rule "partner returns its credits"
  posted.consumed_header > 0 | posted.consumed_data > 0
==>
begin
  posted.consumed_header := 0;
  posted.consumed_data := 0;
endrule;

-- one clock edge, pick names the neighbour offered to in cycle 0 or none

ruleset pick: pick_t do
  rule "clock"
    pick = INGRESSES
    | (wait = 0
       & exists t: tag_t do
           oldest_candidate(pick, t)
         endexists)
  ==>
  var
    t: tag_t;
    s: slot_t;
    offer: offer_t;
    next_beat: beat_t;
    ours: boolean;
    other: boolean;
    lapsed: boolean;
    arrivals: 0..INGRESSES;
  begin
    -- cycle 0 offer, checked against this cycle's reservations
    undefine offer;
    offer.valid := false;
    if pick != INGRESSES then
      t := 0;
      while !oldest_candidate(pick, t) do
        t := t + 1;
      endwhile;
      offer.valid := true;
      offer.ingress := pick;
      offer.tag := t;
      offer.class := mirror[pick][t].class;
      offer.beats := mirror[pick][t].beats;
      mirror[pick][t].offered := true;
      if offer.class = P then
        posted.reserved_header := posted.reserved_header + 1;
        posted.reserved_data := posted.reserved_data + offer.beats;
      endif;
    endif;

    -- cycle 6 transmit
    if transmit.valid & transmit.eop then
      deliver(transmit_transfer);
    endif;
    transmit := column;
    transmit_transfer := column_transfer;

    -- cycle 5 column
    arrivals := 0;
    for k: ingress_t do
      if input[k].valid & input[k].ours then
        arrivals := arrivals + 1;
      endif;
    endfor;
    assert arrivals <= 1 "two beats for the column in one cycle";
    idle_beat(column);
    idle_transfer(column_transfer);

    -- cycle 4 check of the input registers
    lapsed := stage[4].valid;
    for k: ingress_t do
      if input[k].valid & input[k].ours then
        if input[k].sop then
          assert stage[4].valid & stage[4].ingress = k & stage[4].tag = input[k].tag
            "first beat outside cycle 4 of its offer";
          assert !transfer.active "first beat during another tlp";
          t := input[k].tag;
          assert mirror[k][t].valid & mirror[k][t].slot = input[k].slot
            "accepted beat belongs to another entry";
          lapsed := false;
          transfer.active := true;
          transfer.ingress := k;
          transfer.slot := input[k].slot;
          transfer.class := mirror[k][t].class;
          transfer.beats := mirror[k][t].beats;
          clear_mirror(k, t);
        else
          assert transfer.active & transfer.ingress = k & transfer.slot = input[k].slot
            "later beat of another tlp";
        endif;
        column := input[k];
        column_transfer := transfer;
        if input[k].eop then
          idle_transfer(transfer);
        endif;
      endif;
    endfor;
    if lapsed then
      t := stage[4].tag;
      mirror[stage[4].ingress][t].offered := false;
      release(stage[4].class, stage[4].beats);
    endif;

    -- ingress beat registers, cycle 3 of an accepted offer
    for k: ingress_t do
      -- the tag is free once the last beat has been driven
      if ingress[k].beat.valid & ingress[k].beat.eop & ingress[k].beat.ours then
        t := ingress[k].beat.tag;
        ingress[k].entry[t].used := false;
        undefine ingress[k].entry[t].slot;
      endif;
      input[k] := ingress[k].beat;
      idle_beat(next_beat);
      if ingress[k].decided.valid then
        next_beat := ingress[k].decided;
        ingress[k].beats_left := ingress[k].decided_beats - 1;
      elsif ingress[k].beats_left > 0 then
        next_beat := ingress[k].beat;
        next_beat.sop := false;
        next_beat.eop := ingress[k].beats_left = 1;
        ingress[k].beats_left := ingress[k].beats_left - 1;
      endif;
      ingress[k].beat := next_beat;

      -- decision registers, cycle 2; the output must be free from cycle 3 on
      idle_beat(next_beat);
      undefine ingress[k].decided_beats;
      if ingress[k].beats_left = 0 then
        -- cycle 1 decision, round robin between the two egresses
        ours := ingress[k].grant.valid & acceptable(k, ingress[k].grant.tag);
        other := ingress[k].other_grant.valid;
        if ours & other then
          ours := ingress[k].last_ours = false;
          other := !ours;
        endif;
        if ours then
          t := ingress[k].grant.tag;
          s := ingress[k].entry[t].slot;
          ingress[k].tlp[s].status := SENDING;
          ingress[k].last_ours := true;
          next_beat.valid := true;
          next_beat.ours := true;
          next_beat.ingress := k;
          next_beat.slot := s;
          next_beat.sop := true;
          next_beat.eop := ingress[k].tlp[s].beats = 1;
          next_beat.tag := t;
          ingress[k].send_ours := true;
          ingress[k].send_slot := s;
          ingress[k].decided_beats := ingress[k].tlp[s].beats;
        elsif other then
          ingress[k].last_ours := false;
          next_beat.valid := true;
          next_beat.ours := false;
          next_beat.eop := ingress[k].other_grant.beats = 1;
          ingress[k].send_ours := false;
          undefine ingress[k].send_slot;
          ingress[k].decided_beats := ingress[k].other_grant.beats;
        endif;
      endif;

      if ingress[k].beats_left = 0 & !next_beat.valid then
        ingress[k].send_ours := false;
        undefine ingress[k].send_slot;
      endif;
      ingress[k].decided := next_beat;

      -- grant registers
      ingress[k].grant.valid := offer.valid & offer.ingress = k;
      if ingress[k].grant.valid then
        ingress[k].grant.tag := offer.tag;
      else
        undefine ingress[k].grant.tag;
      endif;
      ingress[k].other_grant := ingress[k].other_next;
      undefine ingress[k].other_next;
      ingress[k].other_next.valid := false;

      -- request register into the mirror
      if ingress[k].request.valid then
        t := ingress[k].request.tag;
        s := ingress[k].entry[t].slot;
        assert !mirror[k][t].valid "request for a tag in use";
        mirror[k][t].valid := true;
        mirror[k][t].offered := false;
        for u: tag_t do
          mirror[k][t].older[u] := mirror[k][u].valid & u != t;
        endfor;
        mirror[k][t].class := ingress[k].tlp[s].class;
        mirror[k][t].ro := ingress[k].tlp[s].ro;
        mirror[k][t].beats := ingress[k].tlp[s].beats;
        mirror[k][t].slot := s;
      endif;
      undefine ingress[k].request;
      ingress[k].request.valid := false;

      -- queue manager, oldest requestable tlp first
      if exists x: slot_t do requestable(k, x) endexists then
        s := 0;
        while !requestable(k, s) do
          s := s + 1;
        endwhile;
        t := 0;
        while ingress[k].entry[t].used do
          t := t + 1;
        endwhile;
        ingress[k].entry[t].used := true;
        ingress[k].entry[t].slot := s;
        ingress[k].tlp[s].status := PENDING;
        ingress[k].tlp[s].tag := t;
        ingress[k].request.valid := true;
        ingress[k].request.tag := t;
      endif;
    endfor;

    -- offer stages and next-offer timing
    stage[4] := stage[3];
    stage[3] := stage[2];
    stage[2] := stage[1];
    stage[1] := offer;
    if offer.valid then
      wait := offer.beats - 1;
    elsif wait > 0 then
      wait := wait - 1;
    endif;
    -- a lapse frees the column only when no later offer holds it
    if lapsed & !stage[1].valid & !stage[2].valid & !stage[3].valid & !stage[4].valid then
      wait := 0;
    endif;
  endrule;
endruleset;

-- kind picks class, ro and beats
ruleset kind00: 0..7; kind01: 0..7; kind10: 0..7 do
startstate
begin
  for k: ingress_t do
    undefine ingress[k];
    for s: slot_t do
      ingress[k].tlp[s].status := QUEUED;
    endfor;
  endfor;
  set_kind(0, 0, kind00);
  set_kind(0, 1, kind01);
  set_kind(1, 0, kind10);
  ingress[1].tlp[1].status := ABSENT;
  for k: ingress_t do
    for t: tag_t do
      ingress[k].entry[t].used := false;
    endfor;
    ingress[k].request.valid := false;
    ingress[k].grant.valid := false;
    ingress[k].other_grant.valid := false;
    ingress[k].other_next.valid := false;
    ingress[k].decided.valid := false;
    ingress[k].beat.valid := false;
    ingress[k].send_ours := false;
    ingress[k].beats_left := 0;
    ingress[k].last_ours := false;
    for t: tag_t do
      undefine mirror[k][t];
      mirror[k][t].valid := false;
      mirror[k][t].offered := false;
      for u: tag_t do
        mirror[k][t].older[u] := false;
      endfor;
    endfor;
    undefine input[k];
    input[k].valid := false;
  endfor;
  for i: stage_t do
    undefine stage[i];
    stage[i].valid := false;
  endfor;
  idle_beat(column);
  idle_beat(transmit);
  idle_transfer(transfer);
  idle_transfer(column_transfer);
  idle_transfer(transmit_transfer);
  wait := 0;
  posted.consumed_header := 0;
  posted.consumed_data := 0;
  posted.reserved_header := 0;
  posted.reserved_data := 0;
endstartstate;
endruleset;

invariant "posted credits within the limit"
  posted.consumed_header + posted.reserved_header <= P_HEADER_LIMIT
  & posted.consumed_data + posted.reserved_data <= P_DATA_LIMIT;

invariant "one tlp at a time on each ingress output"
  forall k: ingress_t do
    (ingress[k].beats_left > 0 -> ingress[k].beat.valid & !ingress[k].beat.eop)
    & (ingress[k].decided.valid -> ingress[k].beats_left = 0)
  endforall;

-- a calm state is one the partner and the other egresses can always lead back to
invariant "a calm state with waiting tlps can move one"
  (stage[1].valid = false & stage[2].valid = false & stage[3].valid = false & stage[4].valid = false
   & !transfer.active & !column.valid & !transmit.valid
   & posted.consumed_header = 0 & posted.consumed_data = 0
   & forall k: ingress_t do
       !ingress[k].request.valid & !ingress[k].decided.valid & !ingress[k].beat.valid & !input[k].valid
       & !ingress[k].grant.valid & !ingress[k].other_grant.valid & !ingress[k].other_next.valid
     endforall
   & exists k: ingress_t do
       exists s: slot_t do
         ingress[k].tlp[s].status = QUEUED | ingress[k].tlp[s].status = PENDING
       endexists
     endexists)
  -> exists k: ingress_t do
       (exists t: tag_t do
          oldest_candidate(k, t) & acceptable(k, t)
        endexists)
       | (exists s: slot_t do
            requestable(k, s)
          endexists)
     endexists;
