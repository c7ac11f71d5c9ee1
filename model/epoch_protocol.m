const
  -- FIXES
  FIX_LOOKUP_WAITS_FOR_WAY : true;       -- a lookup waits until a matching write is secured, not just dispatched
  FIX_DRAIN_WAITS_FOR_WRITES : true;     -- no drain issue while a write of that epoch is in a bank pipeline
  FIX_HOLD_STOPS_ISSUE : true;           -- the hold gates drain issue
  FIX_HOLD_KEEPS_HANDOVER : true;        -- lines taken before the hold still go out on dr_
  FIX_HELD_COUNTS_READ_AHEAD : true;     -- DRAIN_HELD also waits for lines read ahead into the next epoch

  -- SETTINGS
  IDLE_TIMER : true;                     -- IDLE_CYCLES not zero
  HOLD_ON_ERROR : false;                 -- CONTROL bit 2
  LOST_ACKS : 0;                         -- tail lines whose acknowledgment the controller never returns

  -- SIZES
  EPOCHS : 3;
  BANKS : 2;
  WAYS : 2;
  ADDRESSES : BANKS;                     -- one line address in each bank
  BYTES : 2;
  QUEUE : 2;
  PIPE : 2;                              -- operations in flight in one bank
  SKID : 1;
  WRITES : 5;                            -- host writes a run, each with its own data value
  LINES : BANKS * WAYS;

  TAIL : 0;

type
  bank_t : 0..BANKS-1;
  way_t : 0..WAYS-1;
  way_or_none_t : 0..WAYS;
  addr_t : 0..ADDRESSES-1;
  byte_t : 0..BYTES-1;
  epoch_t : 0..EPOCHS-1;                 -- epoch number counted from the tail
  id_t : 0..WRITES;                      -- data value of a byte, 0 when never written
  queue_index_t : 0..QUEUE-1;
  queue_count_t : 0..QUEUE;
  pipe_index_t : 0..PIPE-1;
  pipe_count_t : 0..PIPE;
  skid_index_t : 0..SKID-1;
  skid_count_t : 0..SKID;
  line_index_t : 0..LINES-1;
  line_count_t : 0..LINES;

  bytes_t : array[byte_t] of id_t;
  mask_t : array[byte_t] of boolean;

  entry_t : record
    state : enum {PENDING, DISPATCHED, SECURED};
    addr : addr_t;
    be : mask_t;
    barrier : boolean;
    id : id_t;
    epoch : epoch_t;                     -- taken at dispatch
    parked : boolean;
    close_ahead : boolean;
  end;

  line_t : record
    valid : boolean;
    tag : addr_t;
    epoch : epoch_t;
    data : bytes_t;
    mask : mask_t;
    member : array[epoch_t] of boolean;
  end;

  op_t : record
    kind : enum {OP_WRITE, OP_LOOKUP};
    id : id_t;
    addr : addr_t;
    be : mask_t;
    epoch : epoch_t;
  end;

  pipe_t : record
    op : array[pipe_index_t] of op_t;
    count : pipe_count_t;
  end;

  drained_line_t : record
    bank : bank_t;
    way : way_t;
    addr : addr_t;
    data : bytes_t;
    mask : mask_t;
    epoch : epoch_t;
  end;

var
  -- INGRESS
  queue : array[queue_index_t] of entry_t;
  queue_count : queue_count_t;
  close_request : boolean;               -- flush or idle timer
  next_id : 1..WRITES+1;

  -- BANKS
  line : array[bank_t] of array[way_t] of line_t;
  pipe : array[bank_t] of pipe_t;

  -- EPOCHS
  head : epoch_t;
  alloc_count : array[epoch_t] of line_count_t;
  sent_count : array[epoch_t] of line_count_t;

  -- DRAIN
  skid : array[skid_index_t] of drained_line_t;
  skid_count : skid_count_t;
  hold : boolean;                        -- HOLD_ON_ERROR and ACK_ERROR both set

  -- CONTROLLER AND MEDIA
  controller : array[line_index_t] of drained_line_t;
  controller_count : line_count_t;
  media : array[addr_t] of bytes_t;
  lost_count : line_count_t;             -- acknowledgments of the tail that never come

  -- LOOKUP PORT
  lookup_state : enum {LOOKUP_IDLE, LOOKUP_IN_BANK};
  lookup_addr : addr_t;
  lookup_seen : bytes_t;                 -- newest value of each byte when the lookup was accepted

  -- HOST VIEW
  newest : array[addr_t] of bytes_t;

