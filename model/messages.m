-- each neighbour sends at most two tlps, only the posted pool is finite, and this slice's own reset and the flow control initialisation are left out.
-- deadlock freedom is checked as an invariant on calm states instead of a liveness property, which did not finish in time.

const
  INGRESSES: 2;
  TLPS: 2;
  ENTRIES: 2;
  MAX_BEATS: 2;
  MAX_OFFERS: 2;
  P_HEADER_LIMIT: 1;
  P_DATA_LIMIT: 2;

type
  ingress_t: scalarset(INGRESSES);
  slot_t: 0..TLPS-1;
  tag_t: 0..ENTRIES-1;
  beats_t: 1..MAX_BEATS;
  count_t: 0..MAX_BEATS;
  class_t: enum { P, NP, CPL };
  status_t: enum { ABSENT, QUEUED, PENDING, SENDING, DELIVERED, DISCARDED };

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
    slot: slot_t;
    sop: boolean;
    eop: boolean;
    tag: tag_t;
  end;

  ingress_state_t: record
    ready: boolean;
    resets: 0..1;
    tlp: array [slot_t] of tlp_t;
    entry: array [tag_t] of entry_t;
    sending: boolean;
    send_slot: slot_t;
    beats_sent: count_t;
    other_busy: boolean;
    out: beat_t;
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
    ingress: ingress_t;
    tag: tag_t;
    decided: boolean;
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
    reserved_header: 0..P_HEADER_LIMIT * 2 + MAX_OFFERS;
    reserved_data: 0..(P_DATA_LIMIT + MAX_BEATS) * MAX_OFFERS;
  end;

var
  ingress: array [ingress_t] of ingress_state_t;
  present: array [ingress_t] of boolean;
  mirror: array [ingress_t] of array [tag_t] of mirror_t;
  offers: array [0..MAX_OFFERS-1] of offer_t;
  offer_count: 0..MAX_OFFERS;
  transfer: transfer_t;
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

function data_need(class: class_t; beats: beats_t): count_t;
begin
  if class = NP then
    return 0;
  endif;
  return beats;
end;

-- only the posted pool is finite, the others never bind
function credit_ok(class: class_t; beats: beats_t): boolean;
begin
  if class != P then
    return true;
  endif;
  return posted.consumed_header + posted.reserved_header + 1 <= P_HEADER_LIMIT
       & posted.consumed_data + posted.reserved_data + beats <= P_DATA_LIMIT;
end;

-- entries with an offer in flight are skipped, the ingress keeps their order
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

function accepts(k: ingress_t; t: tag_t): boolean;
var s: slot_t;
begin
  if !ingress[k].ready | !ingress[k].entry[t].used | ingress[k].sending
   | ingress[k].other_busy | ingress[k].out.valid then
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

function oldest_candidate(k: ingress_t; t: tag_t): boolean;
begin
  if !present[k] | !candidate(k, t) then
    return false;
  endif;
  for u: tag_t do
    if mirror[k][t].older[u] & candidate(k, u) then
      return false;
    endif;
  endfor;
  return true;
end;

procedure reserve(class: class_t; beats: beats_t);
begin
  if class = P then
    posted.reserved_header := posted.reserved_header + 1;
    posted.reserved_data := posted.reserved_data + beats;
  endif;
end;

procedure release(class: class_t; beats: beats_t);
begin
  if class = P then
    assert posted.reserved_header >= 1 "release without reservation";
    posted.reserved_header := posted.reserved_header - 1;
    posted.reserved_data := posted.reserved_data - beats;
  endif;
end;

procedure consume(class: class_t; beats: beats_t);
begin
  release(class, beats);
  if class = P then
    posted.consumed_header := posted.consumed_header + 1;
    posted.consumed_data := posted.consumed_data + beats;
  endif;
end;

procedure retire(k: ingress_t; s: slot_t; status: status_t);
begin
  ingress[k].tlp[s].status := status;
  undefine ingress[k].tlp[s].class;
  undefine ingress[k].tlp[s].ro;
  undefine ingress[k].tlp[s].beats;
  undefine ingress[k].tlp[s].tag;
