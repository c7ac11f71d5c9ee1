const
  -- FIXES
  FIX_LOOKUP_WAITS_FOR_WAY : true;       -- a lookup waits until a matching write is secured, not just dispatched
  FIX_AGED_BEATS_LOOKUP : true;          -- a write or drain that has waited AGE cycles goes before lookups

  -- SIZES
  EPOCHS : 2;
  WAYS : 2;                              -- one set
  ADDRESSES : 2;                         -- both tags fall in that set
  BYTES : 2;
  QUEUE : 2;
  LOOKUP_PORT : 2;
  LOOKUPS : LOOKUP_PORT + 3;             -- lookups in flight, port and pipeline together
  SKID : 2;
  WRITES : 3;                            -- host writes a run, each with its own data value
  AGE : 2;                               -- 8 in the design
  WAIT_LIMIT : AGE + 2;                  -- an aged request can lose once more, to an aged drain

  DEADLOCK_CHECK : true;

  LOOKUP_ADDR : 0;

type
  way_t : 0..WAYS-1;
  way_or_none_t : 0..WAYS;
  addr_t : 0..ADDRESSES-1;
  byte_t : 0..BYTES-1;
  slot_t : 0..EPOCHS-1;                  -- epoch numbers wrap at EPOCHS here, so number and slot agree
  id_t : 0..WRITES;                      -- data value of a byte, 0 when never written
  index_t : 0..QUEUE-1;
  queue_count_t : 0..QUEUE;
  line_count_t : 0..WAYS;
  skid_index_t : 0..SKID-1;
  skid_count_t : 0..SKID;
  wait_t : 0..WAIT_LIMIT-1;

  bytes_t : array[byte_t] of id_t;
  mask_t : array[byte_t] of boolean;

  input_t : enum {INPUT_NONE, INPUT_BYTE_0, INPUT_BYTE_1, INPUT_OTHER_LINE, INPUT_BARRIER};

  entry_t : record
    state : enum {EMPTY, PENDING, DISPATCHED, SECURED};
    addr : addr_t;
    be : mask_t;
    barrier : boolean;
    id : id_t;
    slot : slot_t;
    parked : boolean;
    close_ahead : boolean;
  end;

  kind_t : enum {OP_NONE, OP_WRITE, OP_LOOKUP, OP_DRAIN};

  op_t : record
    kind : kind_t;
    addr : addr_t;                       -- write
    slot : slot_t;                       -- write and drain
    index : index_t;                     -- write
    way : way_t;                         -- drain
    seen : bytes_t;                      -- lookup, for the checks only
  end;

  tag_entry_t : record
    tag : addr_t;
    slot : slot_t;
  end;

  tag_row_t : array[way_t] of tag_entry_t;

  compare_stage_t : record
    op : op_t;
    row : tag_row_t;                     -- tag macro output
  end;

  merge_stage_t : record
    op : op_t;
    parked : boolean;
    allocated : boolean;
    seed : boolean;
    hit : boolean;
    dst : way_t;
    tag : addr_t;                        -- drain
    be : mask_t;                         -- merge register
    data : bytes_t;
    old_data : bytes_t;                  -- data and mask macro output
    old_mask : mask_t;
  end;

  return_stage_t : record
    kind : kind_t;
    addr : addr_t;
    data : bytes_t;
    mask : mask_t;
    slot : slot_t;
    way : way_t;
  end;

  data_row_t : record
    data : bytes_t;
    mask : mask_t;
  end;

  drained_line_t : record
    addr : addr_t;
    data : bytes_t;
    mask : mask_t;
    slot : slot_t;
    way : way_t;
  end;

