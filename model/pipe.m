-- Bank tag and sum pipeline, cycle by cycle

const
  SLOTS: 2;
  BEATS: 2;
  LOOP: 2;
  MAXROWS: 2;
  MAXVALUE: 7;
  FILL_DEPTH: 2;
  REQUESTS: 2;
  BOUND: 2;
  ROOM: 3;
  KEYS: 2;
  TIERS: 2;

  -- parts checked in this run
  SUM_PART: true;
  TAG_PART: false;

  -- fixes of the review cases
  -- Each is set false once by the Makefile to show its counterexample.
  FIX_R2_TOUCHED: true;
  FIX_ADDRESS_CHECK: true;
  FIX_R5_CREDITS: true;
  FIX_TAG_SERIAL: true;
  FIX_DRAIN_ROOM: true;

type
  Slot: 0..SLOTS-1;
  SlotChoice: 0..SLOTS;
  BeatIndex: 0..BEATS-1;
  Value: 0..MAXVALUE;
  Rows: 0..MAXROWS;
  Key: 0..KEYS-1;
  Tier: 0..TIERS-1;

  -- one read-add-write or write in flight
  Op: record
    valid: boolean;
    slot: Slot;
    beat: BeatIndex;
    value: Value;
    first: boolean;
    done: boolean;
  end;

  -- drain beat on its way to the combine, zero when untouched
  DrainBeat: record
    slot: Slot;
    beat: BeatIndex;
    touched: boolean;
    value: Value;
  end;

  BagState: enum {B_FREE, B_OPEN, B_LAST, B_DRAIN};

  -- streamed fill: waiter pattern 0 none, 1 to SLOTS one waiter, then two waiters
  FillBeat: record
    beat: BeatIndex;
    count: 0..2;
    slot0: Slot;
    slot1: Slot;
  end;

  TagEntry: record
    key: Key;
    valid: boolean;
    pending: boolean;
    tier: Tier;
  end;

  TagKind: enum {T_INVALIDATE, T_HIT, T_INSTALL, T_ALLOCATE};

  TagOp: record
    valid: boolean;
    kind: TagKind;
    key: Key;
    tier: Tier;
    stale: boolean;
    read: TagEntry;
    expect: TagEntry;
  end;

var
  -- bags, partial sums and touched bits
  bag: array[Slot] of BagState;
  rows: array[Slot] of Rows;
  outstanding: array[Slot] of Rows;
  part: array[Slot] of array[BeatIndex] of Value;
  touched: array[Slot] of array[BeatIndex] of boolean;
  slot_touched: array[Slot] of boolean;
  written: array[Slot] of array[BeatIndex] of boolean;

  -- read-add-write pipeline, stage 1 issues and stage LOOP-1 writes
  pipe: array[1..LOOP-1] of Op;

  -- sum engine: one queued row, one row issuing
  queued: boolean;
  queued_slot: Slot;
  se_active: boolean;
  se_slot: Slot;
  se_beat: BeatIndex;

  -- streamed fill: AXI side, top to bank register, fill buffer, credits
  axi_active: boolean;
  axi_beat: BeatIndex;
  axi_count: 0..2;
  axi_slot0: Slot;
  axi_slot1: Slot;
  rready: boolean;
  link_valid: boolean;
  link: FillBeat;
  fill: array[0..FILL_DEPTH-1] of FillBeat;
  fill_count: 0..FILL_DEPTH;
  fill_waiter: 0..2;
  credits: 0..FILL_DEPTH;
  credit_return: boolean;
  space_seen: array[0..1] of boolean;

  -- drain requests, the head's next beat and its wait
  request: array[0..REQUESTS-1] of Slot;
  request_count: 0..REQUESTS;
  drain_beat: BeatIndex;
  drain_wait: 0..BOUND;

  -- drain buffer: the beat granted last cycle, queued beats, beats of the head bag sent
  landing_valid: boolean;
  landing: DrainBeat;
  buffer: array[0..ROOM-1] of DrainBeat;
  buffer_count: 0..ROOM;
  sent: 0..BEATS-1;

  -- bags requested and not yet sent, in request order
  order: array[0..SLOTS-1] of Slot;
  order_count: 0..SLOTS;

  -- tag port of one set and one way, with the value that ordered updates give
  tag: TagEntry;
  reference: TagEntry;
  tag_op: TagOp;