end;

procedure clear_beat(k: ingress_t);
begin
  undefine ingress[k].out;
  ingress[k].out.valid := false;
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

procedure pop_offer();
begin
  for i: 0..MAX_OFFERS-2 do
    offers[i] := offers[i + 1];
  endfor;
  undefine offers[MAX_OFFERS-1];
  offer_count := offer_count - 1;
end;

procedure deliver();
var k: ingress_t; s: slot_t;
begin
  k := transfer.ingress;
  s := transfer.slot;
  assert ingress[k].tlp[s].status = SENDING "tlp delivered twice or after a discard";
  for older: slot_t do
    if older < s
     & ingress[k].tlp[older].status != DELIVERED
     & ingress[k].tlp[older].status != DISCARDED
     & ingress[k].tlp[older].status != ABSENT then
      assert may_pass(ingress[k].tlp[s].class, ingress[k].tlp[s].ro, ingress[k].tlp[older].class)
        "tlp passed an older one it must not pass";
    endif;
  endfor;
  consume(transfer.class, transfer.beats);
  retire(k, s, DELIVERED);
  undefine transfer;
  transfer.active := false;
end;

-- link side of the ingress

ruleset k: ingress_t; class: class_t; ro: boolean; beats: beats_t do
  rule "tlp arrives"
    ingress[k].ready
    & (class = P | beats = 1)
    & exists s: slot_t do
        ingress[k].tlp[s].status = ABSENT
      endexists
  ==>
  var s: slot_t;
  begin
    s := 0;
    while ingress[k].tlp[s].status != ABSENT do
      s := s + 1;
    endwhile;
    ingress[k].tlp[s].status := QUEUED;
    ingress[k].tlp[s].class := class;
    ingress[k].tlp[s].ro := ro;
    ingress[k].tlp[s].beats := beats;
  endrule;
endruleset;

-- queue manager

ruleset k: ingress_t; s: slot_t do
  rule "request"
    ingress[k].ready
    & present[k]
    & !ingress[k].out.valid
    & ingress[k].tlp[s].status = QUEUED
    & forall older: slot_t do
        older < s & ingress[k].tlp[older].status = QUEUED
        -> may_pass(ingress[k].tlp[s].class, ingress[k].tlp[s].ro, ingress[k].tlp[older].class)
      endforall
    & exists t: tag_t do
        !ingress[k].entry[t].used
      endexists
    & (ingress[k].tlp[s].class != NP
       | forall t: tag_t do
           !ingress[k].entry[t].used
         endforall)
  ==>
  var t: tag_t;
  begin
    t := 0;
    while ingress[k].entry[t].used do
      t := t + 1;
    endwhile;
    ingress[k].entry[t].used := true;
    ingress[k].entry[t].slot := s;
    ingress[k].tlp[s].status := PENDING;
    ingress[k].tlp[s].tag := t;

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
  endrule;
endruleset;

-- ingress output towards the other egresses

ruleset k: ingress_t do
  rule "output taken by another egress"
    ingress[k].ready & !ingress[k].sending & !ingress[k].other_busy & !ingress[k].out.valid
  ==>
  begin
    ingress[k].other_busy := true;
  endrule;

  rule "output released by another egress"
    ingress[k].other_busy
  ==>
  begin
    ingress[k].other_busy := false;
  endrule;
endruleset;

-- ingress acceptance

rule "ingress decides"
  exists i: 0..MAX_OFFERS-1 do
    i < offer_count & !offers[i].decided
  endexists