var
  -- INGRESS
  queue : array[index_t] of entry_t;
  oldest : index_t;
  wr_ready : boolean;
  next_id : 1..WRITES+1;

  -- LOOKUP PORT
  lookup_count : 0..LOOKUP_PORT;
  lk_req_ready : boolean;

  -- BANK PIPELINE
  request : op_t;
  compare : compare_stage_t;
  merge : merge_stage_t;
  result : return_stage_t;

  -- BANK TABLES
  tag_macro : tag_row_t;
  data_macro : array[way_t] of data_row_t;
  line_valid : array[way_t] of boolean;
  member : array[slot_t] of array[way_t] of boolean;
  cand_valid : boolean;
  cand_line : way_t;
  row_nonempty : array[slot_t] of boolean;
  free_valid : boolean;
  free_line : way_t;

  -- DRAIN
  skid : array[skid_index_t] of drained_line_t;
  skid_count : skid_count_t;

  -- EPOCHS
  head : slot_t;
  tail : slot_t;
  alloc_count : array[slot_t] of line_count_t;
  sent_count : array[slot_t] of line_count_t;

  -- CONTROLLER AND MEDIA
  controller : array[way_t] of drained_line_t;
  controller_count : line_count_t;
  media : array[addr_t] of bytes_t;

  -- CHECKS
  newest : array[addr_t] of bytes_t;
  write_wait : wait_t;                   -- also the age that the design keeps
  drain_wait : wait_t;

-- FUNCTIONS

function position(i : index_t) : index_t;
begin
  return (i + QUEUE - oldest) % QUEUE;
end;

function queue_count() : queue_count_t;
var n : queue_count_t;
begin
  n := 0;
  for i : index_t do
    if queue[i].state != EMPTY then
      n := n + 1;
    endif;
  end;
  return n;
end;

function has_bytes(i : index_t) : boolean;
begin
  return exists b : byte_t do queue[i].be[b] end;
end;

function age(s : slot_t) : slot_t;
begin
  return (s + EPOCHS - tail) % EPOCHS;
end;

function can_close() : boolean;
begin
  return (head + EPOCHS - tail) % EPOCHS < EPOCHS - 1;
end;

function write_in_flight(s : slot_t) : boolean;
begin
  return exists i : index_t do queue[i].state = DISPATCHED & queue[i].slot = s end;
end;

function drains_in_flight() : 0..4;
var n : 0..4;
begin
  n := 0;
  if request.kind = OP_DRAIN then n := n + 1; endif;
  if compare.op.kind = OP_DRAIN then n := n + 1; endif;
  if merge.op.kind = OP_DRAIN then n := n + 1; endif;
  if result.kind = OP_DRAIN then n := n + 1; endif;
  return n;
end;

function lookups_in_flight() : 0..LOOKUP_PORT+3;
begin
  return lookup_count + (request.kind = OP_LOOKUP ? 1 : 0) + (compare.op.kind = OP_LOOKUP ? 1 : 0)
    + (merge.op.kind = OP_LOOKUP ? 1 : 0);
end;

function drain_of_slot_pending(s : slot_t) : boolean;
begin
  return (request.kind = OP_DRAIN & request.slot = s)
    | (compare.op.kind = OP_DRAIN & compare.op.slot = s)
    | (merge.op.kind = OP_DRAIN & merge.op.slot = s)
    | (result.kind = OP_DRAIN & result.slot = s)
    | exists k : skid_index_t do k < skid_count & skid[k].slot = s end;
end;

-- Tail, or the next epoch once every line of the tail has been issued.
function drain_slot() : slot_t;
begin
  if !row_nonempty[tail] & !write_in_flight(tail) then
    return (tail + 1) % EPOCHS;
  endif;
  return tail;
end;

function drain_open() : boolean;
begin
  return tail != head & drain_slot() != head & !write_in_flight(drain_slot());
end;

function lookup_blocked() : boolean;
begin
  return exists i : index_t do
    queue[i].state != EMPTY & has_bytes(i) & queue[i].addr = LOOKUP_ADDR
    & (FIX_LOOKUP_WAITS_FOR_WAY -> queue[i].state != SECURED)
    & (!FIX_LOOKUP_WAITS_FOR_WAY -> queue[i].state = PENDING)
  end;
end;

function dr_valid() : boolean;
begin
  return skid_count > 0 & skid[0].slot = tail;
end;

function controller_view(a : addr_t; b : byte_t) : id_t;
var value : id_t;
begin
  value := media[a][b];
  for k : way_t do
    if k < controller_count then
      if controller[k].addr = a & controller[k].mask[b] & controller[k].data[b] > value then
        value := controller[k].data[b];
      endif;
    endif;
  end;
  return value;