-- FUNCTIONS

function bank_of(a : addr_t) : bank_t;
begin
  return a;
end;

function can_close() : boolean;
begin
  return head < EPOCHS - 1;
end;

function head_holds_line() : boolean;
begin
  return alloc_count[head] != 0;
end;

function has_bytes(e : entry_t) : boolean;
begin
  return exists b : byte_t do e.be[b] end;
end;

function first_pending(i : queue_index_t) : boolean;
begin
  return !exists j : queue_index_t do j < i & queue[j].state = PENDING end;
end;

function barrier_ahead(i : queue_index_t) : boolean;
begin
  return exists j : queue_index_t do j < i & queue[j].barrier end;
end;

function set_has_free_way(b : bank_t) : boolean;
begin
  return exists w : way_t do !line[b][w].valid end;
end;

function write_in_flight(e : epoch_t) : boolean;
begin
  return exists i : queue_index_t do
    i < queue_count & queue[i].state = DISPATCHED & queue[i].epoch = e
  end;
end;

function member_in_epoch(e : epoch_t) : boolean;
begin
  return exists b : bank_t do exists w : way_t do line[b][w].member[e] end end;
end;

-- Tail, or the next epoch once every line of the tail has been issued.
function drain_epoch() : epoch_t;
begin
  if !member_in_epoch(TAIL) & !write_in_flight(TAIL) then
    return TAIL + 1;
  endif;
  return TAIL;
end;

function drain_open() : boolean;
var e : epoch_t;
begin
  if head = TAIL then
    return false;
  endif;
  e := drain_epoch();
  return e != head & (!FIX_DRAIN_WAITS_FOR_WRITES | !write_in_flight(e));
end;

-- The picker takes the first candidate. The order of lines within one epoch changes nothing
-- that the model checks.
function first_candidate(b : bank_t; w : way_t; e : epoch_t) : boolean;
begin
  return line[b][w].member[e]
    & !exists c : bank_t do exists v : way_t do
        (c < b | (c = b & v < w)) & line[c][v].member[e] end end;
end;

function lookup_blocked(a : addr_t) : boolean;
begin
  return exists i : queue_index_t do
    i < queue_count & has_bytes(queue[i]) & queue[i].addr = a
    & (FIX_LOOKUP_WAITS_FOR_WAY -> queue[i].state != SECURED)
    & (!FIX_LOOKUP_WAITS_FOR_WAY -> queue[i].state = PENDING)
  end;
end;

function controller_view(a : addr_t; b : byte_t) : id_t;
var value : id_t;
begin
  value := media[a][b];
  for k : line_index_t do
    if k < controller_count then
      if controller[k].addr = a & controller[k].mask[b] & controller[k].data[b] > value then
        value := controller[k].data[b];
      endif;
    endif;
  end;
  return value;
end;

function drained() : boolean;
begin
  return queue_count = 0 & skid_count = 0 & controller_count = 0 & lookup_state = LOOKUP_IDLE
    & forall b : bank_t do pipe[b].count = 0 end
    & forall b : bank_t do forall w : way_t do !line[b][w].valid end end;
end;

