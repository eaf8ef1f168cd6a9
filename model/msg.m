-- Miss protocol message model

const
  KEYS: 2;
  WAYS: 2;
  ENTRIES: 2;
  SLOTS: 1;
  BEATS: 2;
  WAITERS: 2;
  LKQ_DEPTH: 1;
  SEQ_DEPTH: 1;
  FILQ_DEPTH: 1;
  ERRORS: true;
  MAXOUT: 2;

  -- fixes of the review cases
  -- Each is set false once by the Makefile to show its counterexample.
  FIX_R1_RESERVED: true;
  FIX_R1_BUSY: true;
  FIX_R3_MERGE: true;
  FIX_R3_PEND: true;
  FIX_R4_REPLAY: true;
  FIX_STALE: true;
  FIX_INV_ORDER: true;

type
  Key: scalarset(KEYS);
  Way: scalarset(WAYS);
  Entry: scalarset(ENTRIES);
  Slot: scalarset(SLOTS);
  BeatIndex: 0..BEATS-1;
  BeatCount: 0..BEATS;
  WaiterIndex: 0..WAITERS-1;
  WaiterCount: 0..WAITERS;
  Outstanding: 0..MAXOUT;

  -- row data: its key, and whether it was fetched before the watched invalidate
  Data: record
    key: Key;
    pre: boolean;
  end;

  -- post: accepted after the watched invalidate of its key
  Waiter: record
    slot: Slot;
    post: boolean;
  end;

  WaiterList: array[WaiterIndex] of Waiter;

  -- lookup queue entry (a replay only when replays use the lookup queue)
  Lookup: record
    replay: boolean;
    key: Key;
    slot: Slot;
    post: boolean;
    behind: boolean;
    way: Way;
  end;

  SumRequest: record
    way: Way;
    key: Key;
    slot: Slot;
    post: boolean;
  end;

  Tag: record
    key: Key;
    valid: boolean;
    pending: boolean;
  end;

  Answer: enum {A_ALLOC, A_MERGED, A_RETRY, A_ACKED};

  MissEntry: record
    active: boolean;
    key: Key;
    admit: boolean;
    way: Way;
    stale: boolean;
    resp_error: boolean;
    merging: boolean;
    fetched: boolean;
    answered: boolean;
    sent: BeatCount;
    pre: boolean;
    count: WaiterCount;
    waiters: WaiterList;
  end;

  FillBeat: record
    entry: Entry;
    beat: BeatIndex;
    data: Data;
    last: boolean;
    resp_error: boolean;
    stale: boolean;
    admit: boolean;
    way: Way;
    count: WaiterCount;
    waiters: WaiterList;
  end;

var
  -- cluster side
  outstanding: array[Slot] of Outstanding;
  inv_bank_valid: boolean;
  inv_bank_key: Key;
  inv_msq_valid: boolean;
  inv_msq_key: Key;
  watch_on: boolean;
  watch_key: Key;

  -- miss queue and its channels
  msq: array[Entry] of MissEntry;
  req_valid: boolean;
  req_ack: boolean;
  req_key: Key;
  req_slot: Slot;
  req_post: boolean;
  req_pend: boolean;
  req_admit: boolean;
  req_way: Way;
  req_entry: Entry;
  ans_valid: boolean;
  ans_code: Answer;
  ans_entry: Entry;
  filq: array[0..FILQ_DEPTH-1] of FillBeat;
  filq_count: 0..FILQ_DEPTH;

  -- bank tags, rows and the owner of each way (owner is a checking aid)
  tag: array[Way] of Tag;
  busy: array[Way] of 0..SEQ_DEPTH+1;
  row: array[Way] of array[BeatIndex] of Data;
  owner: array[Way] of Entry;

  -- bank lookup queue and tag stage
  lkq: array[0..LKQ_DEPTH-1] of Lookup;
  lkq_count: 0..LKQ_DEPTH;
  ts: enum {TS_IDLE, TS_LOOK, TS_SEND, TS_WAIT};
  ts_key: Key;
  ts_slot: Slot;
  ts_post: boolean;
  ts_pend: boolean;
  ts_admit: boolean;
  ts_way: Way;

  -- bank sum engine
  seq: array[0..SEQ_DEPTH-1] of SumRequest;
  seq_count: 0..SEQ_DEPTH;

  -- bank fill path
  fp: enum {FP_IDLE, FP_REPLAY, FP_DROP, FP_ACK, FP_ACKWAIT};
  fp_entry: Entry;
  fp_way: Way;
  fp_key: Key;
  fp_stale: boolean;
  fp_count: WaiterCount;
  fp_next: WaiterCount;
  fp_waiters: WaiterList;