function Busy(s: Slot; b: BeatIndex): boolean;
begin
  for i := 1 to LOOP - 1 do
    if pipe[i].valid then
      if pipe[i].slot = s & pipe[i].beat = b then
        return true;
      end;
    end;
  end;
  return false;
end;

function Touched(s: Slot; b: BeatIndex): boolean;
begin
  if FIX_R2_TOUCHED then
    return touched[s][b];
  else
    return slot_touched[s];
  end;
end;

-- an op may issue unless the address check holds it
function MayIssue(s: Slot; b: BeatIndex): boolean;
begin
  return !FIX_ADDRESS_CHECK | !Busy(s, b);
end;

-- issue one beat into a partial; a touched address is read, added and written
-- The touched bit is tested here and set a cycle later, as in the sum engine.
procedure Issue(s: Slot; b: BeatIndex; done: boolean; var o: Op);
var
  v: Value;
begin
  assert !Busy(s, b) "read-add-write overlaps another on one address";
  o.first := !Touched(s, b);
  if o.first then
    assert !written[s][b] "untouched address written twice in one bag";
    written[s][b] := true;
    v := 1;
  else
    assert !isundefined(part[s][b]) "partial read before any write";
    v := part[s][b] + 1;
  end;
  o.valid := true;
  o.slot := s;
  o.beat := b;
  o.value := v;
  o.done := done;
end;

function TagEqual(a: TagEntry; b: TagEntry): boolean;
begin
  if a.valid != b.valid | a.pending != b.pending then
    return false;
  end;
  if a.valid | a.pending then
    return a.key = b.key & a.tier = b.tier;
  end;
  return true;
end;

-- rows that a cycle's inputs add to a slot
function Extra(s: Slot; hit: SlotChoice; start: 0..SLOTS+SLOTS*SLOTS): 0..3;
var
  n: 0..3;
begin
  n := 0;
  if hit = s then
    n := n + 1;
  end;
  if start > 0 & start <= SLOTS then
    if start - 1 = s then
      n := n + 1;
    end;
  elsif start > SLOTS then
    if (start - SLOTS - 1) / SLOTS = s then
      n := n + 1;
    end;
    if (start - SLOTS - 1) % SLOTS = s then
      n := n + 1;
    end;
  end;
  return n;
end;

-- a slot may take rows while its bag is free or open
function Open(s: Slot): boolean;
begin
  return bag[s] = B_FREE | bag[s] = B_OPEN;
end;

function TagCompare(t: TagEntry; k: Key): boolean;
begin
  return t.valid & !t.pending & t.key = k;
end;

-- tag update from the entry read, as the tag stage computes it
function TagUpdate(t: TagEntry; kind: TagKind; k: Key; r: Tier; stale: boolean): TagEntry;
var
  n: TagEntry;
begin
  n := t;
  switch kind
  case T_INVALIDATE:
    if t.valid | t.pending then
      if t.key = k then
        if t.valid & !t.pending then
          n.valid := false;
          undefine n.key;
          undefine n.tier;
        elsif t.pending & !t.valid then
          n.valid := true;
        end;
      end;
    end;
  case T_HIT:
    if TagCompare(t, k) then
      n.tier := r;
    end;
  case T_INSTALL:
    if t.pending & !t.valid & !stale then
      n.pending := false;
      n.valid := true;
    elsif t.pending then
      n.valid := false;
      n.pending := false;
      undefine n.key;
      undefine n.tier;
    end;
  case T_ALLOCATE:
    n.key := k;
    n.valid := false;
    n.pending := true;
    n.tier := r;
  end;
  return n;
end;

-- the head bag may leave once all its beats are queued
function MayLeave(): boolean;
begin
  return buffer_count > 0 & buffer_count + sent >= BEATS;
end;

