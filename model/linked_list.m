-- Linked-list pipeline

const
  NUM_BANKS: 2;
  BANK_ENTRIES: 2;
  NUM_DESCS: 4;
  NUM_QUEUES: 2;
  NIL: 4;
  STREAM_DEPTH: 2;
  -- cycles from a chase or refill read to the cycle its data can be used, and the free queue's hold level
  READ_LATENCY: 4;
  FREE_HOLD: 5;
  -- queue 0 is the queue under service, with a stream and a chase; queue 1 refills only
  SQ: 0;

type
  bank_t: 0..NUM_BANKS-1;
  entry_t: 0..BANK_ENTRIES-1;
  desc_t: 0..NUM_DESCS-1;
  ptr_t: 0..NIL;
  queue_t: 0..NUM_QUEUES-1;
  input_t: 0..NUM_QUEUES;
  list_t: 0..1;
  count_t: 0..NUM_DESCS;
  free_count_t: 0..BANK_ENTRIES;
  position_t: 0..NUM_DESCS-1;
  level_t: 0..STREAM_DEPTH;
  slot_index_t: 0..STREAM_DEPTH-1;
  free_level_t: 0..NUM_DESCS;
  stage_t: 1..READ_LATENCY;

  -- one interleaved list of a queue, as the owner holds it
  list_rec_t: record
    prefetched: boolean;
    head: desc_t;
    next_head: ptr_t;
    tail: desc_t;
    refilling: boolean;
    refill_wait: 0..READ_LATENCY-1;
    refill_tail: boolean;
    refill_desc: desc_t;
    refill_next: ptr_t;
    link_next: ptr_t;
  end;

  queue_rec_t: record
    count: count_t;
    lists: array [list_t] of list_rec_t;
  end;

  -- one stream entry beyond a list head, filled by the chase
  slot_t: record
    filled: boolean;
    desc: desc_t;
    next: ptr_t;
    read_next: boolean;
  end;

  -- the scheduler's side of one physical list of the stream queue
  stream_t: record
    level: level_t;
    slots: array [slot_index_t] of slot_t;
    known: boolean;
    back_tail: boolean;
    pending: boolean;
  end;

  -- the linked list's side: credits, position and the capture wait
  chase_t: record
    credits: level_t;
    last: boolean;
    known: boolean;
    index: desc_t;
    wait: 0..2;
    follow: boolean;
    captured: ptr_t;
  end;

  response_t: record
    valid: boolean;
    list: list_t;
    desc: desc_t;
    next: ptr_t;
  end;

  credit_t: record
    valid: boolean;
    last: boolean;
    start: boolean;
    index: ptr_t;
  end;

  truth_rec_t: record
    count: count_t;
    list: array [position_t] of desc_t;
  end;

var
  -- bank memories: descriptor payload is its own index, so a read can be checked
  desc_mem: array [bank_t] of array [entry_t] of desc_t;
  next_mem: array [bank_t] of array [entry_t] of ptr_t;

  -- free lists
  free_head: array [bank_t] of ptr_t;
  free_count: array [bank_t] of free_count_t;
  pop_wait: array [bank_t] of 0..2;
  pop_data: array [bank_t] of ptr_t;

  -- frees: the scheduler's registered free, then the free queue in order
  free_in_valid: boolean;
  free_in: desc_t;
  free_queue: array [0..NUM_DESCS-1] of desc_t;
  free_level: free_level_t;
  free_hold: boolean;
  round_robin: bank_t;

  -- enqueue pipeline: request stage, then link stage
  request_valid: boolean;
  request_queue: queue_t;
  link_valid: boolean;
  link_queue: queue_t;
  link_desc: desc_t;

  queues: array [queue_t] of queue_rec_t;
  truth: array [queue_t] of truth_rec_t;

  -- stream of queue SQ by physical list; logical list 0 is physical list first
  first: list_t;
  stream: array [list_t] of stream_t;
  chase: array [list_t] of chase_t;
  credit_in: array [list_t] of credit_t;
  responses: array [stage_t] of response_t;
  chase_turn: list_t;

  -- port use in the current cycle
  next_port: array [bank_t] of boolean;
  desc_port: array [bank_t] of boolean;

function BankOf(d: desc_t): bank_t;
begin
  return d / BANK_ENTRIES;
end;