-- DRAIN_HELD is built as in the RTL, from the hold, an empty skid queue and a free port register.
function drain_held() : boolean;
begin
  if FIX_HELD_COUNTS_READ_AHEAD then
    return hold & skid_count = 0;
  endif;
  return hold & !exists k : skid_index_t do k < skid_count & skid[k].epoch = TAIL end;
end;

function read_ahead_waiting() : boolean;
begin
  return exists k : skid_index_t do k < skid_count & skid[k].epoch != TAIL end;
end;

-- The newest write of a byte is still in the queue, a bank, the drain, the controller or the media.
function newest_kept(a : addr_t; k : byte_t) : boolean;
var value : id_t;
begin
  value := newest[a][k];
  return value = 0 | media[a][k] = value
    | exists i : queue_index_t do
        i < queue_count & queue[i].state != SECURED & queue[i].be[k] & queue[i].addr = a
        & queue[i].id = value end
    | exists w : way_t do
        line[bank_of(a)][w].valid & line[bank_of(a)][w].tag = a & line[bank_of(a)][w].mask[k]
        & line[bank_of(a)][w].data[k] = value end
    | exists j : skid_index_t do
        j < skid_count & skid[j].addr = a & skid[j].mask[k] & skid[j].data[k] = value end
    | exists j : line_index_t do
        j < controller_count & controller[j].addr = a & controller[j].mask[k]
        & controller[j].data[k] = value end;
end;

procedure free_line(b : bank_t; w : way_t);
begin
  if exists e : epoch_t do line[b][w].member[e] end then
    error "way freed while it is still a drain candidate";
  endif;
  line[b][w].valid := false;
  undefine line[b][w].tag;
  undefine line[b][w].epoch;
  undefine line[b][w].data;
  undefine line[b][w].mask;
end;

procedure remove_entry(i : queue_index_t);
begin
  for j : queue_index_t do
    if j >= i & j + 1 < queue_count then
      queue[j] := queue[j + 1];
    endif;
  end;
  undefine queue[queue_count - 1];
  queue_count := queue_count - 1;
end;

procedure push_op(b : bank_t; o : op_t);
begin
  pipe[b].op[pipe[b].count] := o;
  pipe[b].count := pipe[b].count + 1;
end;

procedure pop_op(b : bank_t);
begin
  for k : pipe_index_t do
    if k + 1 < pipe[b].count then
      pipe[b].op[k] := pipe[b].op[k + 1];
    endif;
  end;
  undefine pipe[b].op[pipe[b].count - 1];
  pipe[b].count := pipe[b].count - 1;
end;

procedure close_epoch();
begin
  if head = EPOCHS - 1 then
    error "more than EPOCHS epochs in flight";
  endif;
  head := head + 1;
  if alloc_count[head] != 0 | sent_count[head] != 0 | member_in_epoch(head)
     | exists b : bank_t do exists w : way_t do line[b][w].valid & line[b][w].epoch = head end end then
    error "epoch slot reused before its epoch retired";
  endif;
end;

-- BANK OPERATIONS

procedure park(b : bank_t; i : queue_index_t);
var kept : pipe_t;
begin
  queue[i].state := PENDING;
  queue[i].parked := true;
  queue[i].close_ahead := true;
  undefine queue[i].epoch;

  -- recall later writes to this bank
  for j : queue_index_t do
    if j > i & j < queue_count then
      if has_bytes(queue[j]) & bank_of(queue[j].addr) = b then
        if queue[j].state = SECURED then
          error "a later write to the bank was secured before a parked one";
        elsif queue[j].state = DISPATCHED then
          queue[j].state := PENDING;
          undefine queue[j].epoch;
        endif;
      endif;
    endif;
  end;

  -- their operations are dropped, a lookup goes on
  undefine kept;
  kept.count := 0;
  for k : pipe_index_t do
    if k < pipe[b].count then
      if pipe[b].op[k].kind != OP_WRITE then
        kept.op[kept.count] := pipe[b].op[k];
        kept.count := kept.count + 1;
      endif;
    endif;
  end;
  pipe[b] := kept;