end;

-- Nothing in flight and no closed epoch left in the buffer.
function quiescent() : boolean;
begin
  return queue_count() = 0 & lookup_count = 0 & tail = head
    & request.kind = OP_NONE & compare.op.kind = OP_NONE & merge.op.kind = OP_NONE
    & result.kind = OP_NONE & skid_count = 0 & controller_count = 0 & !free_valid;
end;

procedure clear_op(var o : op_t);
begin
  undefine o;
  o.kind := OP_NONE;
end;

-- CHECKS

-- Each byte holds the newest write secured before the lookup was dispatched, or the
-- controller already has it. The check is made on the macro output, which the return
-- register only passes on, so a lookup never occupies that register here.
procedure check_lookup(m : merge_stage_t);
var hit : boolean;
begin
  for k : byte_t do
    hit := m.hit & m.old_mask[k];
    if hit then
      if m.old_data[k] < m.op.seen[k] then
        error "lookup returned an older write than one accepted before it";
      endif;
    elsif controller_view(LOOKUP_ADDR, k) < m.op.seen[k] then
      error "lookup lost a write accepted before it";
    endif;
  end;
end;

procedure check_quiescent();
var best : way_or_none_t;
begin
  for a : addr_t do
    best := WAYS;
    for w : way_t do
      if line_valid[w] then
        if tag_macro[w].tag = a then
          if best = WAYS then
            best := w;
          elsif age(tag_macro[w].slot) > age(tag_macro[best].slot) then
            best := w;
          endif;
        endif;
      endif;
    end;
    for k : byte_t do
      if best != WAYS & data_macro[best].mask[k] then
        if data_macro[best].data[k] != newest[a][k] then
          error "buffer lost a write";
        endif;
      elsif media[a][k] != newest[a][k] then
        error "write lost on its way to the media";
      endif;
    end;
  end;
end;

-- CLOCK

procedure clock(write_in : input_t; lookup_in : boolean; dr_ready : boolean; ack_in : boolean);
var
  -- results of the stages this cycle
  handshake : boolean;
  kill : boolean;
  write_done : boolean;
  write_parked : boolean;
  result_index : index_t;
  data_write : boolean;
  data_read : boolean;
  tag_write : boolean;
  tag_read : boolean;
  next_result : return_stage_t;
  next_merge : merge_stage_t;
  next_compare : compare_stage_t;
  next_request : op_t;
  set_valid : way_or_none_t;
  set_member_slot : slot_t;

  -- compare
  own : way_or_none_t;
  source : way_or_none_t;
  free : way_or_none_t;
  best : way_or_none_t;

  -- scheduler
  lookup_request : boolean;
  write_request : boolean;
  drain_request : boolean;
  write_index : index_t;
  write_aged : boolean;
  drain_aged : boolean;
  grant : kind_t;
  pick : slot_t;

  -- epochs and ingress
  close : boolean;
  retire : boolean;
  i : index_t;
  count : queue_count_t;
  new_write : entry_t;
  d : drained_line_t;