function EntryOf(d: desc_t): entry_t;
begin
  return d % BANK_ENTRIES;
end;

function ReadNext(d: desc_t): ptr_t;
begin
  if isundefined(next_mem[BankOf(d)][EntryOf(d)]) then
    return NIL;
  end;
  return next_mem[BankOf(d)][EntryOf(d)];
end;

procedure TakeNextPort(b: bank_t);
begin
  assert !next_port[b] "two accesses to one next-pointer memory in a cycle";
  next_port[b] := true;
end;

procedure TakeDescPort(b: bank_t);
begin
  assert !desc_port[b] "two accesses to one descriptor memory in a cycle";
  desc_port[b] := true;
end;

procedure ClearList(var l: list_rec_t);
begin
  undefine l;
  l.prefetched := false;
  l.next_head := NIL;
  l.refilling := false;
  l.refill_wait := 0;
  l.refill_tail := false;
  l.link_next := NIL;
end;

procedure ClearSlot(var s: slot_t);
begin
  undefine s;
  s.filled := false;
  s.read_next := false;
  s.next := NIL;
end;

procedure MoveFront(var st: stream_t; var r: list_rec_t);
begin
  assert st.slots[0].desc = r.head "stream entry out of order";
  r.prefetched := true;
  r.next_head := st.slots[0].next;
  for i: slot_index_t do
    if i + 1 < STREAM_DEPTH then
      st.slots[i] := st.slots[i + 1];
    end;
  end;
  ClearSlot(st.slots[STREAM_DEPTH - 1]);
  st.level := st.level - 1;
end;

function ListEmpty(l: list_rec_t): boolean;
begin
  return !l.prefetched & !l.refilling & l.next_head = NIL;
end;

procedure TruthAppend(q: queue_t; d: desc_t);
begin
  truth[q].list[truth[q].count] := d;
  truth[q].count := truth[q].count + 1;
end;

procedure TruthPop(q: queue_t);
begin
  for i: position_t do
    if i + 1 < truth[q].count then
      truth[q].list[i] := truth[q].list[i + 1];
    end;
  end;
  undefine truth[q].list[truth[q].count - 1];
  truth[q].count := truth[q].count - 1;
end;

startstate
begin
  undefine desc_mem;
  for b: bank_t do
    for e: entry_t do
      if e + 1 < BANK_ENTRIES then
        next_mem[b][e] := b * BANK_ENTRIES + e + 1;
      else
        next_mem[b][e] := NIL;
      end;
    end;
    free_head[b] := b * BANK_ENTRIES;
    free_count[b] := BANK_ENTRIES;
    pop_wait[b] := 0;
    undefine pop_data[b];
    next_port[b] := false;
    desc_port[b] := false;
  end;
  round_robin := 0;
  free_in_valid := false;
  undefine free_in;
  undefine free_queue;
  free_level := 0;
  free_hold := false;
  request_valid := false;
  undefine request_queue;
  link_valid := false;
  undefine link_queue;
  undefine link_desc;
  first := 0;
  for p: list_t do
    stream[p].level := 0;
    for i: slot_index_t do
      ClearSlot(stream[p].slots[i]);
    end;
    stream[p].known := false;
    stream[p].back_tail := false;
    stream[p].pending := false;
    undefine chase[p];
    chase[p].credits := 0;
    chase[p].last := false;
    chase[p].known := false;
    chase[p].wait := 0;
    chase[p].follow := false;
    undefine credit_in[p];
    credit_in[p].valid := false;
  end;
  for k: stage_t do
    undefine responses[k];
    responses[k].valid := false;
  end;
  chase_turn := 0;
  for q: queue_t do
    queues[q].count := 0;
    for l: list_t do
      ClearList(queues[q].lists[l]);
    end;
    undefine truth[q];
    truth[q].count := 0;
  end;
end;