end;

procedure process_write(b : bank_t; o : op_t);
var i : queue_count_t;
    own : way_or_none_t;
    source : way_or_none_t;
    free : way_or_none_t;
begin
  i := QUEUE;
  for j : queue_index_t do
    if j < queue_count then
      if queue[j].id = o.id then
        i := j;
      endif;
    endif;
  end;
  if i = QUEUE then
    error "write operation for an entry that has left the queue";
  endif;
  if queue[i].state != DISPATCHED then
    error "write operation for an entry that is not dispatched";
  endif;

  -- compare
  own := WAYS;
  source := WAYS;
  free := WAYS;
  for w : way_t do
    if line[b][w].valid then
      if line[b][w].tag = o.addr then
        if line[b][w].epoch = o.epoch then
          own := w;
        elsif source = WAYS then
          source := w;
        elsif line[b][w].epoch > line[b][source].epoch then
          source := w;
        endif;
      endif;
    elsif free = WAYS then
      free := w;
    endif;
  end;

  if own != WAYS then
    -- coalesce
    if !line[b][own].member[o.epoch] then
      error "write merged into a line already issued to the drain";
    endif;
    for k : byte_t do
      if o.be[k] then
        line[b][own].data[k] := o.id;
        line[b][own].mask[k] := true;
      endif;
    end;
    queue[i].state := SECURED;
    undefine queue[i].epoch;

  elsif free != WAYS then
    -- allocate, seeded from the newest older line
    alias l : line[b][free] do
      if source != WAYS then
        l.data := line[b][source].data;
        l.mask := line[b][source].mask;
      else
        for k : byte_t do
          l.data[k] := 0;
          l.mask[k] := false;
        end;
      endif;
      for k : byte_t do
        if o.be[k] then
          l.data[k] := o.id;
          l.mask[k] := true;
        endif;
      end;
      l.valid := true;
      l.tag := o.addr;
      l.epoch := o.epoch;
      l.member[o.epoch] := true;
    end;
    if alloc_count[o.epoch] = LINES then
      error "allocation count overflow";
    endif;
    alloc_count[o.epoch] := alloc_count[o.epoch] + 1;
    queue[i].state := SECURED;
    undefine queue[i].epoch;

  else
    park(b, i);
  endif;
end;

procedure process_lookup(b : bank_t);
var best : way_or_none_t;
    hit : boolean;
begin
  if lookup_state != LOOKUP_IN_BANK then
    error "lookup operation with no lookup in flight";
  endif;

  best := WAYS;
  for w : way_t do
    if line[b][w].valid then
      if line[b][w].tag = lookup_addr then
        if best = WAYS then
          best := w;
        elsif line[b][w].epoch > line[b][best].epoch then
          best := w;
        endif;
      endif;
    endif;
  end;

  -- each byte holds the newest write accepted before the lookup, or the controller already has it
  for k : byte_t do
    hit := false;
    if best != WAYS then
      hit := line[b][best].mask[k];
    endif;
    if hit then
      if line[b][best].data[k] < lookup_seen[k] then
        error "lookup returned an older write than one accepted before it";
      endif;
    elsif controller_view(lookup_addr, k) < lookup_seen[k] then
      error "lookup lost a write accepted before it";
    endif;
  end;

  lookup_state := LOOKUP_IDLE;
  undefine lookup_addr;
  undefine lookup_seen;
end;

-- RETIREMENT

function tail_can_retire() : boolean;
begin
  return head != TAIL & !write_in_flight(TAIL) & !member_in_epoch(TAIL)
    & !exists k : skid_index_t do k < skid_count & skid[k].epoch = TAIL end
    & alloc_count[TAIL] = 0 & sent_count[TAIL] = 0;
end;