-- checks on summed data
procedure CheckData(d: Data; k: Key; post: boolean);
begin
  assert !isundefined(d.key) "row read before any fill";
  assert d.key = k "foreign data summed";
  assert !(post & d.pre) "data fetched before an invalidate summed for a later lookup";
end;

-- count one row of a slot done, summed or flagged
procedure Done(s: Slot);
begin
  assert outstanding[s] > 0 "row summed twice";
  outstanding[s] := outstanding[s] - 1;
end;

procedure LkqPop();
begin
  for i := 0 to LKQ_DEPTH - 1 do
    if i < LKQ_DEPTH - 1 then
      lkq[i] := lkq[i + 1];
    end;
  end;
  undefine lkq[LKQ_DEPTH - 1];
  lkq_count := lkq_count - 1;
end;

procedure SeqPush(w: Way; k: Key; s: Slot; p: boolean);
begin
  seq[seq_count].way := w;
  seq[seq_count].key := k;
  seq[seq_count].slot := s;
  seq[seq_count].post := p;
  seq_count := seq_count + 1;
  busy[w] := busy[w] + 1;
end;

-- forget the row of an invalid way that nothing reads
procedure RowForget(w: Way);
begin
  if !tag[w].valid & !tag[w].pending & busy[w] = 0 & isundefined(owner[w]) then
    undefine row[w];
  end;
end;

procedure TagClear(w: Way);
begin
  tag[w].valid := false;
  tag[w].pending := false;
  undefine tag[w].key;
  RowForget(w);
end;

procedure TagStageIdle();
begin
  ts := TS_IDLE;
  undefine ts_key;
  undefine ts_slot;
  undefine ts_post;
  undefine ts_pend;
  undefine ts_admit;
  undefine ts_way;
end;

procedure FillPathIdle();
begin
  fp := FP_IDLE;
  undefine fp_entry;
  undefine fp_way;
  undefine fp_key;
  undefine fp_stale;
  undefine fp_count;
  undefine fp_next;
  undefine fp_waiters;
end;

function Candidate(w: Way): boolean;
begin
  return !tag[w].pending & (busy[w] = 0 | !FIX_R1_BUSY);
end;

function Live(w: Way): boolean;
begin
  return tag[w].valid != tag[w].pending;
end;

function Matches(w: Way; k: Key): boolean;
begin
  return Live(w) & tag[w].key = k;
end;

function ChannelFree(): boolean;
begin
  return !req_valid & !ans_valid;
end;

-- lookups in
ruleset k: Key; s: Slot do
  rule "accept lookup"
    lkq_count < LKQ_DEPTH & outstanding[s] < MAXOUT
  ==>
  begin
    lkq[lkq_count].replay := false;
    lkq[lkq_count].key := k;
    lkq[lkq_count].slot := s;
    lkq[lkq_count].post := watch_on & watch_key = k;
    lkq[lkq_count].behind := inv_bank_valid;
    undefine lkq[lkq_count].way;
    lkq_count := lkq_count + 1;
    outstanding[s] := outstanding[s] + 1;
  end;
end;

-- invalidates in
-- The checker may pick any one invalidate to watch. Data of its key that
-- exists at that moment is marked pre, and lookups accepted later are post.
ruleset k: Key; watch: boolean do
  rule "accept invalidate"
    !inv_bank_valid & !inv_msq_valid & !(watch & watch_on)
  ==>
  begin
    inv_bank_valid := true;
    inv_bank_key := k;
    inv_msq_valid := true;
    inv_msq_key := k;
    if watch then
      watch_on := true;
      watch_key := k;
      for w: Way do
        for b: BeatIndex do
          if !isundefined(row[w][b].key) then
            if row[w][b].key = k then
              row[w][b].pre := true;
            end;
          end;
        end;
      end;
      for e: Entry do
        if msq[e].active then
          if msq[e].key = k & msq[e].fetched then
            msq[e].pre := true;
          end;
        end;
      end;
      for i := 0 to FILQ_DEPTH - 1 do
        if i < filq_count then
          if filq[i].data.key = k then
            filq[i].data.pre := true;
          end;
        end;
      end;
    end;
  end;