-- One rule is one clock cycle. enqueue = NUM_QUEUES and send = NUM_QUEUES
-- mean no new request and no scheduler commit in that cycle.
ruleset enqueue: input_t; send: input_t do
  rule "cycle"
    send = NUM_QUEUES
    | (queues[send].lists[0].prefetched & !free_hold)
  ==>
  var
    sent: desc_t;
    freed: boolean;
    count_after: count_t;
    target: list_t;
    tail: desc_t;
    popped: boolean;
    pop_bank: bank_t;
    new_desc: desc_t;
    swap: list_rec_t;
    refill_started: boolean;
    b: bank_t;
    f: desc_t;
    registered_count: array [bank_t] of free_count_t;
    sent_stream: boolean;
    moved: boolean;
    late: boolean;
    sent_list: list_t;
    filled_one: boolean;
    chased: boolean;
    chased_list: list_t;
    p: list_t;
    l: list_t;
    address: desc_t;
    credits_now: 0..STREAM_DEPTH + 1;
    last_now: boolean;
    length: count_t;
    last: boolean;
    index: ptr_t;
  begin
    for i: bank_t do
      next_port[i] := false;
      desc_port[i] := false;
      registered_count[i] := free_count[i];
    end;

    -- complete refills whose data has come back
    for q: queue_t do
      for l2: list_t do
        alias r: queues[q].lists[l2] do
          if r.refilling then
            if r.refill_wait > 0 then
              r.refill_wait := r.refill_wait - 1;
            else
              assert !isundefined(r.refill_desc) "refill read a descriptor that was never written";
              r.prefetched := true;
              r.head := r.refill_desc;
              if r.refill_tail then
                r.next_head := r.link_next;
              else
                r.next_head := r.refill_next;
              end;
              r.refilling := false;
              r.refill_tail := false;
              r.link_next := NIL;
              undefine r.refill_desc;
              undefine r.refill_next;
            end;
          end;
        end;
      end;
    end;

    -- land the chase read made READ_LATENCY cycles ago in the oldest open stream entry
    if responses[READ_LATENCY].valid then
      alias st: stream[responses[READ_LATENCY].list] do
        assert !isundefined(responses[READ_LATENCY].desc) "chase read a descriptor that was never written";
        filled_one := false;
        for i: slot_index_t do
          if !filled_one & i < st.level & !st.slots[i].filled then
            st.slots[i].filled := true;
            st.slots[i].desc := responses[READ_LATENCY].desc;
            if st.slots[i].read_next then
              st.slots[i].next := responses[READ_LATENCY].next;
            end;
            filled_one := true;
          end;
        end;
        assert filled_one "chase response with no entry waiting for it";
      end;
    end;
    for k2: 1..READ_LATENCY-1 do
      responses[READ_LATENCY + 1 - k2] := responses[READ_LATENCY - k2];
    end;
    undefine responses[1];
    responses[1].valid := false;

    -- commit: send list 0's head; its free reaches the free queue in the next cycle
    sent_stream := send = SQ;
    sent_list := first;
    moved := false;
    freed := false;
    if send != NUM_QUEUES then
      alias qr: queues[send] do
        sent := qr.lists[0].head;
        assert truth[send].count > 0 & truth[send].list[0] = sent "sent out of order";
        TruthPop(send);
        undefine desc_mem[BankOf(sent)][EntryOf(sent)];
        freed := true;

        -- swap lists so that list 0 holds the oldest
        swap := qr.lists[0];
        qr.lists[0] := qr.lists[1];
        qr.lists[1] := swap;
        if sent_stream & stream[sent_list].level > 0 then
          -- the stream's front becomes the head, or the head waits for its read and keeps the entry
          alias st: stream[sent_list] do
            alias r: qr.lists[1] do
              assert r.next_head != NIL "stream entry behind a head with no next pointer";
              r.head := r.next_head;
              if st.slots[0].filled then
                MoveFront(st, r);
                moved := true;
              else
                r.prefetched := false;
                r.next_head := NIL;
                st.pending := true;
              end;
            end;
          end;
        else
          qr.lists[1].prefetched := false;
          undefine qr.lists[1].head;
          if qr.lists[1].next_head = NIL then
            ClearList(qr.lists[1]);
          elsif sent_stream then
            -- a refill moves the head past the chase position
            stream[sent_list].known := false;
          end;
        end;
        if sent_stream then
          first := 1 - first;
        end;
        qr.count := qr.count - 1;
      end;
    end;

    -- move the front of a waiting head once its read is back, unless a dequeue moved one this cycle
    if !moved then
      late := false;
      for p4: list_t do
        if !late & stream[p4].pending & stream[p4].slots[0].filled then
          MoveFront(stream[p4], queues[SQ].lists[(p4 + first) % 2]);
          stream[p4].pending := false;
          late := true;
        end;
      end;
    end;

    -- link stage: link or start an empty list from the count after the commit; writes go first in their banks
    if link_valid then
      alias qr: queues[link_queue] do
        count_after := qr.count;
        target := count_after % 2;
        if count_after >= 2 then
          tail := qr.lists[target].tail;
          TakeNextPort(BankOf(tail));
          next_mem[BankOf(tail)][EntryOf(tail)] := link_desc;
          TakeDescPort(BankOf(link_desc));
          desc_mem[BankOf(link_desc)][EntryOf(link_desc)] := link_desc;
          alias r: qr.lists[target] do
            -- The tail's next pointer may already have been read by a
            -- prefetch or a refill in flight, so the new descriptor also
            -- goes straight into the list's next-head register.
            if r.refilling then
              if r.refill_tail & r.tail = r.head then
                r.link_next := link_desc;
              end;
            elsif r.next_head = NIL then
              r.next_head := link_desc;
            end;
            r.tail := link_desc;
          end;
          -- a stream entry credited as the tail takes its next pointer from the link
          if link_queue = SQ then
            alias st: stream[(target + first) % 2] do
              if st.level > 0 & st.back_tail then
                st.slots[st.level - 1].next := link_desc;
                st.back_tail := false;
              end;
            end;
          end;
        else
          assert ListEmpty(qr.lists[target]) "empty-list start on a list that is not empty";
          TakeDescPort(BankOf(link_desc));
          desc_mem[BankOf(link_desc)][EntryOf(link_desc)] := link_desc;
          alias r: qr.lists[target] do
            r.prefetched := true;
            r.head := link_desc;
            r.next_head := NIL;
            r.tail := link_desc;
          end;
        end;
        qr.count := count_after + 1;
        TruthAppend(link_queue, link_desc);
        link_valid := false;
        undefine link_queue;
        undefine link_desc;
      end;
    end;

    -- chase: at most one read a cycle, after the writes and before frees, pops and refills
    chased := false;
    for k: list_t do
      p := (chase_turn + k) % 2;
      alias c: chase[p] do
        credits_now := c.credits + ((credit_in[p].valid & !credit_in[p].start) ? 1 : 0);
        if !chased & credits_now > 0 & ((c.wait = 0 & c.known) | (c.wait = 1 & c.follow)) then
          if c.wait = 1 then
            address := c.captured;
          else
            address := c.index;
          end;
          b := BankOf(address);
          if !next_port[b] & !desc_port[b] then
            TakeNextPort(b);
            TakeDescPort(b);
            last_now := credit_in[p].valid ? credit_in[p].last : c.last;
            responses[1].valid := true;
            responses[1].list := p;
            responses[1].desc := desc_mem[b][EntryOf(address)];
            responses[1].next := ReadNext(address);
            c.follow := !(credits_now = 1 & last_now);
            c.captured := ReadNext(address);
            c.wait := 2;
            c.known := false;
            undefine c.index;
            chased := true;
            chased_list := p;
          end;
        end;
      end;
    end;
    if chased then
      chase_turn := 1 - chased_list;
    end;

    -- move the capture waits and take the credits of last cycle
    for p2: list_t do
      alias c: chase[p2] do
        if !(chased & chased_list = p2) then
          if c.wait = 1 then
            c.known := c.follow;
            if c.follow then
              c.index := c.captured;
            end;
            undefine c.captured;
            c.follow := false;
            c.wait := 0;
          elsif c.wait = 2 then
            c.wait := 1;
          end;
        end;
        c.credits := c.credits + (credit_in[p2].valid ? 1 : 0) - ((chased & chased_list = p2) ? 1 : 0);
        if credit_in[p2].valid then
          c.last := credit_in[p2].last;
          if credit_in[p2].start then
            assert c.credits = 1 & c.wait = 0 "chase started while reads were open";
            c.known := true;
            c.index := credit_in[p2].index;
          end;
        end;
        undefine credit_in[p2];
        credit_in[p2].valid := false;
      end;
    end;

    -- push the oldest free onto its bank, unless the bank's port is taken or its free head is being registered
    if free_level > 0 then
      f := free_queue[0];
      b := BankOf(f);
      if !next_port[b] & pop_wait[b] = 0 then
        TakeNextPort(b);
        next_mem[b][EntryOf(f)] := free_head[b];
        free_head[b] := f;
        free_count[b] := free_count[b] + 1;
        for i: 0..NUM_DESCS-2 do
          if i + 1 < free_level then
            free_queue[i] := free_queue[i + 1];
          else
            undefine free_queue[i];
          end;
        end;
        undefine free_queue[NUM_DESCS - 1];
        free_level := free_level - 1;
      end;
    end;

    -- pop for the request stage when the link stage is free; drop only when no free is waiting or arriving
    popped := false;
    if request_valid & !link_valid then
      if forall i: bank_t do registered_count[i] = 0 end & free_level = 0 & !free_in_valid then
        request_valid := false;
        undefine request_queue;
      else
        for k: bank_t do
          b := (round_robin + k) % NUM_BANKS;
          if !popped & registered_count[b] > 0 & pop_wait[b] = 0 & !next_port[b] then
            popped := true;
            pop_bank := b;
          end;
        end;
        if popped then
          new_desc := free_head[pop_bank];
          TakeNextPort(pop_bank);
          pop_data[pop_bank] := ReadNext(new_desc);
          free_count[pop_bank] := free_count[pop_bank] - 1;
          round_robin := (pop_bank + 1) % NUM_BANKS;
          link_valid := true;
          link_queue := request_queue;
          link_desc := new_desc;
          request_valid := false;
          undefine request_queue;
        end;
      end;
    end;

    -- refill one list a cycle: next pointer and descriptor of the next head
    refill_started := false;
    for q: queue_t do
      for l3: list_t do
        alias r: queues[q].lists[l3] do
          if !refill_started & !r.prefetched & !r.refilling & r.next_head != NIL
             & !(q = SQ & (stream[(l3 + first) % 2].pending | stream[(l3 + first) % 2].level > 0)) then
            b := BankOf(r.next_head);
            if !next_port[b] & !desc_port[b] then
              TakeNextPort(b);
              TakeDescPort(b);
              r.refilling := true;
              r.refill_wait := READ_LATENCY - 1;
              r.refill_tail := r.next_head = r.tail;
              r.link_next := NIL;
              r.refill_desc := desc_mem[b][EntryOf(r.next_head)];
              r.refill_next := ReadNext(r.next_head);
              r.head := r.next_head;
              refill_started := true;
            end;
          end;
        end;
      end;
    end;

    -- register the free heads read two cycles ago, and start the wait of this cycle's pop
    for i: bank_t do
      if pop_wait[i] = 1 then
        free_head[i] := pop_data[i];
        undefine pop_data[i];
        pop_wait[i] := 0;
      elsif pop_wait[i] = 2 then
        pop_wait[i] := 1;
      end;
    end;
    if popped then
      pop_wait[pop_bank] := 2;
    end;

    -- queue last cycle's free and register this cycle's
    if free_in_valid then
      free_queue[free_level] := free_in;
      free_level := free_level + 1;
    end;
    free_in_valid := freed;
    if freed then
      free_in := sent;
    else
      undefine free_in;
    end;
    free_hold := free_level >= FREE_HOLD;

    -- accept a new request
    if enqueue != NUM_QUEUES & !request_valid then
      request_valid := true;
      request_queue := enqueue;
    end;

    -- credit the chase with one entry per list, from the count after this cycle's link
    for p3: list_t do
      l := (p3 + first) % 2;
      alias st: stream[p3] do
        alias r: queues[SQ].lists[l] do
          if l = 0 then
            length := (queues[SQ].count + 1) / 2;
          else
            length := queues[SQ].count / 2;
          end;
          if !(sent_stream & sent_list = p3) & !st.pending & st.level < STREAM_DEPTH & length > st.level + 1
             & (st.level != 0 | r.prefetched)
             & (st.known | forall i: slot_index_t do i >= st.level | st.slots[i].filled end) then
            last := length = st.level + 2;
            if st.level = 0 then
              index := r.next_head;
            else
              index := st.slots[st.level - 1].next;
            end;
            if !st.known then
              assert index != NIL "chase started without a next pointer";
            end;
            ClearSlot(st.slots[st.level]);
            st.slots[st.level].read_next := !last;
            credit_in[p3].valid := true;
            credit_in[p3].last := last;
            credit_in[p3].start := !st.known;
            if !st.known then
              credit_in[p3].index := index;
            end;
            st.level := st.level + 1;
            st.known := !last;
            st.back_tail := last;
          end;
        end;
      end;
    end;

    for i: bank_t do
      next_port[i] := false;
      desc_port[i] := false;
    end;
  end;