-- Epoch numbers are counted from the tail, so retirement renumbers every epoch down by one.
-- The design uses numbers only relative to the tail, and this removes EPOCHS copies of every state.
procedure retire();
begin
  if exists b : bank_t do exists w : way_t do line[b][w].valid & line[b][w].epoch = TAIL end end then
    error "epoch retired with a line still in the buffer";
  endif;
  if controller_count != 0 then
    error "epoch retired before every line was acknowledged";
  endif;
  if lost_count != 0 then
    error "epoch retired with an acknowledgment that never came";
  endif;

  for e : epoch_t do
    if e + 1 < EPOCHS then
      alloc_count[e] := alloc_count[e + 1];
      sent_count[e] := sent_count[e + 1];
    endif;
  end;
  alloc_count[EPOCHS - 1] := 0;
  sent_count[EPOCHS - 1] := 0;

  for b : bank_t do
    for w : way_t do
      for e : epoch_t do
        if e + 1 < EPOCHS then
          line[b][w].member[e] := line[b][w].member[e + 1];
        endif;
      end;
      line[b][w].member[EPOCHS - 1] := false;
      if line[b][w].valid then
        line[b][w].epoch := line[b][w].epoch - 1;
      endif;
    end;
    for k : pipe_index_t do
      if k < pipe[b].count then
        if pipe[b].op[k].kind = OP_WRITE then
          pipe[b].op[k].epoch := pipe[b].op[k].epoch - 1;
        endif;
      endif;
    end;
  end;

  for i : queue_index_t do
    if i < queue_count then
      if queue[i].state = DISPATCHED then
        queue[i].epoch := queue[i].epoch - 1;
      endif;
    endif;
  end;
  for k : skid_index_t do
    if k < skid_count then
      skid[k].epoch := skid[k].epoch - 1;
    endif;
  end;
  head := head - 1;
end;

-- STEP CONDITIONS

function can_dispatch(i : queue_index_t) : boolean;
begin
  return i < queue_count & queue[i].state = PENDING & first_pending(i) & has_bytes(queue[i])
    & !barrier_ahead(i) & !queue[i].close_ahead
    & (queue[i].parked -> set_has_free_way(bank_of(queue[i].addr)))
    & pipe[bank_of(queue[i].addr)].count < PIPE;
end;

function can_issue(b : bank_t; w : way_t; held : boolean) : boolean;
begin
  return drain_open() & skid_count < SKID & first_candidate(b, w, drain_epoch())
    & (FIX_HOLD_STOPS_ISSUE -> !held);
end;

-- dr_valid is held low for lines read ahead from the next epoch until the tail retires.
function can_hand_over(held : boolean) : boolean;
begin
  return skid_count > 0 & skid[0].epoch = TAIL & (FIX_HOLD_KEEPS_HANDOVER | !held);
end;

function idle_close_possible() : boolean;
begin
  return IDLE_TIMER & !close_request & head_holds_line();
end;

function ack_accepted(e : epoch_t) : boolean;
begin
  return e = TAIL & sent_count[TAIL] != 0;
end;

-- SETTLE

-- Entries leaving the queue, closes and retirement happen in the RTL as soon as their conditions
-- hold. The model takes them at once after every step rather than interleaving them.
procedure settle();
var changed : boolean;
begin
  changed := true;
  while changed do
    changed := false;

    -- barrier alone
    for i : queue_index_t do
      if i < queue_count & !changed then
        if queue[i].state = PENDING & first_pending(i) & !has_bytes(queue[i]) then
          queue[i].state := SECURED;
          changed := true;
        endif;
      endif;
    end;

    -- oldest entry leaves
    if queue_count > 0 then
      if queue[0].state = SECURED & (queue[0].barrier -> can_close()) then
        if queue[0].barrier then
          close_epoch();
        endif;
        remove_entry(0);
        changed := true;
      endif;
    endif;

    -- implicit close ahead of a parked write
    if queue_count > 0 then
      if queue[0].state = PENDING & queue[0].close_ahead & (!head_holds_line() | can_close()) then
        if head_holds_line() then
          close_epoch();
        endif;
        queue[0].close_ahead := false;
        changed := true;
      endif;
    endif;

    -- flush or idle close
    if close_request & queue_count = 0 & (!head_holds_line() | can_close()) then
      if head_holds_line() then
        close_epoch();
      endif;
      close_request := false;
      changed := true;
    endif;

    if tail_can_retire() then
      retire();
      changed := true;
    endif;
  end;

  if drained() then
    if exists a : addr_t do exists k : byte_t do media[a][k] != newest[a][k] end end then
      error "drained media differs from the newest write of some byte";
    endif;
  endif;
