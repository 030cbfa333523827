-- Queue ownership protocol

const
  NUM_TCONTS: 1;
  NUM_QUEUES: 2;
  NUM_SLOTS: 2;
  NUM_DESCS: 4;

type
  tcont_t: 0..NUM_TCONTS-1;
  queue_t: 0..NUM_QUEUES-1;
  slot_t: 0..NUM_SLOTS-1;
  set_t: 0..1;
  desc_t: 1..NUM_DESCS;
  count_t: 0..NUM_DESCS;
  position_t: 0..NUM_DESCS-1;
  thresh_t: 1..NUM_DESCS;
  class_t: 0..1;
  order_count_t: 0..NUM_SLOTS;

  word_t: record
    count: count_t;
    list: array [position_t] of desc_t;
    thresh: thresh_t;
    class: class_t;
  end;
  words_t: array [queue_t] of word_t;

  place_t: enum { InTable, InSlot, InSet };
  owner_state_t: enum { Table, Loading, Owned, OwnedSucc, WritingBack };
  slot_state_t: enum { SlotFree, SlotWaiting, SlotLoading, SlotOwner, SlotSuccessor, SlotCopying };
  set_state_t: enum { SetIdle, SetFilling, SetReady, SetActive, SetWritingBack };

  owner_entry_t: record
    state: owner_state_t;
    place: place_t;
    index: slot_t;
    successor: slot_t;
    copying: boolean;
  end;

  slot_rec_t: record
    state: slot_state_t;
    tcont: tcont_t;
    owns: boolean;
    beat: queue_t;
    words: words_t;
  end;

  set_rec_t: record
    state: set_state_t;
    tcont: tcont_t;
    source: slot_t;
    owns: boolean;
    beat: queue_t;
    words: words_t;
  end;

var
  owner: array [tcont_t] of owner_entry_t;
  table: array [tcont_t] of words_t;
  table_owns: array [tcont_t] of boolean;
  slots: array [slot_t] of slot_rec_t;
  sets: array [set_t] of set_rec_t;

  -- allocations not yet copied to a working set, oldest first
  order: array [slot_t] of slot_t;
  order_count: order_count_t;

  -- reference queues and free pool
  truth: array [tcont_t] of words_t;
  free: array [desc_t] of boolean;

-- word operations

procedure ClearWord(var w: word_t);
begin
  undefine w;
end;

procedure ResetWord(var w: word_t);
begin
  undefine w;
  w.count := 0;
  w.thresh := NUM_DESCS;
  w.class := 0;
end;

function SameWord(a: word_t; b: word_t): boolean;
begin
  if a.count != b.count | a.thresh != b.thresh | a.class != b.class then
    return false;
  end;
  for i: position_t do
    if i < a.count & a.list[i] != b.list[i] then
      return false;
    end;
  end;
  return true;
end;

procedure Append(var w: word_t; d: desc_t);
begin
  w.list[w.count] := d;
  w.count := w.count + 1;
end;

procedure PopHead(var w: word_t);
begin
  for i: position_t do
    if i + 1 < w.count then
      w.list[i] := w.list[i + 1];
    end;
  end;
  undefine w.list[w.count - 1];
  w.count := w.count - 1;
end;

-- order queue

procedure OrderPush(s: slot_t);
begin
  order[order_count] := s;
  order_count := order_count + 1;
end;

procedure OrderPop();
begin
  for i: slot_t do
    if i + 1 < order_count then
      order[i] := order[i + 1];
    end;
  end;
  undefine order[order_count - 1];
  order_count := order_count - 1;
end;

-- Claims for one T-CONT must follow arrival order. A younger allocation
-- claimed first becomes owner or successor ahead of an older one that the
-- standby fill must take first, and neither can then move.
function OldestWaiting(s: slot_t): boolean;
begin
  for i: slot_t do
    if i < order_count then
      if order[i] = s then
        return true;
      end;
      if slots[order[i]].state = SlotWaiting & slots[order[i]].tcont = slots[s].tcont then
        return false;
      end;
    end;
  end;
  return true;