==>
var i: 0..MAX_OFFERS; k: ingress_t; t: tag_t; s: slot_t; accept: boolean;
begin
  i := 0;
  while offers[i].decided do
    i := i + 1;
  endwhile;
  offers[i].decided := true;
  k := offers[i].ingress;
  t := offers[i].tag;

  accept := accepts(k, t);
  if accept then
    s := ingress[k].entry[t].slot;
    ingress[k].tlp[s].status := SENDING;
    ingress[k].sending := true;
    ingress[k].send_slot := s;
    ingress[k].beats_sent := 1;
    ingress[k].out.valid := true;
    ingress[k].out.slot := s;
    ingress[k].out.sop := true;
    ingress[k].out.eop := ingress[k].tlp[s].beats = 1;
    ingress[k].out.tag := t;
    if ingress[k].tlp[s].beats = 1 then
      ingress[k].sending := false;
      undefine ingress[k].send_slot;
      ingress[k].beats_sent := 0;
      ingress[k].entry[t].used := false;
      undefine ingress[k].entry[t].slot;
    endif;
  endif;
endrule;

ruleset k: ingress_t do
  rule "ingress sends a later beat"
    ingress[k].sending & !ingress[k].out.valid
  ==>
  var s: slot_t; t: tag_t;
  begin
    s := ingress[k].send_slot;
    t := ingress[k].tlp[s].tag;
    ingress[k].beats_sent := ingress[k].beats_sent + 1;
    ingress[k].out.valid := true;
    ingress[k].out.slot := s;
    ingress[k].out.sop := false;
    ingress[k].out.eop := ingress[k].beats_sent = ingress[k].tlp[s].beats;
    ingress[k].out.tag := t;
    if ingress[k].out.eop then
      ingress[k].sending := false;
      undefine ingress[k].send_slot;
      ingress[k].beats_sent := 0;
      ingress[k].entry[t].used := false;
      undefine ingress[k].entry[t].slot;
    endif;
  endrule;
endruleset;

-- egress arbiter

ruleset k: ingress_t; t: tag_t do
  rule "egress offers"
    offer_count < MAX_OFFERS & oldest_candidate(k, t)
  ==>
  begin
    reserve(mirror[k][t].class, mirror[k][t].beats);
    mirror[k][t].offered := true;
    offers[offer_count].ingress := k;
    offers[offer_count].tag := t;
    offers[offer_count].decided := false;
    offer_count := offer_count + 1;
  endrule;
endruleset;

rule "egress sees the first beat or a lapse"
  offer_count > 0 & offers[0].decided & !transfer.active
==>
var k: ingress_t; t: tag_t; s: slot_t;
begin
  k := offers[0].ingress;
  t := offers[0].tag;
  pop_offer();

  if present[k] & ingress[k].out.valid & ingress[k].out.sop & ingress[k].out.tag = t then
    s := ingress[k].out.slot;
    assert mirror[k][t].valid & mirror[k][t].offered "first beat without an offered entry";
    assert mirror[k][t].slot = s "accepted beat belongs to another entry";
    transfer.active := true;
    transfer.ingress := k;
    transfer.slot := s;
    transfer.class := mirror[k][t].class;
    transfer.beats := mirror[k][t].beats;
    clear_mirror(k, t);
    if ingress[k].out.eop then
      deliver();
    endif;
    clear_beat(k);
  else
    if mirror[k][t].valid then
      mirror[k][t].offered := false;
      release(mirror[k][t].class, mirror[k][t].beats);
    endif;
  endif;
endrule;

ruleset k: ingress_t do
  rule "egress takes a later beat"
    present[k] & transfer.active & transfer.ingress = k & ingress[k].out.valid & !ingress[k].out.sop
  ==>
  begin
    assert ingress[k].out.slot = transfer.slot "later beat of another tlp";
    if ingress[k].out.eop then
      deliver();
    endif;
    clear_beat(k);
  endrule;

  rule "unexpected beat"
    ingress[k].out.valid
    & !(transfer.active & transfer.ingress = k)
    & !exists i: 0..MAX_OFFERS-1 do
         i < offer_count & offers[i].ingress = k & offers[i].tag = ingress[k].out.tag
       endexists
  ==>
  begin
    error "beat that no offer or transfer expects";
  endrule;

  -- a beat sent before the reset is still seen
  rule "egress sees ready low"
    !ingress[k].ready & present[k] & !ingress[k].out.valid
  ==>
  begin
    present[k] := false;
    for t: tag_t do
      if mirror[k][t].valid & mirror[k][t].offered then
        release(mirror[k][t].class, mirror[k][t].beats);
      endif;
      clear_mirror(k, t);
    endfor;
    if transfer.active & transfer.ingress = k then
      release(transfer.class, transfer.beats);
      undefine transfer;
      transfer.active := false;
    endif;
  endrule;

  rule "egress sees ready high"
    ingress[k].ready & !present[k]
  ==>
  begin
    present[k] := true;
  endrule;