end;

startstate
begin
  undefine queue;
  queue_count := 0;
  close_request := false;
  next_id := 1;

  for b : bank_t do
    for w : way_t do
      for e : epoch_t do
        line[b][w].member[e] := false;
      end;
      free_line(b, w);
    end;
    undefine pipe[b].op;
    pipe[b].count := 0;
  end;

  head := TAIL;
  for e : epoch_t do
    alloc_count[e] := 0;
    sent_count[e] := 0;
  end;

  undefine skid;
  skid_count := 0;
  hold := false;
  undefine controller;
  controller_count := 0;
  lost_count := 0;

  for a : addr_t do
    for k : byte_t do
      media[a][k] := 0;
      newest[a][k] := 0;
    end;
  end;

  lookup_state := LOOKUP_IDLE;
  undefine lookup_addr;
  undefine lookup_seen;
end;

-- HOST

-- Merges and seeds are checked in bank 0, so the address of bank 1 takes byte 0 only.
ruleset a : addr_t; enables : 1..2; barrier : boolean do
  rule "host write"
    queue_count < QUEUE & !close_request & next_id <= WRITES & (a = 1 -> enables = 1)
  ==>
  begin
    alias e : queue[queue_count] do
      e.state := PENDING;
      e.addr := a;
      e.be[0] := enables % 2 = 1;
      e.be[1] := enables >= 2;
      e.barrier := barrier;
      e.id := next_id;
      e.parked := false;
      e.close_ahead := false;
      for k : byte_t do
        if e.be[k] then
          newest[a][k] := next_id;
        endif;
      end;
    end;
    queue_count := queue_count + 1;
    next_id := next_id + 1;
    settle();
  end;
end;

rule "host barrier alone"
  queue_count < QUEUE & !close_request & next_id <= WRITES
==>
begin
  alias e : queue[queue_count] do
    e.state := PENDING;
    for k : byte_t do
      e.be[k] := false;
    end;
    e.barrier := true;
    e.id := 0;
    e.parked := false;
    e.close_ahead := false;
  end;
  queue_count := queue_count + 1;
  next_id := next_id + 1;
  settle();
end;

-- A lookup is accepted in the cycle that it is dispatched. Holding it at the port first only
-- makes the set of writes that it must see smaller.
ruleset a : addr_t do
  rule "host lookup"
    lookup_state = LOOKUP_IDLE & pipe[bank_of(a)].count < PIPE & !lookup_blocked(a)
  ==>
  var o : op_t;
  begin
    lookup_state := LOOKUP_IN_BANK;
    lookup_addr := a;
    lookup_seen := newest[a];
    undefine o;
    o.kind := OP_LOOKUP;
    push_op(bank_of(a), o);
  end;
end;

rule "host flush"
  !close_request
==>
begin
  close_request := true;
  settle();
end;

rule "idle timer expires"
  idle_close_possible()
==>
begin
  close_request := true;
  settle();
end;

-- INGRESS

ruleset i : queue_index_t do
  rule "ingress dispatch"
    can_dispatch(i)
  ==>
  var o : op_t;
  begin
    queue[i].state := DISPATCHED;
    queue[i].epoch := head;
    queue[i].parked := false;
    undefine o;
    o.kind := OP_WRITE;
    o.id := queue[i].id;
    o.addr := queue[i].addr;
    o.be := queue[i].be;
    o.epoch := head;
    push_op(bank_of(o.addr), o);
  end;