begin
  handshake := dr_valid() & dr_ready;

  -- MERGE STAGE
  undefine next_result;
  next_result.kind := OP_NONE;
  write_done := false;
  write_parked := false;
  data_write := false;
  undefine result_index;
  switch merge.op.kind
    case OP_WRITE:
      result_index := merge.op.index;
      if merge.parked then
        write_parked := true;
      else
        write_done := true;
        data_write := true;
      endif;
    case OP_LOOKUP:
      check_lookup(merge);
    case OP_DRAIN:
      next_result.kind := OP_DRAIN;
      next_result.addr := merge.tag;
      next_result.data := merge.old_data;
      next_result.mask := merge.old_mask;
      next_result.slot := merge.op.slot;
      next_result.way := merge.op.way;
  endswitch;

  -- The write dispatched in the cycle that a write parks is dropped, and the ingress recalls it.
  kill := merge.op.kind = OP_WRITE & merge.parked & request.kind = OP_WRITE;

  -- COMPARE STAGE
  undefine next_merge;
  next_merge.op := compare.op;
  data_read := false;
  tag_write := false;
  set_valid := WAYS;
  undefine set_member_slot;
  switch compare.op.kind
    case OP_WRITE:
      own := WAYS;
      source := WAYS;
      free := WAYS;
      for w : way_t do
        if line_valid[w] then
          if compare.row[w].tag = compare.op.addr then
            if compare.row[w].slot = compare.op.slot then
              own := w;
            elsif source = WAYS then
              source := w;
            elsif age(compare.row[w].slot) > age(compare.row[source].slot) then
              source := w;
            endif;
          endif;
        elsif free = WAYS then
          free := w;
        endif;
      end;

      next_merge.parked := false;
      next_merge.allocated := false;
      next_merge.seed := false;
      if own != WAYS then
        if !member[compare.op.slot][own] then
          error "write merged into a line already issued to the drain";
        endif;
        next_merge.dst := own;
        next_merge.seed := true;
        source := own;
      elsif free != WAYS then
        next_merge.dst := free;
        next_merge.allocated := true;
        next_merge.seed := source != WAYS;
        tag_write := true;
      else
        next_merge.parked := true;
      endif;

      if !next_merge.parked then
        set_valid := next_merge.dst;
        set_member_slot := compare.op.slot;
      endif;
      if next_merge.seed then
        data_read := true;
        next_merge.old_data := data_macro[source].data;
        next_merge.old_mask := data_macro[source].mask;
      endif;

      -- merge register from the ingress data bus
      next_merge.be := queue[compare.op.index].be;
      for k : byte_t do
        next_merge.data[k] := queue[compare.op.index].id;
      end;

    case OP_LOOKUP:
      best := WAYS;
      for w : way_t do
        if line_valid[w] then
          if compare.row[w].tag = LOOKUP_ADDR then
            if best = WAYS then
              best := w;
            elsif age(compare.row[w].slot) > age(compare.row[best].slot) then
              best := w;
            endif;
          endif;
        endif;
      end;
      next_merge.hit := best != WAYS;
      if best != WAYS then
        data_read := true;
        next_merge.old_data := data_macro[best].data;
        next_merge.old_mask := data_macro[best].mask;
      endif;

    case OP_DRAIN:
      if !line_valid[compare.op.way] then
        error "drain read a free way";
      endif;
      if compare.row[compare.op.way].slot != compare.op.slot then
        error "drain read a line of another epoch";
      endif;
      next_merge.tag := compare.row[compare.op.way].tag;
      data_read := true;
      next_merge.old_data := data_macro[compare.op.way].data;
      next_merge.old_mask := data_macro[compare.op.way].mask;
  endswitch;

  if data_read & data_write then
    error "data macro read and written in one cycle";
  endif;

  -- REQUEST STAGE
  undefine next_compare;
  next_compare.op := request;
  tag_read := request.kind != OP_NONE;
  if kill then
    clear_op(next_compare.op);
  elsif request.kind != OP_NONE then
    next_compare.row := tag_macro;
  endif;
  if tag_read & tag_write then
    error "tag macro read and written in one cycle";
  endif;

  -- SCHEDULER
  lookup_request := lookup_count > 0 & !lookup_blocked();

  write_request := false;
  undefine write_index;
  if !write_parked then
    for p : index_t do
      i := (oldest + p) % QUEUE;
      if queue[i].state = PENDING & !write_request
         & !exists q : index_t do position(q) < p & queue[q].state = PENDING end then
        -- oldest pending entry
        if has_bytes(i) & !queue[i].close_ahead
           & !exists q : index_t do
               position(q) < p & queue[q].state != EMPTY & queue[q].barrier end
           & (queue[i].parked -> exists w : way_t do !line_valid[w] end) then
          write_request := true;
          write_index := i;
        endif;
      endif;
    end;
  endif;

  pick := drain_slot();
  drain_request := cand_valid & drain_open() & request.kind != OP_DRAIN
    & drains_in_flight() + skid_count < SKID;

  write_aged := FIX_AGED_BEATS_LOOKUP & write_wait >= AGE;
  drain_aged := FIX_AGED_BEATS_LOOKUP & drain_wait >= AGE;

  grant := OP_NONE;
  if request.kind != OP_WRITE then
    if drain_request & drain_aged then
      grant := OP_DRAIN;
    elsif write_request & write_aged then
      grant := OP_WRITE;
    elsif lookup_request then
      grant := OP_LOOKUP;
    elsif write_request then
      grant := OP_WRITE;
    elsif drain_request then
      grant := OP_DRAIN;
    endif;
  endif;

  clear_op(next_request);
  switch grant
    case OP_WRITE:
      next_request.kind := OP_WRITE;
      next_request.addr := queue[write_index].addr;
      next_request.slot := head;
      next_request.index := write_index;
    case OP_LOOKUP:
      next_request.kind := OP_LOOKUP;
      next_request.seen := newest[LOOKUP_ADDR];
    case OP_DRAIN:
      if !member[pick][cand_line] then
        error "drain candidate is not a member of the drain epoch";
      endif;
      if exists k : skid_index_t do k < skid_count & skid[k].way = cand_line end
         | (compare.op.kind = OP_DRAIN & compare.op.way = cand_line)
         | (merge.op.kind = OP_DRAIN & merge.op.way = cand_line)
         | (result.kind = OP_DRAIN & result.way = cand_line) then
        error "line issued to the drain twice";
      endif;
      next_request.kind := OP_DRAIN;
      next_request.slot := pick;
      next_request.way := cand_line;
  endswitch;

  -- waiting and age counters
  if write_request & grant != OP_WRITE then
    if write_wait = WAIT_LIMIT - 1 then
      error "write starved at its bank";
    endif;
    write_wait := write_wait + 1;
  else
    write_wait := 0;
  endif;
  if drain_request & grant != OP_DRAIN then
    if drain_wait = WAIT_LIMIT - 1 then
      error "drain starved at its bank";
    endif;
    drain_wait := drain_wait + 1;
  else
    drain_wait := 0;
  endif;

  -- EPOCH DECISIONS
  -- taken on the registers of this cycle, before any of them loads
  retire := tail != head & !write_in_flight(tail) & !row_nonempty[tail]
    & !drain_of_slot_pending(tail) & alloc_count[tail] = 0 & sent_count[tail] = 0;
  close := false;
  if queue[oldest].state = SECURED & queue[oldest].barrier & can_close() then
    close := true;
  endif;
  if queue[oldest].state = PENDING & queue[oldest].close_ahead & alloc_count[head] != 0
     & can_close() then
    close := true;
  endif;

  -- BANK TABLES
  if data_write then
    for k : byte_t do
      if merge.be[k] then
        data_macro[merge.dst].data[k] := merge.data[k];
        data_macro[merge.dst].mask[k] := true;
      elsif merge.seed then
        data_macro[merge.dst].data[k] := merge.old_data[k];
        data_macro[merge.dst].mask[k] := merge.old_mask[k];
      else
        data_macro[merge.dst].data[k] := 0;
        data_macro[merge.dst].mask[k] := false;
      endif;
    end;
  endif;

  -- picker and row flags register the member flops as they were in this cycle
  cand_valid := exists w : way_t do member[pick][w] end;
  undefine cand_line;
  for w : way_t do
    if member[pick][w] & isundefined(cand_line) then
      cand_line := w;
    endif;
  end;
  for s : slot_t do
    row_nonempty[s] := exists w : way_t do member[s][w] end;
  end;

  if free_valid then
    if exists s : slot_t do member[s][free_line] end then
      error "way freed while it is still a drain candidate";
    endif;
    if set_valid = free_line then
      error "way allocated in the cycle that it is freed";
    endif;
    line_valid[free_line] := false;
    undefine tag_macro[free_line];
    undefine data_macro[free_line];
  endif;

  if set_valid != WAYS then
    if next_merge.allocated then
      if line_valid[set_valid] then
        error "write allocated a way that holds a line";
      endif;
      tag_macro[set_valid].tag := compare.op.addr;
      tag_macro[set_valid].slot := compare.op.slot;
    endif;
    line_valid[set_valid] := true;
    member[set_member_slot][set_valid] := true;
  endif;
  if grant = OP_DRAIN then
    member[pick][cand_line] := false;
  endif;

  free_valid := handshake;
  undefine free_line;
  if handshake then
    free_line := skid[0].way;
  endif;

  -- DRAIN AND CONTROLLER
  if handshake then
    if exists k : way_t do k < controller_count & controller[k].addr = skid[0].addr end then
      error "line drained twice";
    endif;
    if exists k : way_t do k < controller_count & controller[k].slot != skid[0].slot end then
      error "line sent before every line of an older epoch was acknowledged";
    endif;
    controller[controller_count] := skid[0];
    controller_count := controller_count + 1;
    if sent_count[tail] = WAYS then
      error "sent count overflow";
    endif;
    sent_count[tail] := sent_count[tail] + 1;
    for k : skid_index_t do
      if k + 1 < skid_count then
        skid[k] := skid[k + 1];
      endif;
    end;
    undefine skid[skid_count - 1];
    skid_count := skid_count - 1;
  endif;
  if result.kind = OP_DRAIN then
    skid[skid_count].addr := result.addr;
    skid[skid_count].data := result.data;
    skid[skid_count].mask := result.mask;
    skid[skid_count].slot := result.slot;
    skid[skid_count].way := result.way;
    skid_count := skid_count + 1;
  endif;

  if ack_in then
    d := controller[0];
    for k : byte_t do
      if d.mask[k] then
        if d.data[k] < media[d.addr][k] then
          error "writes to one line reached the media out of order";
        endif;
        media[d.addr][k] := d.data[k];
      endif;
    end;
    for k : way_t do
      if k + 1 < controller_count then
        controller[k] := controller[k + 1];
      endif;
    end;
    undefine controller[controller_count - 1];
    controller_count := controller_count - 1;
    if d.slot = tail & sent_count[tail] != 0 & alloc_count[tail] != 0 then
      sent_count[tail] := sent_count[tail] - 1;
      alloc_count[tail] := alloc_count[tail] - 1;
    else
      error "acknowledgment of a delivered line refused";
    endif;
  endif;

  -- EPOCHS
  if write_done & merge.allocated then
    alloc_count[merge.op.slot] := alloc_count[merge.op.slot] + 1;
  endif;
  if retire then
    tail := (tail + 1) % EPOCHS;
  endif;
  if close then
    head := (head + 1) % EPOCHS;
    if alloc_count[head] != 0 | sent_count[head] != 0
       | exists w : way_t do member[head][w] end then
      error "epoch slot reused before its epoch retired";
    endif;
  endif;

  -- INGRESS
  if (write_done | write_parked) & queue[result_index].state != DISPATCHED then
    error "write result for an entry that is not dispatched";
  endif;
  if write_done then
    queue[result_index].state := SECURED;
  endif;
  if write_parked then
    for q : index_t do
      if position(q) > position(result_index) & queue[q].state = DISPATCHED then
        queue[q].state := PENDING;
        undefine queue[q].slot;
      elsif position(q) > position(result_index) & queue[q].state = SECURED & has_bytes(q) then
        error "a later write to the bank was secured before a parked one";
      endif;
    end;
    queue[result_index].state := PENDING;
    queue[result_index].parked := true;
    queue[result_index].close_ahead := true;
    undefine queue[result_index].slot;
  endif;
  if grant = OP_WRITE then
    queue[write_index].state := DISPATCHED;
    queue[write_index].slot := head;
    queue[write_index].parked := false;
  endif;

  -- barrier alone, oldest entry leaving and the close ahead of a parked write
  for p : index_t do
    i := (oldest + p) % QUEUE;
    if queue[i].state = PENDING & !has_bytes(i)
       & !exists q : index_t do position(q) < p & queue[q].state = PENDING end then
      queue[i].state := SECURED;
    endif;
  end;
  if queue[oldest].state = PENDING & queue[oldest].close_ahead
     & (alloc_count[head] = 0 | close) then
    queue[oldest].close_ahead := false;
  endif;
  if queue[oldest].state = SECURED & (!queue[oldest].barrier | close) then
    undefine queue[oldest];
    queue[oldest].state := EMPTY;
    oldest := (oldest + 1) % QUEUE;
  endif;

  if write_in != INPUT_NONE then
    undefine new_write;
    new_write.state := PENDING;
    new_write.parked := false;
    new_write.close_ahead := false;
    new_write.barrier := write_in = INPUT_BARRIER;
    for k : byte_t do
      new_write.be[k] := false;
    end;
    if write_in = INPUT_BARRIER then
      new_write.id := 0;
    else
      new_write.id := next_id;
      new_write.addr := 0;
      if write_in = INPUT_OTHER_LINE then
        new_write.addr := 1;
      endif;
      new_write.be[0] := write_in != INPUT_BYTE_1;
      new_write.be[1] := write_in = INPUT_BYTE_1;
      for k : byte_t do
        if new_write.be[k] then
          newest[new_write.addr][k] := next_id;
        endif;
      end;
      next_id := next_id + 1;
    endif;
    count := queue_count();
    queue[(oldest + count) % QUEUE] := new_write;
  endif;
  wr_ready := queue_count() < QUEUE;

  -- LOOKUP PORT
  if grant = OP_LOOKUP then
    lookup_count := lookup_count - 1;
  endif;
  if lookup_in then
    lookup_count := lookup_count + 1;
  endif;
  lk_req_ready := lookup_count < LOOKUP_PORT;

  -- PIPELINE REGISTERS
  result := next_result;
  merge := next_merge;
  compare := next_compare;
  request := next_request;

  if quiescent() then
    check_quiescent();
  endif;