end;

-- owner messages

-- Apply an enqueue at the owner. Returns true when the descriptor is
-- tail-dropped.
function OwnerEnqueue(t: tcont_t; q: queue_t; d: desc_t): boolean;
var dropped: boolean;
begin
  switch owner[t].place
  case InTable:
    assert table_owns[t] "enqueue at a table word that is not the owner";
    dropped := table[t][q].count >= table[t][q].thresh;
    if !dropped then Append(table[t][q], d); end;
  case InSlot:
    alias s: slots[owner[t].index] do
      assert s.owns & s.tcont = t & (s.state = SlotOwner) "enqueue at a slot that does not expect it";
      dropped := s.words[q].count >= s.words[q].thresh;
      if !dropped then Append(s.words[q], d); end;
    end;
  case InSet:
    alias w: sets[owner[t].index] do
      assert w.owns & w.tcont = t & (w.state = SetReady | w.state = SetActive) "enqueue at a working set that does not expect it";
      dropped := w.words[q].count >= w.words[q].thresh;
      if !dropped then Append(w.words[q], d); end;
    end;
  end;
  return dropped;
end;

procedure OwnerRegWrite(t: tcont_t; q: queue_t; th: thresh_t; c: class_t);
begin
  switch owner[t].place
  case InTable:
    assert table_owns[t] "register write at a table word that is not the owner";
    table[t][q].thresh := th;
    table[t][q].class := c;
  case InSlot:
    alias s: slots[owner[t].index] do
      assert s.owns & s.tcont = t & s.state = SlotOwner "register write at a slot that does not expect it";
      s.words[q].thresh := th;
      s.words[q].class := c;
    end;
  case InSet:
    alias w: sets[owner[t].index] do
      assert w.owns & w.tcont = t & (w.state = SetReady | w.state = SetActive) "register write at a working set that does not expect it";
      w.words[q].thresh := th;
      w.words[q].class := c;
    end;
  end;
end;

function Accepting(t: tcont_t): boolean;
begin
  return (owner[t].state = Table | owner[t].state = Owned | owner[t].state = OwnedSucc)
         & !owner[t].copying;
end;

-- property functions

function OwnerCount(t: tcont_t): 0..NUM_SLOTS + 3;
var n: 0..NUM_SLOTS + 3;
begin
  n := 0;
  if table_owns[t] then n := n + 1; end;
  for s: slot_t do
    if slots[s].owns & slots[s].tcont = t then n := n + 1; end;
  end;
  for w: set_t do
    if sets[w].owns & sets[w].tcont = t then n := n + 1; end;
  end;
  return n;
end;

function Occurrences(d: desc_t): 0..NUM_DESCS * NUM_QUEUES * NUM_TCONTS;
var n: 0..NUM_DESCS * NUM_QUEUES * NUM_TCONTS;
begin
  n := 0;
  for t: tcont_t do
    for q: queue_t do
      for i: position_t do
        if i < truth[t][q].count then
          if truth[t][q].list[i] = d then n := n + 1; end;
        end;
      end;
    end;
  end;
  return n;
end;

-- initial state

startstate
begin
  for t: tcont_t do
    owner[t].state := Table;
    owner[t].place := InTable;
    undefine owner[t].index;
    undefine owner[t].successor;
    owner[t].copying := false;
    table_owns[t] := true;
    for q: queue_t do
      ResetWord(table[t][q]);
      ResetWord(truth[t][q]);
    end;
  end;
  for s: slot_t do
    undefine slots[s];
    slots[s].state := SlotFree;
    slots[s].owns := false;
  end;
  for w: set_t do
    undefine sets[w];
    sets[w].state := SetIdle;
    sets[w].owns := false;
  end;
  undefine order;
  order_count := 0;
  for d: desc_t do
    free[d] := true;
  end;
end;

-- allocation arrives in a free slot

ruleset t: tcont_t; s: slot_t do
  rule "allocation arrives"
    slots[s].state = SlotFree
    & forall i: slot_t do i < s -> slots[i].state != SlotFree end
  ==>
  begin
    slots[s].state := SlotWaiting;
    slots[s].tcont := t;
    OrderPush(s);
  end;