end;

-- BANK PIPELINES

ruleset b : bank_t do
  rule "bank completes operation"
    pipe[b].count > 0
  ==>
  var o : op_t;
  begin
    o := pipe[b].op[0];
    pop_op(b);
    if o.kind = OP_WRITE then
      process_write(b, o);
    else
      process_lookup(b);
    endif;
    settle();
  end;
end;

-- DRAIN

-- The line is read when it is issued. Once no write of its epoch can be in flight nothing
-- changes it before the bank read, and without that fix the coalesce check still fires.
ruleset b : bank_t; w : way_t do
  rule "drain issue"
    can_issue(b, w, hold)
  ==>
  var e : epoch_t;
  begin
    if hold then
      error "line taken from the banks while the drain is held";
    endif;
    e := drain_epoch();
    if exists k : skid_index_t do k < skid_count & skid[k].bank = b & skid[k].way = w end then
      error "line issued to the drain twice";
    endif;
    line[b][w].member[e] := false;

    alias s : skid[skid_count] do
      s.bank := b;
      s.way := w;
      s.addr := line[b][w].tag;
      s.data := line[b][w].data;
      s.mask := line[b][w].mask;
      s.epoch := e;
    end;
    skid_count := skid_count + 1;
    settle();
  end;
end;

rule "drain handshake"
  can_hand_over(hold)
==>
begin
  -- order against older epochs
  if exists k : line_index_t do k < controller_count & controller[k].epoch != skid[0].epoch end
     | exists b : bank_t do exists w : way_t do
       line[b][w].valid & line[b][w].epoch < skid[0].epoch end end
     | exists i : queue_index_t do
       i < queue_count & queue[i].state = DISPATCHED & queue[i].epoch < skid[0].epoch end then
    error "line sent before every line of an older epoch was acknowledged";
  endif;
  if exists k : line_index_t do k < controller_count & controller[k].addr = skid[0].addr end then
    error "line drained twice";
  endif;

  controller[controller_count] := skid[0];
  controller_count := controller_count + 1;

  if sent_count[TAIL] = LINES then
    error "sent count overflow";
  endif;
  sent_count[TAIL] := sent_count[TAIL] + 1;

  if !line[skid[0].bank][skid[0].way].valid then
    error "handshake of a line whose way is already free";
  endif;
  free_line(skid[0].bank, skid[0].way);

  for k : skid_index_t do
    if k + 1 < skid_count then
      skid[k] := skid[k + 1];
    endif;
  end;
  undefine skid[skid_count - 1];
  skid_count := skid_count - 1;
  settle();
end;

-- CONTROLLER

procedure write_media_and_pop(d : drained_line_t);
begin
  for b : byte_t do
    if d.mask[b] then
      if d.data[b] < media[d.addr][b] then
        error "writes to one line reached the media out of order";
      endif;
      media[d.addr][b] := d.data[b];
    endif;
  end;

  for j : line_index_t do
    if j + 1 < controller_count then
      controller[j] := controller[j + 1];
    endif;
  end;
  undefine controller[controller_count - 1];
  controller_count := controller_count - 1;
end;

-- Only lines of the tail are ever at the controller, and the design counts their
-- acknowledgments without telling them apart, so they are taken in arrival order.
rule "controller writes media and acknowledges"
  controller_count > 0
==>
var d : drained_line_t;
begin
  d := controller[0];
  write_media_and_pop(d);

  if ack_accepted(d.epoch) then
    if alloc_count[TAIL] = 0 then
      error "more lines acknowledged than allocated";
    endif;
    sent_count[TAIL] := sent_count[TAIL] - 1;
    alloc_count[TAIL] := alloc_count[TAIL] - 1;
  else
    error "acknowledgment of a delivered line refused";
  endif;
  settle();