end;

-- invalidate reaches the miss queue
rule "miss queue: take invalidate"
  inv_msq_valid
==>
begin
  for e: Entry do
    if msq[e].active then
      if msq[e].key = inv_msq_key then
        msq[e].stale := true;
        msq[e].merging := false;
      end;
    end;
  end;
  inv_msq_valid := false;
  undefine inv_msq_key;
end;

-- invalidate reaches the bank, taken before any later lookup
rule "bank: take invalidate"
  inv_bank_valid & (!inv_msq_valid | !FIX_INV_ORDER)
==>
begin
  for w: Way do
    if tag[w].valid | tag[w].pending then
      if tag[w].key = inv_bank_key then
        if tag[w].valid & !tag[w].pending then
          TagClear(w);
        elsif tag[w].pending & !tag[w].valid then
          if FIX_R1_RESERVED then
            tag[w].valid := true;
          else
            TagClear(w);
          end;
        end;
      end;
    end;
  end;
  for i := 0 to LKQ_DEPTH - 1 do
    if i < lkq_count then
      lkq[i].behind := false;
    end;
  end;
  inv_bank_valid := false;
  undefine inv_bank_key;
end;

-- tag stage works on the queue head, or on its own lookup after a retry
function Ready(fresh: boolean): boolean;
begin
  if fresh then
    return ts = TS_IDLE & lkq_count > 0 & !lkq[0].replay & !(lkq[0].behind & inv_bank_valid);
  else
    return ts = TS_LOOK;
  end;
end;

function CurrentKey(fresh: boolean): Key;
begin
  if fresh then
    return lkq[0].key;
  else
    return ts_key;
  end;
end;

procedure Load(fresh: boolean);
begin
  if fresh then
    ts_key := lkq[0].key;
    ts_slot := lkq[0].slot;
    ts_post := lkq[0].post;
    LkqPop();
  end;
end;

-- replays in the lookup queue, only without the R4 fix
rule "bank: tag stage passes replay"
  ts = TS_IDLE & lkq_count > 0 & lkq[0].replay & seq_count < SEQ_DEPTH
==>
begin
  SeqPush(lkq[0].way, lkq[0].key, lkq[0].slot, lkq[0].post);
  busy[lkq[0].way] := busy[lkq[0].way] - 1;
  LkqPop();
end;

-- tag compare: hit
ruleset fresh: boolean; w: Way do
  rule "bank: hit"
    Ready(fresh) & tag[w].valid & !tag[w].pending & tag[w].key = CurrentKey(fresh)
    & seq_count < SEQ_DEPTH
  ==>
  begin
    Load(fresh);
    SeqPush(w, ts_key, ts_slot, ts_post);
    TagStageIdle();
  end;
end;

-- tag compare: pending match, merge or retry only
ruleset fresh: boolean; w: Way do
  rule "bank: pending match"
    Ready(fresh) & tag[w].pending & !tag[w].valid & tag[w].key = CurrentKey(fresh)
  ==>
  begin
    Load(fresh);
    ts := TS_SEND;
    ts_pend := true;
    ts_admit := false;
  end;
end;

-- tag compare: miss with a victim, admitted or streamed
ruleset fresh: boolean; w: Way; admit: boolean do
  rule "bank: miss with victim"
    Ready(fresh)
    & !exists v: Way do Matches(v, CurrentKey(fresh)) endexists
    & Candidate(w)
    & (!tag[w].valid | !exists v: Way do Candidate(v) & !tag[v].valid endexists)
    & (admit | tag[w].valid)
  ==>
  begin
    Load(fresh);
    ts := TS_SEND;
    ts_pend := false;
    ts_admit := admit;
    if admit then
      ts_way := w;
    end;
  end;
end;