end;

-- free lists and queues

function FreeListHolds(d: desc_t): boolean;
var p: ptr_t;
    b: bank_t;
begin
  b := BankOf(d);
  p := pop_wait[b] != 0 ? pop_data[b] : free_head[b];
  for i: 0..BANK_ENTRIES-1 do
    if i < free_count[b] then
      if p = NIL then return false; end;
      if p = d then return true; end;
      p := ReadNext(p);
    end;
  end;
  return false;
end;

function FreeListLength(b: bank_t): 0..BANK_ENTRIES + 1;
var p: ptr_t;
    n: 0..BANK_ENTRIES + 1;
begin
  p := pop_wait[b] != 0 ? pop_data[b] : free_head[b];
  n := 0;
  for i: 0..BANK_ENTRIES do
    if p != NIL & n <= BANK_ENTRIES then
      if BankOf(p) != b then return BANK_ENTRIES + 1; end;
      n := n + 1;
      p := ReadNext(p);
    end;
  end;
  return n;
end;

function Queued(d: desc_t): 0..NUM_DESCS * NUM_QUEUES;
var n: 0..NUM_DESCS * NUM_QUEUES;
begin
  n := 0;
  for q: queue_t do
    for i: position_t do
      if i < truth[q].count then
        if truth[q].list[i] = d then n := n + 1; end;
      end;
    end;
  end;
  return n;