end;

startstate
begin
  undefine queue;
  for i : index_t do
    queue[i].state := EMPTY;
  end;
  oldest := 0;
  wr_ready := true;
  next_id := 1;

  lookup_count := 0;
  lk_req_ready := true;

  clear_op(request);
  undefine compare;
  compare.op.kind := OP_NONE;
  undefine merge;
  merge.op.kind := OP_NONE;
  undefine result;
  result.kind := OP_NONE;

  undefine tag_macro;
  undefine data_macro;
  for w : way_t do
    line_valid[w] := false;
    for s : slot_t do
      member[s][w] := false;
    end;
  end;
  cand_valid := false;
  undefine cand_line;
  for s : slot_t do
    row_nonempty[s] := false;
    alloc_count[s] := 0;
    sent_count[s] := 0;
  end;
  free_valid := false;
  undefine free_line;

  undefine skid;
  skid_count := 0;
  head := 0;
  tail := 0;

  undefine controller;
  controller_count := 0;
  for a : addr_t do
    for k : byte_t do
      media[a][k] := 0;
      newest[a][k] := 0;
    end;
  end;
  write_wait := 0;
  drain_wait := 0;
end;

-- Barriers come alone here, since a write that carries one only adds its entry to the queue.
-- Merges and seeds are checked on the looked-up line, so the other line takes byte 0 only.
ruleset write_in : input_t; lookup_in : boolean; dr_ready : boolean; ack_in : boolean do
  rule "clock"
    (write_in != INPUT_NONE -> wr_ready)
    & ((write_in != INPUT_NONE & write_in != INPUT_BARRIER) -> next_id <= WRITES)
    & (lookup_in -> (lk_req_ready & lookups_in_flight() < LOOKUPS))
    & (dr_ready -> dr_valid())
    & (ack_in -> controller_count > 0)
  ==>
  begin
    clock(write_in, lookup_in, dr_ready, ack_in);
  end;
end;

-- PROPERTIES

invariant "a parked write holds no stage of the bank"
  forall i : index_t do
    (queue[i].state = PENDING & queue[i].parked)
      -> !((request.kind = OP_WRITE & request.index = i)
           | (compare.op.kind = OP_WRITE & compare.op.index = i)
           | (merge.op.kind = OP_WRITE & merge.op.index = i & !merge.parked))
  end;

liveness "bank always drains once the host stops"
  !DEADLOCK_CHECK | quiescent();