end;

-- The line reaches the media but its acknowledgment is never returned, so the tail keeps its
-- counts for it. This is a fault of the controller, and the block has no time-out for it.
rule "controller writes media and loses the acknowledgment"
  controller_count > 0 & lost_count < LOST_ACKS
==>
begin
  write_media_and_pop(controller[0]);
  lost_count := lost_count + 1;
  settle();
end;

-- Spurious and stale acknowledgments name an epoch with no line at the controller. They must be
-- counted as errors and leave the state alone, apart from ACK_ERROR. After a lost acknowledgment
-- the block still counts a tail line at the controller, and one more acknowledgment for the tail
-- would be the lost one arriving late, which this model excludes.
ruleset e : epoch_t do
  rule "spurious acknowledgment"
    !exists k : line_index_t do k < controller_count & controller[k].epoch = e end
    & (lost_count != 0 -> e != TAIL)
  ==>
  begin
    if ack_accepted(e) then
      error "spurious acknowledgment accepted";
    endif;
    if HOLD_ON_ERROR then
      hold := true;
    endif;
  end;
end;

-- HOLD

-- The hold register lags ACK_ERROR by one edge. A line taken in that edge is the same here as
-- one taken before the rejection, because a rejection changes nothing else. A release stands for
-- ACK_ERROR cleared or bit 2 written 0, and a rejection can come in every state, so the hold
-- also starts at every step, as a write that sets bit 2 after the error would start it.
rule "hold released"
  hold
==>
begin
  hold := false;
end;

-- PROPERTIES

function progress_possible(held : boolean) : boolean;
begin
  return exists i : queue_index_t do can_dispatch(i) end
    | exists b : bank_t do pipe[b].count > 0 end
    | exists b : bank_t do exists w : way_t do can_issue(b, w, held) end end
    | can_hand_over(held)
    | controller_count > 0
    | idle_close_possible();
end;

-- No step of this model other than the host's, a rejection and a release repeats without moving
-- an entry or a line on. Once the host stops the buffer therefore drains if some such step is
-- possible in every state short of it, with the hold as it stands or after its release.
invariant "buffer drains once the host stops"
  lost_count != 0 | drained() | progress_possible(hold) | (hold & progress_possible(false));

-- With the hold kept, the steps that remain end in a state with none possible, and there every
-- line taken from the banks must have been handed over (DRAIN_HELD).
invariant "DRAIN_HELD reached while the hold is kept"
  hold & !progress_possible(true) & lost_count = 0 -> skid_count = 0;

-- LOST ACKNOWLEDGMENT

-- The tail lacks only its lost acknowledgments. Lines of later epochs wait in the banks, or in
-- the drain once read ahead, and the block has nothing else left to do.
function waiting_for_lost_ack() : boolean;
begin
  return lost_count != 0 & controller_count = 0
    & sent_count[TAIL] = lost_count & alloc_count[TAIL] = lost_count
    & head != TAIL & !write_in_flight(TAIL) & !member_in_epoch(TAIL)
    & !exists k : skid_index_t do k < skid_count & skid[k].epoch = TAIL end;
end;

invariant "block stops only for the lost acknowledgment"
  lost_count = 0 | drained() | progress_possible(hold) | (hold & progress_possible(false))
  | waiting_for_lost_ack();

invariant "DRAIN_HELD stays 0 while a line read ahead waits for the tail"
  hold & lost_count != 0 & read_ahead_waiting() -> !drain_held();

invariant "kept hold after a lost acknowledgment ends in DRAIN_HELD or with a line read ahead"
  hold & lost_count != 0 & !progress_possible(true) -> drain_held() | read_ahead_waiting();

invariant "no write lost after a lost acknowledgment"
  LOST_ACKS = 0 | forall a : addr_t do forall k : byte_t do newest_kept(a, k) end end;