end;

-- controller claims a waiting slot: load or successor

ruleset s: slot_t do
  rule "claim for load"
    slots[s].state = SlotWaiting
    & owner[slots[s].tcont].state = Table
    & OldestWaiting(s)
  ==>
  begin
    owner[slots[s].tcont].state := Loading;
    slots[s].state := SlotLoading;
    slots[s].beat := 0;
  end;

  rule "claim as successor"
    slots[s].state = SlotWaiting
    & owner[slots[s].tcont].state = Owned
    & OldestWaiting(s)
  ==>
  begin
    owner[slots[s].tcont].state := OwnedSucc;
    owner[slots[s].tcont].successor := s;
    slots[s].state := SlotSuccessor;
  end;
end;

-- load reads one queue word a step

ruleset s: slot_t do
  rule "load word"
    slots[s].state = SlotLoading
  ==>
  var t: tcont_t;
      b: queue_t;
  begin
    t := slots[s].tcont;
    b := slots[s].beat;
    assert owner[t].state = Loading "load word in an unexpected owner state";
    slots[s].words[b] := table[t][b];
    if b = NUM_QUEUES - 1 then
      table_owns[t] := false;
      for q: queue_t do ClearWord(table[t][q]); end;
      slots[s].owns := true;
      slots[s].state := SlotOwner;
      undefine slots[s].beat;
      owner[t].state := Owned;
      owner[t].place := InSlot;
      owner[t].index := s;
    else
      slots[s].beat := b + 1;
    end;
  end;
end;

-- enqueue from the switch

ruleset t: tcont_t; q: queue_t do
  rule "enqueue"
    Accepting(t)
    & exists d: desc_t do free[d] end
  ==>
  var d: desc_t;
      dropped: boolean;
      expect: boolean;
  begin
    for i: desc_t do
      if free[i] & (i = NUM_DESCS | forall j: desc_t do j < i -> !free[j] end) then
        d := i;
      end;
    end;
    expect := truth[t][q].count >= truth[t][q].thresh;
    dropped := OwnerEnqueue(t, q, d);
    assert dropped = expect "tail-drop decision differs from the queue";
    if !dropped then
      free[d] := false;
      Append(truth[t][q], d);
    end;
  end;
end;

-- threshold and class register write

ruleset t: tcont_t; q: queue_t; th: thresh_t; c: class_t do
  rule "register write"
    Accepting(t)
    & (th = 2 | th = NUM_DESCS)
    & (truth[t][q].thresh != th | truth[t][q].class != c)
  ==>
  begin
    OwnerRegWrite(t, q, th, c);
    truth[t][q].thresh := th;
    truth[t][q].class := c;
  end;
end;

-- standby set filled from the next allocation's slot

ruleset w: set_t do
  rule "fill standby"
    sets[w].state = SetIdle
    & order_count > 0
    & slots[order[0]].state = SlotOwner
    & forall v: set_t do sets[v].state != SetFilling & sets[v].state != SetReady end
  ==>
  var s: slot_t;
  begin
    s := order[0];
    sets[w].state := SetFilling;
    sets[w].tcont := slots[s].tcont;
    sets[w].source := s;
    sets[w].beat := 0;
    slots[s].state := SlotCopying;
    owner[slots[s].tcont].copying := true;
  end;

  rule "copy beat"
    sets[w].state = SetFilling
  ==>
  var s: slot_t;
      t: tcont_t;
      b: queue_t;
  begin
    s := sets[w].source;
    t := sets[w].tcont;
    b := sets[w].beat;
    assert slots[s].state = SlotCopying & slots[s].owns "copy beat from a slot that does not own";
    sets[w].words[b] := slots[s].words[b];
    if b = NUM_QUEUES - 1 then
      sets[w].owns := true;
      sets[w].state := SetReady;
      undefine sets[w].source;
      undefine sets[w].beat;
      owner[t].place := InSet;
      owner[t].index := w;
      owner[t].copying := false;
      undefine slots[s];
      slots[s].state := SlotFree;
      slots[s].owns := false;
      OrderPop();
    else
      sets[w].beat := b + 1;
    end;
  end;