-- one clock cycle of the sum pipeline
-- hit: a row enters the sum engine queue for that slot (SLOTS: none)
-- start: a streamed fill starts (0 none, 1..SLOTS one waiter, then two waiters)
-- beat: the AXI side offers the next beat
-- last: a slot's last lookup is seen (SLOTS: none)
-- ask: the top requests a bag's drain (SLOTS: none)
-- leave: the top sends the head bag's next beat
ruleset hit: SlotChoice; start: 0..SLOTS+SLOTS*SLOTS; beat: boolean; last: SlotChoice;
        ask: SlotChoice; leave: boolean do
  rule "cycle"
    SUM_PART

    -- rows go to free or open bags with room, a fill starts when the AXI side is idle
    & (hit = SLOTS | (!queued & Open(hit)))
    & (start = 0 | !axi_active)
    & forall s: Slot do Extra(s, hit, start) = 0 | (Open(s) & rows[s] + Extra(s, hit, start) <= MAXROWS) endforall

    -- the last lookup closes a bag, which may have no row in this bank
    & (last = SLOTS | (Open(last) & Extra(last, hit, start) = 0))

    -- the top asks for a bag once it is complete here, in any order and after any delay
    & (ask = SLOTS | (bag[ask] = B_LAST & outstanding[ask] = 0))
    & (!leave | MayLeave())
  ==>
  var
    land: Op;
    new: Op;
    issued: boolean;
    port_read: boolean;
    f: FillBeat;
    s: Slot;
    held: 0..ROOM+1;
    offered: boolean;
    zero: boolean;
    ready: boolean;
    preempt: boolean;
    granted: boolean;
    grant: DrainBeat;
    out: DrainBeat;
    credits_before: 0..FILL_DEPTH;
  begin
    new.valid := false;

    -- offer the head beat only while the buffer has room for it and for the beat landing
    offered := false;
    if request_count > 0 then
      held := buffer_count;
      if FIX_DRAIN_ROOM & landing_valid then
        held := held + 1;
      end;
      offered := held < ROOM;
    end;

    -- an untouched beat goes as zero, a touched one needs the read port
    zero := false;
    ready := false;
    if offered & MayIssue(request[0], drain_beat) then
      zero := !Touched(request[0], drain_beat);
      ready := !zero;
    end;
    preempt := ready & drain_wait = BOUND;

    -- streamed beats go before the sum engine, and an urgent drain before both
    issued := false;
    port_read := preempt;
    if !preempt & fill_count > 0 then
      f := fill[0];
      if fill_waiter = 0 then
        s := f.slot0;
      else
        s := f.slot1;
      end;
      if MayIssue(s, f.beat) then
        Issue(s, f.beat, f.beat = BEATS - 1, new);
        issued := true;
        port_read := !new.first;
        if fill_waiter + 1 = f.count then
          for i := 0 to FILL_DEPTH - 1 do
            if i < FILL_DEPTH - 1 then
              fill[i] := fill[i + 1];
            end;
          end;
          undefine fill[FILL_DEPTH - 1];
          fill_count := fill_count - 1;
          fill_waiter := 0;
          credit_return := true;
        else
          fill_waiter := fill_waiter + 1;
        end;
      end;
    end;

    -- sum engine issues the next beat of its row
    if !issued & !preempt & se_active then
      if MayIssue(se_slot, se_beat) then
        Issue(se_slot, se_beat, se_beat = BEATS - 1, new);
        issued := true;
        port_read := !new.first;
        if se_beat = BEATS - 1 then
          se_active := false;
          undefine se_slot;
          undefine se_beat;
        else
          se_beat := se_beat + 1;
        end;
      end;
    end;

    -- drain reads beside an access that reads no partial, in an idle cycle, or by preempting
    granted := zero | preempt | (ready & !port_read);
    if granted then
      s := request[0];
      grant.slot := s;
      grant.beat := drain_beat;
      grant.touched := !zero;
      if zero then
        assert rows[s] = 0 "drain skips a beat that a row of its bag reached";
        grant.value := 0;
      else
        assert !Busy(s, drain_beat) "drain reads an address with a write in flight";
        assert !isundefined(part[s][drain_beat]) "drain reads a partial never written";
        assert part[s][drain_beat] = rows[s] "drain reads a wrong partial";
        grant.value := part[s][drain_beat];
        undefine part[s][drain_beat];
      end;
      written[s][drain_beat] := false;
    end;

    -- the head request ends with its last beat, and counts its wait until then
    if request_count > 0 then
      if granted & drain_beat = BEATS - 1 then
        for i := 0 to REQUESTS - 2 do
          if i + 1 < request_count then
            request[i] := request[i + 1];
          end;
        end;
        undefine request[request_count - 1];
        request_count := request_count - 1;
        if request_count > 0 then
          drain_beat := 0;
          drain_wait := 0;
        else
          undefine drain_beat;
          undefine drain_wait;
        end;
      else
        if granted then
          drain_beat := drain_beat + 1;
        end;
        if drain_wait < BOUND then
          drain_wait := drain_wait + 1;
        end;
      end;
    end;

    -- set the touched bit of a first write a cycle after its issue
    if pipe[1].valid & pipe[1].first then
      touched[pipe[1].slot][pipe[1].beat] := true;
      slot_touched[pipe[1].slot] := true;
    end;

    -- writes land at the end of the loop, so reads in this cycle missed them
    land := pipe[LOOP - 1];
    for i := LOOP - 1 to 1 by -1 do
      if i > 1 then
        pipe[i] := pipe[i - 1];
      end;
    end;
    if new.valid then
      pipe[1] := new;
    else
      undefine pipe[1];
      pipe[1].valid := false;
    end;
    if land.valid then
      part[land.slot][land.beat] := land.value;
      if land.done then
        assert outstanding[land.slot] > 0 "row done twice";
        outstanding[land.slot] := outstanding[land.slot] - 1;
      end;
    end;

    -- sum engine takes its queued row
    if !se_active & queued then
      se_active := true;
      se_slot := queued_slot;
      se_beat := 0;
      queued := false;
      undefine queued_slot;
    end;

    -- a new row joins its bag
    if hit < SLOTS then
      queued := true;
      queued_slot := hit;
      bag[hit] := B_OPEN;
      rows[hit] := rows[hit] + 1;
      outstanding[hit] := outstanding[hit] + 1;
    end;

    -- a streamed fill's waiters join their bags
    if start > 0 then
      axi_active := true;
      axi_beat := 0;
      if start <= SLOTS then
        axi_count := 1;
        axi_slot0 := start - 1;
      else
        axi_count := 2;
        axi_slot0 := (start - SLOTS - 1) / SLOTS;
        axi_slot1 := (start - SLOTS - 1) % SLOTS;
      end;
      bag[axi_slot0] := B_OPEN;
      rows[axi_slot0] := rows[axi_slot0] + 1;
      outstanding[axi_slot0] := outstanding[axi_slot0] + 1;
      if axi_count = 2 then
        bag[axi_slot1] := B_OPEN;
        rows[axi_slot1] := rows[axi_slot1] + 1;
        outstanding[axi_slot1] := outstanding[axi_slot1] + 1;
      end;
    end;

    -- the fill buffer takes the beat in the link register
    if link_valid then
      assert fill_count < FILL_DEPTH "fill buffer overflow";
      fill[fill_count] := link;
      fill_count := fill_count + 1;
      link_valid := false;
      undefine link;
    end;

    credits_before := credits;

    -- an R beat is taken while rready is high
    if beat & axi_active & rready then
      link_valid := true;
      link.beat := axi_beat;
      link.count := axi_count;
      link.slot0 := axi_slot0;
      if axi_count = 2 then
        link.slot1 := axi_slot1;
      end;
      if FIX_R5_CREDITS then
        credits := credits - 1;
      end;
      if axi_beat = BEATS - 1 then
        axi_active := false;
        undefine axi_beat;
        undefine axi_count;
        undefine axi_slot0;
        undefine axi_slot1;
      else
        axi_beat := axi_beat + 1;
      end;
    end;

    -- rready comes from a register, set from the credit count before this cycle's beat
    if FIX_R5_CREDITS then
      rready := credits_before >= 2;
      if credit_return then
        credits := credits + 1;
      end;
    else
      -- without credits the top sees the buffer level two registers late
      rready := space_seen[1];
      space_seen[1] := space_seen[0];
      space_seen[0] := fill_count < FILL_DEPTH;
    end;
    credit_return := false;

    -- the top sends the head bag a beat at a time, in request order
    if leave then
      out := buffer[0];
      assert out.slot = order[0] & out.beat = sent "bag beats leave out of order";
      if out.touched then
        assert rows[out.slot] > 0 & out.value = rows[out.slot] "bag leaves with wrong data";
      else
        assert rows[out.slot] = 0 & out.value = 0 "bag leaves with wrong data";
      end;
      for i := 0 to ROOM - 2 do
        if i + 1 < buffer_count then
          buffer[i] := buffer[i + 1];
        end;
      end;
      undefine buffer[buffer_count - 1];
      buffer_count := buffer_count - 1;
      if sent = BEATS - 1 then
        sent := 0;
        bag[out.slot] := B_FREE;
        rows[out.slot] := 0;
        for i := 0 to SLOTS - 2 do
          if i + 1 < order_count then
            order[i] := order[i + 1];
          end;
        end;
        undefine order[order_count - 1];
        order_count := order_count - 1;
      else
        sent := sent + 1;
      end;
    end;

    -- a granted beat reaches the buffer a cycle later, and a read beat clears its touched bit then
    if landing_valid then
      if landing.touched then
        touched[landing.slot][landing.beat] := false;
      end;
      if landing.beat = BEATS - 1 then
        slot_touched[landing.slot] := false;
      end;
      assert buffer_count < ROOM "drain beat lands in a full buffer";
      buffer[buffer_count] := landing;
      buffer_count := buffer_count + 1;
    end;
    if granted then
      landing_valid := true;
      landing := grant;
    else
      landing_valid := false;
      undefine landing;
    end;

    -- the top requests a complete bag's drain
    if ask < SLOTS then
      assert request_count < REQUESTS "drain request finds the queue full";
      bag[ask] := B_DRAIN;
      request[request_count] := ask;
      if request_count = 0 then
        drain_beat := 0;
        drain_wait := 0;
      end;
      request_count := request_count + 1;
      order[order_count] := ask;
      order_count := order_count + 1;
    end;

    if last < SLOTS then
      bag[last] := B_LAST;
    end;
  end;