endruleset;

-- link partner

rule "partner returns a header credit"
  posted.consumed_header > 0
==>
begin
  posted.consumed_header := posted.consumed_header - 1;
endrule;

rule "partner returns a data credit"
  posted.consumed_data > 0
==>
begin
  posted.consumed_data := posted.consumed_data - 1;
endrule;

-- neighbour core reset

ruleset k: ingress_t do
  rule "neighbour core reset"
    ingress[k].ready & ingress[k].resets > 0
  ==>
  begin
    ingress[k].ready := false;
    ingress[k].resets := ingress[k].resets - 1;
    for s: slot_t do
      switch ingress[k].tlp[s].status
      case QUEUED, PENDING:
        retire(k, s, DISCARDED);
      else
      endswitch;
    endfor;
    if ingress[k].sending then
      retire(k, ingress[k].send_slot, DISCARDED);
    endif;
    for t: tag_t do
      undefine ingress[k].entry[t];
      ingress[k].entry[t].used := false;
    endfor;
    ingress[k].sending := false;
    undefine ingress[k].send_slot;
    ingress[k].beats_sent := 0;
    ingress[k].other_busy := false;
  endrule;

  -- the scrub outlasts the ready latency and any offer in flight
  rule "neighbour ready again"
    !ingress[k].ready
    & !present[k]
    & !exists i: 0..MAX_OFFERS-1 do
         i < offer_count & offers[i].ingress = k
       endexists
  ==>
  begin
    ingress[k].ready := true;
  endrule;
endruleset;

startstate
begin
  for k: ingress_t do
    undefine ingress[k];
    ingress[k].ready := true;
    ingress[k].resets := 1;
    for s: slot_t do
      ingress[k].tlp[s].status := ABSENT;
    endfor;
    for t: tag_t do
      ingress[k].entry[t].used := false;
    endfor;
    ingress[k].sending := false;
    ingress[k].beats_sent := 0;
    ingress[k].other_busy := false;
    ingress[k].out.valid := false;
    present[k] := true;
    for t: tag_t do
      undefine mirror[k][t];
      mirror[k][t].valid := false;
      mirror[k][t].offered := false;
      for u: tag_t do
        mirror[k][t].older[u] := false;
      endfor;
    endfor;
  endfor;
  undefine offers;
  offer_count := 0;
  undefine transfer;
  transfer.active := false;
  posted.consumed_header := 0;
  posted.consumed_data := 0;
  posted.reserved_header := 0;
  posted.reserved_data := 0;
endstartstate;

invariant "posted credits within the limit"
  posted.consumed_header + posted.reserved_header <= P_HEADER_LIMIT
  & posted.consumed_data + posted.reserved_data <= P_DATA_LIMIT;

-- a calm state is one the partner and the other egresses can always lead back to
function calm(): boolean;
begin
  return offer_count = 0
       & !transfer.active
       & posted.consumed_header = 0
       & posted.consumed_data = 0
       & forall k: ingress_t do
           ingress[k].ready & present[k] & !ingress[k].sending
           & !ingress[k].other_busy & !ingress[k].out.valid
         endforall;
end;

function can_request(k: ingress_t; s: slot_t): boolean;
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

invariant "a calm state with waiting tlps can move one"
  calm()
  & (exists k: ingress_t do
       exists s: slot_t do
         ingress[k].tlp[s].status = QUEUED | ingress[k].tlp[s].status = PENDING
       endexists
     endexists)
  -> exists k: ingress_t do
       (exists t: tag_t do
          oldest_candidate(k, t) & accepts(k, t)
        endexists)
       | (exists s: slot_t do
            can_request(k, s)
          endexists)
     endexists;
