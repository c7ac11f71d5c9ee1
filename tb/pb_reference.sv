package pb_reference;

  typedef logic [45:0]  addr_t;
  typedef logic [511:0] data_t;
  typedef logic [63:0]  mask_t;
  typedef logic [3:0]   epoch_t;

  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;
  localparam int     HOLD_LINES = 5;      // four skid queue entries and the port register

  // RECORDS
  typedef struct {
    longint cycle;
    data_t  data;
    mask_t  enables;
    int     segment_low;
    int     segment_high;
    int     barriers_before;
    longint seen;                 // edge at which the write was known to hold a way
  } write_t;

  typedef struct {
    int     first;
    int     last;                 // one past the last write of the line
    bit     plain;
    bit     seeded;
    longint epoch;
    longint handover;
    data_t  data;
    mask_t  mask;
  } line_t;

  typedef struct {
    int index[64];
  } writers_t;

  // A register event is numbered by the edge that samples an acknowledgment counted at the same
  // edge: a rejection by its own sampling edge, a CONTROL write by the edge that meets it.
  typedef struct {
    longint      step;
    logic [31:0] value;
  } control_write_t;

  typedef struct {
    addr_t  address;
    longint accepted;
    longint answered;
    int     request_writes;       // writes of the line accepted before the request
    int     answer_writes;        // writes of the line accepted before the response
    int     newest[64];           // newest write enabling each byte before the request, -1 if none
    bit     hit;
    data_t  data;
    mask_t  mask;
  } lookup_t;

  class reference_model;

    // STATE
    longint   cycle;
    int       failures;
    string    first_failure;
    bit       reported[string];
    bit       exact_epochs;

    write_t   writes[addr_t][$];
    line_t    lines[addr_t][$];
    int       next_write[addr_t];
    int       base_write[addr_t];
    writers_t newest_writer[addr_t];
    data_t    next_value[addr_t];
    lookup_t  deferred[addr_t][$];
    lookup_t  requests[$];

    int       segment;
    int       open_flushes;
    int       barriers;
    longint   alone_barriers[$];

    bit       draining;
    longint   tail_epoch;
    longint   tail_first_write;
    int       outstanding;
    int       outstanding_at_edge;
    int       floor_segment;
    int       ceiling_segment;

    longint   count_writes;
    longint   count_lookups;
    longint   count_hits;
    longint   count_drained;
    longint   count_acks;
    longint   count_ack_errors;
    bit       ack_error;            // CONTROL.ACK_ERROR
    longint   last_rejection;
    int       dropped_lookups;
    int       checked_lookups;

    addr_t    recent_address[$];    // newest writes with enables, oldest first
    int       recent_index[$];

    // DRAIN HOLD STATE
    control_write_t control_writes[$];
    longint   rejections[$];
    bit       hold_on_error;        // CONTROL.HOLD_ON_ERROR
    int       control_in_flight;    // CONTROL writes whose acting edge is not known yet
    bit       control_unknown;      // a CONTROL write of unknown effect since the last core reset
    longint   handshake_edges[$];
    longint   held_reads[$];        // edges that meet STATUS reads with DRAIN_HELD high
    longint   hold_start[$];
    longint   hold_end[$];
    bit       holds_dirty;
    longint   core_reset_edge;

    function new();
      cycle = 0;
      failures = 0;
      first_failure = "";
      exact_epochs = 0;
      segment = 0;
      open_flushes = 0;
      dropped_lookups = 0;
      checked_lookups = 0;
      control_in_flight = 0;
      core_reset_edge = -1;
      clear_core();
    endfunction

    // Repeats of a message that starts the same way are counted but not printed.
    function void fail(string text);
      string key = text.substr(0, (text.len() > 24) ? 23 : text.len() - 1);
      if (!reported.exists(key) && reported.num() < 40)
        $display("ERROR cycle %0d: %s", cycle, text);
      reported[key] = 1;
      if (failures == 0)
        first_failure = text;
      failures++;
    endfunction

    function data_t expand(mask_t mask);
      data_t bits;
      for (int i = 0; i < 64; i++)
        bits[8*i +: 8] = {8{mask[i]}};
      return bits;
    endfunction

    function void ensure(addr_t address);
      writers_t none;
      if (next_write.exists(address))
        return;
      for (int i = 0; i < 64; i++)
        none.index[i] = -1;
      writes[address] = {};
      lines[address] = {};
      deferred[address] = {};
      next_write[address] = 0;
      base_write[address] = 0;
      newest_writer[address] = none;
      for (int i = 0; i < 16; i++)
        next_value[address][32*i +: 32] = $urandom();
    endfunction

    // Each enabled byte gets the next value of its own sequence, so that a value names the write
    // that stored it for the next 256 writes of that byte.
    function data_t make_data(addr_t address, mask_t enables);
      data_t data;
      data_t values;
      ensure(address);
      values = next_value[address];
      for (int i = 0; i < 16; i++)
        data[32*i +: 32] = $urandom();
      for (int b = 0; b < 64; b++)
        if (enables[b]) begin
          data[8*b +: 8] = values[8*b +: 8];
          values[8*b +: 8] = values[8*b +: 8] + 8'd167;
        end
      next_value[address] = values;
      return data;
    endfunction

    function void begin_edge(longint edge_count);
      cycle = edge_count;
      outstanding_at_edge = outstanding;
    endfunction

    // HOST WRITES
    function void write_accepted(addr_t address, data_t data, mask_t enables, bit barrier);
      write_t entry;
      int     index;
      count_writes++;
      if (enables != 0) begin
        ensure(address);
        entry.cycle = cycle;
        entry.data = data;
        entry.enables = enables;
        entry.segment_low = segment;
        entry.segment_high = segment + open_flushes;
        entry.barriers_before = barriers;
        entry.seen = -1;
        writes[address].push_back(entry);
        index = writes[address].size() - 1;
        for (int b = 0; b < 64; b++)
          if (enables[b])
            newest_writer[address].index[b] = index;
        recent_address.push_back(address);
        recent_index.push_back(index);
        if (recent_address.size() > 8) begin
          void'(recent_address.pop_front());
          void'(recent_index.pop_front());
        end
      end else if (barrier) begin
        alone_barriers.push_back(cycle);
      end
      if (barrier) begin
        barriers++;
        segment++;
      end
    endfunction

    // A flush orders the writes before its APB access against those after it. Writes accepted
    // while the access is under way may fall on either side.
    function void flush_requested();
      open_flushes++;
    endfunction

    function void flush_delivered();
      if (open_flushes > 0)
        open_flushes--;
      segment++;
    endfunction

    function void flush_abandoned();
      if (open_flushes > 0)
        open_flushes--;
    endfunction

    // LOOKUPS
    function void lookup_accepted(addr_t address);
      lookup_t request;
      ensure(address);
      count_lookups++;
      request.address = address;
      request.accepted = cycle;
      request.answered = -1;
      request.request_writes = writes[address].size();
      request.answer_writes = 0;
      request.newest = newest_writer[address].index;
      request.hit = 0;
      request.data = '0;
      request.mask = '0;
      requests.push_back(request);
    endfunction

    function int find_writer(addr_t address, int b, logic [7:0] value, int from, int limit);
      for (int i = limit - 1; i >= from; i--)
        if (writes[address][i].enables[b] && writes[address][i].data[8*b +: 8] == value)
          return i;
      return -1;
    endfunction

    function bit handed_over_byte(addr_t address, int b, int from, int limit, longint before_edge);
      for (int k = 0; k < lines[address].size(); k++) begin
        if (lines[address][k].handover >= before_edge)
          break;
        if (lines[address][k].mask[b] && find_writer(address, b, lines[address][k].data[8*b +: 8], from, limit) >= 0)
          return 1;
      end
      return 0;
    endfunction

    function void lookup_answered(bit hit, data_t data, mask_t mask);
      lookup_t request;
      if (requests.size() == 0) begin
        fail("lookup response without a pending request");
        return;
      end
      request = requests.pop_front();
      request.answered = cycle;
      request.answer_writes = writes[request.address].size();
      request.hit = hit;
      request.data = data;
      request.mask = hit ? mask : '0;
      if (hit)
        count_hits++;
      if (hit && mask == 0)
        fail($sformatf("lookup of %h is a hit with an empty mask", request.address));
      check_response_bytes(request);
      mark_response_seen(request);
      if (next_write[request.address] >= request.answer_writes)
        check_response_line(request);
      else
        deferred[request.address].push_back(request);
    endfunction

    // Byte rule: every byte written before the request is in the response with that write's value
    // or a newer one, or the controller already holds it from the drain.
    function void check_response_bytes(lookup_t request);
      addr_t address = request.address;
      int    base = base_write[address];
      for (int b = 0; b < 64; b++) begin
        int required = request.newest[b];
        int from = (required >= 0) ? required : base;
        if (request.mask[b]) begin
          if (find_writer(address, b, request.data[8*b +: 8], from, request.answer_writes) < 0) begin
            fail($sformatf("lookup of %h accepted at %0d: byte %0d is %h, which no write since the one it must reflect has stored",
                           address, request.accepted, b, request.data[8*b +: 8]));
            return;
          end
        end else if (required >= 0) begin
          if (!handed_over_byte(address, b, required, request.answer_writes, request.answered)) begin
            fail($sformatf("lookup of %h accepted at %0d misses byte %0d of the write accepted at %0d, which was never handed over",
                           address, request.accepted, b, writes[address][required].cycle));
            return;
          end
        end
      end
    endfunction

    function void mark_seen(addr_t address, int index);
      for (int i = index; i >= base_write[address]; i--) begin
        if (writes[address][i].seen >= 0)
          break;
        writes[address][i].seen = cycle;
      end
    endfunction

    function void mark_response_seen(lookup_t request);
      int newest = -1;
      if (!request.hit)
        return;
      for (int b = 0; b < 64; b++)
        if (request.mask[b]) begin
          int index = find_writer(request.address, b, request.data[8*b +: 8], base_write[request.address], request.answer_writes);
          if (index > newest)
            newest = index;
        end
      if (newest >= 0)
        mark_seen(request.address, newest);
    endfunction

    function longint seen_cycle(addr_t address, int index);
      if (!writes.exists(address) || index >= writes[address].size() || index < base_write[address])
        return -1;
      return writes[address][index].seen;
    endfunction

    function void start_line(addr_t address, int k, bit seeded, output data_t data, output mask_t mask);
      data = '0;
      mask = '0;
      if (seeded && k > 0) begin
        data = lines[address][k-1].data;
        mask = lines[address][k-1].mask;
      end
    endfunction

    function void apply(addr_t address, int index, inout data_t data, inout mask_t mask);
      data_t bits = expand(writes[address][index].enables);
      data = (data & ~bits) | (writes[address][index].data & bits);
      mask = mask | writes[address][index].enables;
    endfunction

    // Line rule: the response is the state of one buffered line of the address at some point
    // between the request and the response. Checked once every line involved has drained.
    function void check_response_line(lookup_t request);
      addr_t address = request.address;
      int    base = base_write[address];
      bit    have_before = request.request_writes > base;
      int    holder = -1;
      int    needed = 0;
      checked_lookups++;
      if (have_before) begin
        for (int k = 0; k < lines[address].size(); k++)
          if (lines[address][k].first <= request.request_writes - 1 && request.request_writes - 1 < lines[address][k].last)
            holder = k;
        if (holder < 0) begin
          fail($sformatf("lookup of %h: no drained line holds the write before it", address));
          return;
        end
        needed = request.request_writes - lines[address][holder].first;
      end
      if (!request.hit) begin
        if (have_before && lines[address][holder].handover >= request.answered)
          fail($sformatf("lookup of %h accepted at %0d missed, but its line of epoch %0d was buffered until %0d",
                         address, request.accepted, lines[address][holder].epoch, lines[address][holder].handover));
        return;
      end
      for (int k = 0; k < lines[address].size(); k++) begin
        line_t line = lines[address][k];
        int    least;
        int    most;
        if (line.first >= request.answer_writes)
          break;
        if (have_before && k < holder)
          continue;
        if (line.handover < request.accepted)
          continue;
        least = (have_before && k == holder) ? needed : 1;
        most = ((line.last < request.answer_writes) ? line.last : request.answer_writes) - line.first;
        for (int variant = 0; variant < 2; variant++) begin
          data_t data;
          mask_t mask;
          if (variant == 0 && !line.plain)
            continue;
          if (variant == 1 && !line.seeded)
            continue;
          start_line(address, k, variant == 1, data, mask);
          for (int j = 1; j <= most; j++) begin
            apply(address, line.first + j - 1, data, mask);
            if (j >= least && mask == request.mask && (data & expand(mask)) == (request.data & expand(mask)))
              return;
          end
        end
      end
      fail($sformatf("lookup of %h accepted at %0d, answered at %0d: mask %h is no state of a line buffered in that time",
                     address, request.accepted, request.answered, request.mask));
    endfunction

    function void resolve_deferred(addr_t address);
      lookup_t waiting[$];
      for (int i = 0; i < deferred[address].size(); i++) begin
        if (next_write[address] >= deferred[address][i].answer_writes)
          check_response_line(deferred[address][i]);
        else
          waiting.push_back(deferred[address][i]);
      end
      deferred[address] = waiting;
    endfunction

    // DRAIN
    function longint line_handed_over(addr_t address, data_t data, mask_t mask, epoch_t epoch);
      int     first;
      int     count;
      int     found = -1;
      bit     have_previous;
      bit     seed_allowed;
      data_t  plain_data;
      mask_t  plain_mask;
      data_t  seed_data;
      mask_t  seed_mask;
      bit     plain_match = 0;
      bit     seed_match = 0;
      line_t  line;
      longint number;
      bit     new_epoch;
      int     low = -1000000;
      int     high = 1000000;
      int     barriers_needed = 0;
      longint earliest;

      count_drained++;
      ensure(address);
      first = next_write[address];
      count = writes[address].size();
      if (first >= count) begin
        fail($sformatf("line %h handed over in epoch %0d, but none of its writes is buffered", address, epoch));
        return -1;
      end

      // Match the line against the next writes of the address
      have_previous = lines[address].size() > 0;
      seed_allowed = have_previous && writes[address][first].cycle <= lines[address][$].handover;
      plain_data = '0;
      plain_mask = '0;
      seed_data = have_previous ? lines[address][$].data : '0;
      seed_mask = have_previous ? lines[address][$].mask : '0;
      for (int q = first + 1; q <= count; q++) begin
        apply(address, q - 1, plain_data, plain_mask);
        apply(address, q - 1, seed_data, seed_mask);
        plain_match = plain_mask == mask && (plain_data & expand(mask)) == (data & expand(mask));
        seed_match = seed_allowed && seed_mask == mask && (seed_data & expand(mask)) == (data & expand(mask));
        if (plain_match || seed_match) begin
          found = q;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("line %h handed over in epoch %0d with mask %h matches no run of its %0d buffered writes (all of them give mask %h%s)",
                       address, epoch, mask, count - first, plain_mask, seed_allowed ? " or with older bytes a wider one" : ""));
        return -1;
      end

      // Epoch number, counting wraps
      earliest = writes[address][first].cycle;
      for (int i = first; i < found; i++) begin
        if (writes[address][i].segment_low > low)
          low = writes[address][i].segment_low;
        if (writes[address][i].segment_high < high)
          high = writes[address][i].segment_high;
        if (writes[address][i].barriers_before > barriers_needed)
          barriers_needed = writes[address][i].barriers_before;
        if (writes[address][i].cycle < earliest)
          earliest = writes[address][i].cycle;
      end
      if (!draining) begin
        number = epoch;
        new_epoch = 1;
      end else if (epoch == tail_epoch[3:0]) begin
        number = tail_epoch;
        new_epoch = 0;
      end else begin
        number = tail_epoch + ((epoch - tail_epoch[3:0]) & 4'hf);
        new_epoch = 1;
      end

      if (low > high)
        fail($sformatf("line %h of epoch %0d joins writes that a barrier or flush separates", address, epoch));
      if (number < barriers_needed)
        fail($sformatf("line %h in epoch %0d, below the %0d barriers accepted before its writes", address, epoch, barriers_needed));
      if (exact_epochs)
        for (int i = first; i < found; i++)
          if (writes[address][i].barriers_before != number)
            fail($sformatf("line %h in epoch %0d, but its write at %0d follows %0d barriers and no other close was possible",
                           address, epoch, writes[address][i].cycle, writes[address][i].barriers_before));

      if (new_epoch) begin
        longint skipped = draining ? number - tail_epoch - 1 : number;
        longint window = draining ? tail_first_write : -1;
        int     alone = 0;
        foreach (alone_barriers[i])
          if (alone_barriers[i] >= window)
            alone++;
        if (draining && outstanding_at_edge > 0)
          fail($sformatf("line %h of epoch %0d handed over while %0d lines of epoch %0d wait for acknowledgment",
                         address, epoch, outstanding_at_edge, tail_epoch[3:0]));
        if (skipped > alone)
          fail($sformatf("line %h in epoch %0d skips %0d epoch numbers, but only %0d barriers without data could close empty epochs",
                         address, epoch, skipped, alone));
        if (draining && floor_segment > low)
          low = floor_segment;
        if (low > high)
          fail($sformatf("epoch %0d holds a write that a barrier or flush placed before a write of epoch %0d",
                         epoch, tail_epoch[3:0]));
        draining = 1;
        tail_epoch = number;
        tail_first_write = earliest;
        floor_segment = low;
        ceiling_segment = high;
      end else begin
        if (low > floor_segment)
          floor_segment = low;
        if (high < ceiling_segment)
          ceiling_segment = high;
        if (floor_segment > ceiling_segment)
          fail($sformatf("line %h of epoch %0d: the epoch holds writes from both sides of a barrier or flush", address, epoch));
        if (earliest < tail_first_write)
          tail_first_write = earliest;
      end

      if (have_previous && number <= lines[address][$].epoch)
        fail($sformatf("line %h handed over in epoch %0d after its line of epoch %0d", address, epoch, lines[address][$].epoch));

      // Record the line
      line.first = first;
      line.last = found;
      line.plain = plain_match;
      line.seeded = seed_match;
      line.epoch = number;
      line.handover = cycle;
      line.data = data;
      line.mask = mask;
      lines[address].push_back(line);
      next_write[address] = found;
      mark_seen(address, found - 1);
      outstanding++;
      resolve_deferred(address);
      handshake_edges.push_back(cycle);
      check_holds();
      return number;
    endfunction

    // ACKNOWLEDGMENTS
    function bit ack_seen(epoch_t epoch);
      bit accepted = draining && outstanding > 0 && epoch == tail_epoch[3:0];
      if (accepted) begin
        outstanding--;
        count_acks++;
      end else begin
        count_ack_errors++;
        ack_error = 1;
        last_rejection = cycle;
        rejections.push_back(cycle);
        holds_dirty = 1;
      end
      return accepted;
    endfunction

    // REGISTER WRITES
    // A CONTROL write acts at an edge inside its APB access, which the ports do not show, so the
    // bench reports it afterwards with the edge that the APB edge rule gives.
    function void control_written(longint step, logic [31:0] value);
      control_write_t entry;
      if (step <= core_reset_edge)
        return;
      entry.step = step;
      entry.value = value;
      control_writes.push_back(entry);
      hold_on_error = value[2];
      ack_error = ack_error_after(NEVER);
      holds_dirty = 1;
    endfunction

    // ACK_ERROR after the events up to a step. A rejection at the step of a clearing write wins.
    function bit ack_error_after(longint step);
      longint rejected = -1;
      longint cleared = -1;
      foreach (rejections[i])
        if (rejections[i] <= step)
          rejected = rejections[i];
      foreach (control_writes[i])
        if (control_writes[i].step <= step && control_writes[i].value[1])
          cleared = control_writes[i].step;
      return rejected >= 0 && rejected >= cleared;
    endfunction

    function bit hold_bit_after(longint step);
      bit value = 0;
      foreach (control_writes[i])
        if (control_writes[i].step <= step)
          value = control_writes[i].value[2];
      return value;
    endfunction

    function bit both_after(longint step);
      return ack_error_after(step) && hold_bit_after(step);
    endfunction

    // DRAIN HOLD
    // Both bits high after step S puts the hold in force from the next edge, so no line is taken
    // from S+3 in acknowledgment numbering. A release at step R lets lines be taken from R+3. A line
    // taken at edge T raises dr_valid at T+5 at the earliest, so its handshake is seen from T+6, and
    // lines taken after the release are handed over from R+9.
    function void find_holds();
      longint steps[$];
      bit     held = 0;
      bit     enabled = 0;
      hold_start.delete();
      hold_end.delete();
      foreach (control_writes[i])
        enabled |= control_writes[i].value[2];
      if (!enabled)
        return;
      foreach (rejections[i])
        steps.push_back(rejections[i]);
      foreach (control_writes[i])
        steps.push_back(control_writes[i].step);
      steps.sort();
      foreach (steps[i]) begin
        bit both;
        if (i > 0 && steps[i] == steps[i-1])
          continue;
        both = both_after(steps[i]);
        if (both && !held)
          hold_start.push_back(steps[i]);
        if (!both && held)
          hold_end.push_back(steps[i]);
        held = both;
      end
      if (held)
        hold_end.push_back(NEVER);
    endfunction

    function longint hold_window_end(int k);
      return (hold_end[k] == NEVER) ? NEVER : hold_end[k] + 8;
    endfunction

    // Every hold hands over at most HOLD_LINES lines that it found taken, and none after a STATUS
    // read has shown DRAIN_HELD, until lines taken after the release can reach the port.
    function void check_holds();
      if (control_in_flight > 0 || control_unknown)
        return;
      if (holds_dirty) begin
        find_holds();
        holds_dirty = 0;
      end
      foreach (hold_start[k]) begin
        longint first = hold_start[k] + 3;
        longint last = hold_window_end(k);
        int     count = 0;
        for (int i = handshake_edges.size() - 1; i >= 0 && handshake_edges[i] >= first; i--)
          if (handshake_edges[i] <= last)
            count++;
        if (count > HOLD_LINES)
          fail($sformatf("a drain hold from a rejection or write met at edge %0d handed over %0d lines from edge %0d on, more than %0d",
                         hold_start[k], count, first, HOLD_LINES));
        foreach (held_reads[j]) begin
          if (held_reads[j] - 2 < hold_start[k] || held_reads[j] - 2 >= hold_end[k])
            continue;
          for (int i = handshake_edges.size() - 1; i >= 0 && handshake_edges[i] > held_reads[j]; i--)
            if (handshake_edges[i] <= last)
              fail($sformatf("line handed over at edge %0d, after a STATUS read met at edge %0d showed DRAIN_HELD, in a hold from edge %0d",
                             handshake_edges[i], held_reads[j], hold_start[k]));
        end
      end
    endfunction

    function bit hold_in_force_at(longint step);
      return both_after(step - 2);
    endfunction

    // A STATUS read takes the values held up to the edge after the one that meets it, so DRAIN_HELD
    // shows the hold decided by the events up to two steps before that edge.
    function void status_read(longint step, logic [31:0] status);
      bit in_force;
      if (control_unknown)
        return;
      in_force = hold_in_force_at(step);
      if (status[16] === 1'b1 && !in_force)
        fail($sformatf("STATUS reads %h with DRAIN_HELD high at an edge that meets %0d, with no drain hold in force", status, step));
      if (status[16] !== 1'b1 && in_force && lines_pending() == 0 && (handshake_edges.size() == 0 || handshake_edges[$] <= step))
        fail($sformatf("STATUS reads %h with DRAIN_HELD low at an edge that meets %0d, with a drain hold in force and no line buffered",
                       status, step));
      if (status[16] === 1'b1) begin
        held_reads.push_back(step);
        check_holds();
      end
    endfunction

    function int handed_over_since(longint from_edge);
      int count = 0;
      for (int i = handshake_edges.size() - 1; i >= 0 && handshake_edges[i] >= from_edge; i--)
        count++;
      return count;
    endfunction

    // RESET
    function void clear_core();
      barriers = 0;
      alone_barriers.delete();
      draining = 0;
      tail_epoch = -1;
      tail_first_write = 0;
      outstanding = 0;
      outstanding_at_edge = 0;
      floor_segment = 0;
      ceiling_segment = 0;
      count_writes = 0;
      count_lookups = 0;
      count_hits = 0;
      count_drained = 0;
      count_acks = 0;
      count_ack_errors = 0;
      ack_error = 0;
      last_rejection = -1;
      recent_address.delete();
      recent_index.delete();
      control_writes.delete();
      rejections.delete();
      hold_on_error = 0;
      control_unknown = 0;
      handshake_edges.delete();
      held_reads.delete();
      hold_start.delete();
      hold_end.delete();
      holds_dirty = 0;
    endfunction

    function void core_reset();
      check_holds();
      core_reset_edge = cycle;
      foreach (next_write[address]) begin
        base_write[address] = writes[address].size();
        next_write[address] = writes[address].size();
        lines[address].delete();
        dropped_lookups += deferred[address].size();
        deferred[address].delete();
        for (int b = 0; b < 64; b++)
          newest_writer[address].index[b] = -1;
      end
      dropped_lookups += requests.size();
      requests.delete();
      clear_core();
    endfunction

    // QUERIES
    function int lines_pending();
      int pending = 0;
      foreach (next_write[address])
        if (next_write[address] < writes[address].size())
          pending++;
      return pending;
    endfunction

    function void finish();
      check_holds();
      foreach (next_write[address]) begin
        if (next_write[address] < writes[address].size())
          fail($sformatf("line %h: %0d writes were never handed over", address, writes[address].size() - next_write[address]));
        if (deferred[address].size() > 0)
          fail($sformatf("line %h: %0d lookups could not be resolved", address, deferred[address].size()));
      end
      if (requests.size() > 0)
        fail($sformatf("%0d lookups were never answered", requests.size()));
    endfunction

  endclass

endpackage