end;

-- Walk list l of queue q and compare it with every second entry of the queue.
function ListMatches(q: queue_t; l: list_t): boolean;
var position: 0..NUM_DESCS + 1;
    p: ptr_t;
    done: boolean;
begin
  position := l;
  alias r: queues[q].lists[l] do
    if r.prefetched then
      if position >= truth[q].count then return false; end;
      if r.head != truth[q].list[position] then return false; end;
      position := position + 2;
    elsif q = SQ & stream[(l + first) % 2].pending then
      if position >= truth[q].count then return false; end;
      if r.head != truth[q].list[position] then return false; end;
      -- the head's next pointer comes with the move
      return true;
    end;
    p := r.next_head;
    done := false;
    for i: 0..NUM_DESCS do
      if !done & p != NIL then
        if position >= truth[q].count then return false; end;
        if p != truth[q].list[position] then return false; end;
        position := position + 2;
        if p = r.tail then
          done := true;
        else
          p := ReadNext(p);
        end;
      end;
    end;
  end;
  return position >= truth[q].count;
end;

invariant "free count matches free list"
  forall b: bank_t do FreeListLength(b) = free_count[b] end;

function Freeing(d: desc_t): 0..NUM_DESCS + 1;
var n: 0..NUM_DESCS + 1;
begin
  n := 0;
  if free_in_valid & free_in = d then n := n + 1; end;
  for i: 0..NUM_DESCS-1 do
    if i < free_level then
      if free_queue[i] = d then n := n + 1; end;
    end;
  end;
  return n;