-- tag compare: miss without a candidate, streamed
ruleset fresh: boolean do
  rule "bank: miss without victim"
    Ready(fresh)
    & !exists v: Way do Matches(v, CurrentKey(fresh)) endexists
    & !exists v: Way do Candidate(v) endexists
  ==>
  begin
    Load(fresh);
    ts := TS_SEND;
    ts_pend := false;
    ts_admit := false;
  end;
end;

-- miss request out; an acknowledgement waiting goes first
rule "bank: send miss request"
  ts = TS_SEND & ChannelFree() & fp != FP_ACK
==>
begin
  req_valid := true;
  req_ack := false;
  req_key := ts_key;
  req_slot := ts_slot;
  req_post := ts_post;
  req_pend := ts_pend;
  req_admit := ts_admit;
  if ts_admit then
    req_way := ts_way;
  end;
  ts := TS_WAIT;
end;

-- miss queue takes a request or an acknowledgement
rule "miss queue: take message"
  req_valid
==>
var
  matched: boolean;
  found: Entry;
  free: boolean;
  slot_free: Entry;
begin
  ans_valid := true;
  if req_ack then
    assert msq[req_entry].active & msq[req_entry].admit & msq[req_entry].sent = BEATS
      "acknowledgement for an entry that is not waiting for one";
    assert msq[req_entry].count = 0 "waiter merged after the last beat is lost";
    undefine msq[req_entry];
    msq[req_entry].active := false;
    ans_code := A_ACKED;
    ans_entry := req_entry;
  else
    matched := false;
    free := false;
    for e: Entry do
      if msq[e].active then
        if msq[e].key = req_key then
          matched := true;
          found := e;
        end;
      else
        free := true;
        slot_free := e;
      end;
    end;
    if matched then
      if msq[found].merging & msq[found].count < WAITERS then
        msq[found].waiters[msq[found].count].slot := req_slot;
        msq[found].waiters[msq[found].count].post := req_post;
        msq[found].count := msq[found].count + 1;
        ans_code := A_MERGED;
        ans_entry := found;
      else
        ans_code := A_RETRY;
      end;
    elsif free & (!req_pend | !FIX_R3_PEND) then
      msq[slot_free].active := true;
      msq[slot_free].key := req_key;
      msq[slot_free].admit := req_admit;
      if req_admit then
        msq[slot_free].way := req_way;
      end;
      msq[slot_free].stale := false;
      msq[slot_free].resp_error := false;
      msq[slot_free].merging := true;
      msq[slot_free].fetched := false;
      msq[slot_free].answered := false;
      msq[slot_free].sent := 0;
      msq[slot_free].count := 1;
      msq[slot_free].waiters[0].slot := req_slot;
      msq[slot_free].waiters[0].post := req_post;
      ans_code := A_ALLOC;
      ans_entry := slot_free;
    else
      ans_code := A_RETRY;
    end;
  end;
  req_valid := false;
  undefine req_ack;
  undefine req_key;
  undefine req_slot;
  undefine req_post;
  undefine req_pend;
  undefine req_admit;
  undefine req_way;
  undefine req_entry;
end;

-- bank takes an answer
rule "bank: take answer"
  ans_valid
==>
begin
  if ans_code = A_ACKED then
    assert fp = FP_ACKWAIT "acknowledgement answer not expected";
    FillPathIdle();
  else
    assert ts = TS_WAIT "miss answer not expected";
    if ans_code = A_ALLOC then
      if ts_admit then
        assert isundefined(owner[ts_way]) "way given to a second fill";
        owner[ts_way] := ans_entry;
        tag[ts_way].key := ts_key;
        tag[ts_way].valid := false;
        tag[ts_way].pending := true;
      end;
      -- the answer reaches the bank no later than the entry's first beat
      msq[ans_entry].answered := true;
      TagStageIdle();
    elsif ans_code = A_MERGED then
      TagStageIdle();
    else
      ts := TS_LOOK;
      undefine ts_pend;
      undefine ts_admit;
      undefine ts_way;
    end;
  end;
  ans_valid := false;
  undefine ans_code;
  undefine ans_entry;
end;

-- AXI read address
ruleset e: Entry do
  rule "axi: issue read"
    msq[e].active & !msq[e].fetched
  ==>
  begin
    assert !exists w: Way do tag[w].valid & !tag[w].pending & tag[w].key = msq[e].key endexists
      "row fetched while it is cached";
    msq[e].fetched := true;
    msq[e].pre := false;
  end;