end;

-- start strobe

ruleset w: set_t do
  rule "start"
    sets[w].state = SetReady
    & forall v: set_t do sets[v].state != SetActive end
  ==>
  begin
    sets[w].state := SetActive;
  end;
end;

-- scheduler sends the head of a queue

ruleset w: set_t; q: queue_t do
  rule "dequeue"
    sets[w].state = SetActive
    & sets[w].words[q].count > 0
  ==>
  var t: tcont_t;
      d: desc_t;
  begin
    t := sets[w].tcont;
    assert sets[w].owns & owner[t].place = InSet & owner[t].index = w "dequeue at a set that does not own";
    d := sets[w].words[q].list[0];
    assert truth[t][q].count > 0 & truth[t][q].list[0] = d "dequeue out of order";
    PopHead(sets[w].words[q]);
    PopHead(truth[t][q]);
    free[d] := true;
  end;
end;

-- end of allocation: hand-over or write-back

ruleset w: set_t do
  rule "end"
    sets[w].state = SetActive
  ==>
  var t: tcont_t;
      s: slot_t;
  begin
    t := sets[w].tcont;
    switch owner[t].state
    case OwnedSucc:
      s := owner[t].successor;
      assert slots[s].state = SlotSuccessor & slots[s].tcont = t "hand-over to a slot that does not expect it";
      slots[s].words := sets[w].words;
      slots[s].owns := true;
      slots[s].state := SlotOwner;
      owner[t].state := Owned;
      owner[t].place := InSlot;
      owner[t].index := s;
      undefine owner[t].successor;
      undefine sets[w];
      sets[w].state := SetIdle;
      sets[w].owns := false;
    case Owned:
      owner[t].state := WritingBack;
      sets[w].state := SetWritingBack;
      sets[w].beat := 0;
    else
      error "end in an unexpected owner state";
    end;
  end;

  rule "write-back word"
    sets[w].state = SetWritingBack
  ==>
  var t: tcont_t;
      b: queue_t;
  begin
    t := sets[w].tcont;
    b := sets[w].beat;
    assert owner[t].state = WritingBack "write-back in an unexpected owner state";
    table[t][b] := sets[w].words[b];
    if b = NUM_QUEUES - 1 then
      table_owns[t] := true;
      owner[t].state := Table;
      owner[t].place := InTable;
      undefine owner[t].index;
      undefine sets[w];
      sets[w].state := SetIdle;
      sets[w].owns := false;
    else
      sets[w].beat := b + 1;
    end;
  end;
end;

-- ownership

invariant "exactly one owner"
  forall t: tcont_t do OwnerCount(t) = 1 end;

invariant "owner table points at the owner"
  forall t: tcont_t do
    (owner[t].place = InTable -> table_owns[t])
    & (owner[t].place = InSlot -> slots[owner[t].index].owns & slots[owner[t].index].tcont = t)
    & (owner[t].place = InSet -> sets[owner[t].index].owns & sets[owner[t].index].tcont = t)
  end;

-- data and order

invariant "owner holds the queue contents"
  forall t: tcont_t do
    forall q: queue_t do
      (table_owns[t] -> SameWord(table[t][q], truth[t][q]))
      & (forall s: slot_t do (slots[s].owns & slots[s].tcont = t) -> SameWord(slots[s].words[q], truth[t][q]) end)
      & (forall w: set_t do (sets[w].owns & sets[w].tcont = t) -> SameWord(sets[w].words[q], truth[t][q]) end)
    end
  end;

invariant "every descriptor free or queued once"
  forall d: desc_t do (free[d] ? 1 : 0) + Occurrences(d) = 1 end;

-- progress

liveness "every allocation starts and ends"
  forall s: slot_t do slots[s].state = SlotFree end
  & forall w: set_t do sets[w].state = SetIdle end;