end;

invariant "every descriptor free, in flight or queued once"
  forall d: desc_t do
    (FreeListHolds(d) ? 1 : 0)
    + ((link_valid & link_desc = d) ? 1 : 0)
    + Freeing(d)
    + Queued(d)
    = 1
  end;

-- Every filled stream entry is the queue's entry two places behind the one before it.
function StreamMatches(l: list_t): boolean;
var position: 0..NUM_DESCS + 2 * STREAM_DEPTH + 1;
begin
  alias st: stream[(l + first) % 2] do
    position := l + (st.pending ? 0 : 2);
    for i: slot_index_t do
      if i < st.level then
        if position >= truth[SQ].count then return false; end;
        if st.slots[i].filled & st.slots[i].desc != truth[SQ].list[position] then return false; end;
        position := position + 2;
      end;
    end;
  end;
  return true;
end;

invariant "stream holds the queue in order"
  StreamMatches(0) & StreamMatches(1);

invariant "count matches queue"
  forall q: queue_t do queues[q].count = truth[q].count end;

invariant "lists hold the queue in order"
  forall q: queue_t do ListMatches(q, 0) & ListMatches(q, 1) end;

liveness "queues drain"
  !request_valid & !link_valid
  & forall q: queue_t do queues[q].count = 0 end;