end;

-- AXI read data, beats of one ID in order, IDs in any order
ruleset e: Entry; bad: boolean do
  rule "axi: beat to bank"
    (ERRORS | !bad) & msq[e].active & msq[e].fetched & msq[e].sent < BEATS
    & (msq[e].answered | !msq[e].admit) & filq_count < FILQ_DEPTH
  ==>
  var
    last: boolean;
  begin
    last := msq[e].sent = BEATS - 1;
    msq[e].resp_error := msq[e].resp_error | bad;
    filq[filq_count].entry := e;
    filq[filq_count].beat := msq[e].sent;
    filq[filq_count].data.key := msq[e].key;
    filq[filq_count].data.pre := msq[e].pre;
    filq[filq_count].last := last;
    filq[filq_count].resp_error := msq[e].resp_error;
    filq[filq_count].stale := msq[e].stale;
    filq[filq_count].admit := msq[e].admit;
    if msq[e].admit then
      filq[filq_count].way := msq[e].way;
    end;
    if !msq[e].admit | last then
      filq[filq_count].count := msq[e].count;
      filq[filq_count].waiters := msq[e].waiters;
    end;
    filq_count := filq_count + 1;
    msq[e].sent := msq[e].sent + 1;

    if !msq[e].admit then
      msq[e].merging := false;
      if last then
        undefine msq[e];
        msq[e].active := false;
      end;
    elsif last then
      if FIX_R3_MERGE then
        msq[e].merging := false;
      end;
      msq[e].count := 0;
      undefine msq[e].waiters;
    end;
  end;
end;

-- fill path takes a beat
rule "bank: fill beat"
  fp = FP_IDLE & filq_count > 0
==>
var
  b: FillBeat;
begin
  b := filq[0];
  for i := 0 to FILQ_DEPTH - 1 do
    if i < FILQ_DEPTH - 1 then
      filq[i] := filq[i + 1];
    end;
  end;
  undefine filq[FILQ_DEPTH - 1];
  filq_count := filq_count - 1;

  if b.admit then
    assert owner[b.way] = b.entry "way written by two fills";
    assert tag[b.way].pending & tag[b.way].key = b.data.key "fill beat for a way that is not pending";
    row[b.way][b.beat] := b.data;
    if b.last then
      if b.resp_error then
        for i: WaiterIndex do
          if i < b.count then
            Done(b.waiters[i].slot);
          end;
        end;
        undefine owner[b.way];
        TagClear(b.way);
        fp := FP_ACK;
        fp_entry := b.entry;
      else
        fp := FP_REPLAY;
        fp_entry := b.entry;
        fp_way := b.way;
        fp_key := b.data.key;
        fp_stale := b.stale;
        fp_count := b.count;
        fp_next := 0;
        fp_waiters := b.waiters;
      end;
    end;
  else
    for i: WaiterIndex do
      if i < b.count then
        if !b.resp_error then
          CheckData(b.data, b.data.key, b.waiters[i].post);
        end;
        if b.last then
          Done(b.waiters[i].slot);
        end;
      end;
    end;
  end;
end;

-- fill path queues the waiters' replays, then installs or drops the row
rule "bank: queue replay"
  fp = FP_REPLAY & fp_next < fp_count
  & (FIX_R4_REPLAY -> seq_count < SEQ_DEPTH)
  & (!FIX_R4_REPLAY -> lkq_count < LKQ_DEPTH)
==>
begin
  if FIX_R4_REPLAY then
    SeqPush(fp_way, fp_key, fp_waiters[fp_next].slot, fp_waiters[fp_next].post);
  else
    lkq[lkq_count].replay := true;
    lkq[lkq_count].key := fp_key;
    lkq[lkq_count].slot := fp_waiters[fp_next].slot;
    lkq[lkq_count].post := fp_waiters[fp_next].post;
    lkq[lkq_count].behind := false;
    lkq[lkq_count].way := fp_way;
    lkq_count := lkq_count + 1;
    busy[fp_way] := busy[fp_way] + 1;
  end;
  fp_next := fp_next + 1;
end;

rule "bank: install or drop"
  fp = FP_REPLAY & fp_next = fp_count