end;

-- one clock cycle of the tag port (top: 0 idle, else the operation that starts)
-- An operation reads in its first cycle and writes in its second. A read in the cycle of
-- another operation's write returns the old entry.
ruleset top: 0..8 do
  rule "tag cycle"
    TAG_PART

    -- tag operations only where the tag stage would issue them
    & (top = 0 | !tag_op.valid | !FIX_TAG_SERIAL)
    & (top != 7 | reference.pending)
    & (top != 8 | !reference.pending)
  ==>
  var
    t: TagOp;
  begin
    t.valid := false;
    if top > 0 then
      t.valid := true;
      t.key := 0;
      t.tier := 0;
      t.stale := false;
      if top <= 2 then
        t.kind := T_INVALIDATE;
        t.key := top - 1;
      elsif top <= 6 then
        t.kind := T_HIT;
        t.key := (top - 3) / 2;
        t.tier := (top - 3) % 2;
      elsif top = 7 then
        t.kind := T_INSTALL;
      else
        t.kind := T_ALLOCATE;
      end;
      t.read := tag;
      reference := TagUpdate(reference, t.kind, t.key, t.tier, t.stale);
      t.expect := reference;
    end;
    if tag_op.valid then
      tag := TagUpdate(tag_op.read, tag_op.kind, tag_op.key, tag_op.tier, tag_op.stale);
      assert TagEqual(tag, tag_op.expect) "tag update lost or made from a stale read";
    end;
    if t.valid then
      tag_op := t;
    else
      undefine tag_op;
      tag_op.valid := false;
    end;
  end;
end;

startstate
begin
  for s: Slot do
    bag[s] := B_FREE;
    rows[s] := 0;
    outstanding[s] := 0;
    slot_touched[s] := false;
    for b: BeatIndex do
      touched[s][b] := false;
      written[s][b] := false;
    end;
  end;
  for i := 1 to LOOP - 1 do
    pipe[i].valid := false;
  end;
  queued := false;
  se_active := false;
  axi_active := false;
  link_valid := false;
  fill_count := 0;
  fill_waiter := 0;
  credits := FILL_DEPTH;
  credit_return := false;
  rready := true;
  space_seen[0] := true;
  space_seen[1] := true;
  request_count := 0;
  landing_valid := false;
  buffer_count := 0;
  sent := 0;
  order_count := 0;
  tag.valid := false;
  tag.pending := false;
  reference := tag;
  tag_op.valid := false;
end;

liveness "every bag leaves"
  forall s: Slot do bag[s] = B_FREE endforall;