==>
begin
  if tag[fp_way].pending & !tag[fp_way].valid & (!fp_stale | !FIX_STALE) then
    tag[fp_way].valid := true;
    tag[fp_way].pending := false;
    undefine owner[fp_way];
    fp := FP_ACK;
  else
    fp := FP_DROP;
  end;
  undefine fp_count;
  undefine fp_next;
  undefine fp_waiters;
  undefine fp_key;
  undefine fp_stale;
end;

-- a dropped row's way is written invalid once its replays have read it
rule "bank: drop row"
  fp = FP_DROP & busy[fp_way] = 0
==>
begin
  undefine owner[fp_way];
  TagClear(fp_way);
  fp := FP_ACK;
end;

rule "bank: send acknowledgement"
  fp = FP_ACK & ChannelFree()
==>
begin
  req_valid := true;
  req_ack := true;
  req_entry := fp_entry;
  fp := FP_ACKWAIT;
  undefine fp_way;
end;

-- sum engine reads every beat of the way
rule "bank: sum engine sums row"
  seq_count > 0
==>
var
  r: SumRequest;
begin
  r := seq[0];
  for i := 0 to SEQ_DEPTH - 1 do
    if i < SEQ_DEPTH - 1 then
      seq[i] := seq[i + 1];
    end;
  end;
  undefine seq[SEQ_DEPTH - 1];
  seq_count := seq_count - 1;
  for b: BeatIndex do
    CheckData(row[r.way][b], r.key, r.post);
  end;
  busy[r.way] := busy[r.way] - 1;
  RowForget(r.way);
  Done(r.slot);
end;

startstate
begin
  for s: Slot do
    outstanding[s] := 0;
  end;
  inv_bank_valid := false;
  inv_msq_valid := false;
  watch_on := false;
  for e: Entry do
    msq[e].active := false;
  end;
  req_valid := false;
  ans_valid := false;
  filq_count := 0;
  for w: Way do
    tag[w].valid := false;
    tag[w].pending := false;
    busy[w] := 0;
  end;
  lkq_count := 0;
  ts := TS_IDLE;
  seq_count := 0;
  fp := FP_IDLE;
end;

-- every accepted lookup is held in exactly one place until it is summed
function Tokens(s: Slot): Outstanding;
var
  n: Outstanding;
begin
  n := 0;
  for i := 0 to LKQ_DEPTH - 1 do
    if i < lkq_count then
      if lkq[i].slot = s then
        n := n + 1;
      end;
    end;
  end;
  if ts = TS_LOOK | ts = TS_SEND | (ts = TS_WAIT & (req_valid | (ans_valid & ans_code = A_RETRY))) then
    if ts_slot = s then
      n := n + 1;
    end;
  end;
  for e: Entry do
    if msq[e].active then
      for i: WaiterIndex do
        if i < msq[e].count then
          if msq[e].waiters[i].slot = s then
            n := n + 1;
          end;
        end;
      end;
    end;
  end;
  for j := 0 to FILQ_DEPTH - 1 do
    if j < filq_count then
      if filq[j].last then
        for i: WaiterIndex do
          if i < filq[j].count then
            if filq[j].waiters[i].slot = s then
              n := n + 1;
            end;
          end;
        end;
      end;
    end;
  end;
  if fp = FP_REPLAY then
    for i: WaiterIndex do
      if i >= fp_next & i < fp_count then
        if fp_waiters[i].slot = s then
          n := n + 1;
        end;
      end;
    end;
  end;
  for i := 0 to SEQ_DEPTH - 1 do
    if i < seq_count then
      if seq[i].slot = s then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

invariant "every accepted lookup is held once until summed"
  forall s: Slot do Tokens(s) = outstanding[s] endforall;

invariant "one miss-queue entry for a key"
  forall e: Entry do forall f: Entry do
    (e != f & msq[e].active & msq[f].active) -> msq[e].key != msq[f].key
  endforall endforall;

invariant "a key in at most one way"
  forall v: Way do forall w: Way do
    (v != w & Live(v) & Live(w)) -> tag[v].key != tag[w].key
  endforall endforall;

liveness "every accepted lookup is summed"
  forall s: Slot do outstanding[s] = 0 endforall;
