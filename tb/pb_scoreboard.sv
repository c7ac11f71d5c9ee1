package pb_scoreboard;

  import pb_reference::*;

  typedef struct {
    logic   rst_n;
    logic   test_mode;
    logic   wr_valid;
    logic   wr_ready;
    addr_t  wr_addr;
    data_t  wr_data;
    mask_t  wr_be;
    logic   wr_barrier;
    logic   lk_req_valid;
    logic   lk_req_ready;
    addr_t  lk_req_addr;
    logic   lk_rsp_valid;
    logic   lk_rsp_hit;
    data_t  lk_rsp_data;
    mask_t  lk_rsp_mask;
    logic   dr_valid;
    logic   dr_ready;
    addr_t  dr_addr;
    data_t  dr_data;
    mask_t  dr_mask;
    epoch_t dr_epoch;
    logic   ack_valid;
    epoch_t ack_epoch;
  } core_sample_t;

  typedef struct {
    logic        presetn;
    logic        psel;
    logic        penable;
    logic        pwrite;
    logic [31:0] prdata;
    logic        pready;
    logic        pslverr;
  } apb_sample_t;

  typedef struct {
    longint accepted;
    longint answered;
    int     bank;
    addr_t  address;
    int     recent_count;
    addr_t  recent_address[8];
    int     recent_index[8];
    bit     classified;
  } probe_t;

  typedef struct {
    longint cycle;
    byte    kind;
    addr_t  address;
    int     value;
    mask_t  mask;
  } event_t;

  class scoreboard;

    reference_model model;

    // RESET TRACKING
    longint cycle;
    bit     checking;
    int     low_edges;
    int     high_edges;
    int     last_low_run;
    longint last_reset_edge;
    bit     apb_checking;
    int     apb_low_edges;

    core_sample_t previous;
    bit     have_previous;

    // LOOKUP LATENCY
    probe_t pending[$];
    probe_t answered[$];
    longint bank_writes[4][$];
    longint bank_lookups[4][$];
    int     contended_unanswered;
    longint contended_until;
    int     latency_max;
    int     latency_count[4];
    int     latency_value[$];

    // LOGS
    event_t trace[$];
    apb_sample_t apb_trace[$];
    realtime     apb_trace_time[$];
    longint drain_cycle[$];
    longint drain_epoch[$];
    addr_t  drain_address[$];
    longint ready_low_edges;

    // FIRST TRANSFERS AFTER A CORE RESET
    // Index 0 is the write port, 1 the lookup port and 2 the drain port, whose ready is dr_valid.
    longint ready_edge[3];
    longint transfer_edge[3];

    function new(reference_model reference);
      model = reference;
      cycle = 0;
      checking = 0;
      low_edges = 0;
      high_edges = 1000;
      last_low_run = 0;
      last_reset_edge = 0;
      apb_checking = 0;
      apb_low_edges = 0;
      have_previous = 0;
      contended_unanswered = 0;
      contended_until = 0;
      latency_max = 0;
      ready_low_edges = 0;
      for (int b = 0; b < 4; b++)
        latency_count[b] = 0;
      clear_first_transfers();
    endfunction

    function void clear_first_transfers();
      for (int i = 0; i < 3; i++) begin
        ready_edge[i] = -1;
        transfer_edge[i] = -1;
      end
    endfunction

    function void note_first_transfers(core_sample_t s);
      logic ready[3] = '{s.wr_ready, s.lk_req_ready, s.dr_valid};
      logic valid[3] = '{s.wr_valid, s.lk_req_valid, s.dr_ready};
      for (int i = 0; i < 3; i++) begin
        if (ready_edge[i] < 0 && ready[i] === 1'b1)
          ready_edge[i] = cycle;
        if (transfer_edge[i] < 0 && ready[i] === 1'b1 && valid[i] === 1'b1)
          transfer_edge[i] = cycle;
      end
    endfunction

    function void fail(string text);
      model.fail(text);
    endfunction

    function void note(byte kind, addr_t address, int value, mask_t mask);
      event_t entry;
      entry.cycle = cycle;
      entry.kind = kind;
      entry.address = address;
      entry.value = value;
      entry.mask = mask;
      trace.push_back(entry);
      if (trace.size() > 40)
        void'(trace.pop_front());
    endfunction

    // A CONTROL write is logged once its access has completed, at the edge at which it acted.
    function void note_control(longint acted, logic [31:0] value);
      event_t entry;
      entry.cycle = acted;
      entry.kind = "C";
      entry.address = '0;
      entry.value = value;
      entry.mask = '0;
      trace.push_back(entry);
      if (trace.size() > 40)
        void'(trace.pop_front());
    endfunction

    function void print_trace();
      $display("Last APB samples (time, presetn psel penable pwrite pready pslverr prdata):");
      foreach (apb_trace[i])
        $display("  %0t %b %b %b %b %b %b %h", apb_trace_time[i], apb_trace[i].presetn, apb_trace[i].psel, apb_trace[i].penable,
                 apb_trace[i].pwrite, apb_trace[i].pready, apb_trace[i].pslverr, apb_trace[i].prdata);
      $display("Last port events (edge, event, line address, detail, mask):");
      foreach (trace[i]) begin
        string what;
        case (trace[i].kind)
          "W": what = $sformatf("write    barrier=%0d", trace[i].value);
          "L": what = "lookup           ";
          "R": what = $sformatf("response hit=%0d    ", trace[i].value);
          "D": what = $sformatf("drain    epoch=%2d  ", trace[i].value);
          "A": what = $sformatf("ack      epoch=%2d  ", trace[i].value);
          "X": what = "core reset acts  ";
          "C": what = $sformatf("CONTROL  write=%h  ", trace[i].value);
          default: what = "?";
        endcase
        $display("  %8d %s %012h %h", trace[i].cycle, what, trace[i].address, trace[i].mask);
      end
    endfunction

    // CORE CLOCK EDGE
    function void clock_edge(core_sample_t s);
      bit forced;
      bit bypass;
      int acting;
      cycle++;
      model.begin_edge(cycle);

      if (s.rst_n !== 1'b1) begin
        low_edges++;
        last_reset_edge = cycle;
      end else begin
        if (low_edges > 0) begin
          last_low_run = low_edges;
          high_edges = 0;
        end
        low_edges = 0;
        high_edges++;
      end
      // With test_mode high the synchronizers are bypassed, so the block is in reset exactly while
      // rst_n is low.
      bypass = s.test_mode === 1'b1;
      acting = bypass ? 1 : 3;
      if (bypass)
        forced = low_edges >= 1;
      else
        forced = low_edges >= 3 || (low_edges == 0 && high_edges <= 2 && last_low_run >= 2);
      if (forced)
        last_reset_edge = cycle;
      if (low_edges >= 4)
        checking = 1;

      if (checking) begin
        check_outputs(s, forced);
        if (have_previous && !forced)
          check_drain_hold(s);
        take_events(s, forced);
        if (!forced)
          note_first_transfers(s);
      end
      if (low_edges == acting) begin
        model.core_reset();
        clear_first_transfers();
        pending.delete();
        answered.delete();
        contended_unanswered = 0;
        contended_until = 0;
        note("X", '0, 0, '0);
      end
      classify_lookups();
      prune();
      previous = s;
      have_previous = checking && !forced;
    endfunction

    function void check_outputs(core_sample_t s, bit forced);
      if ($isunknown({s.wr_ready, s.lk_req_ready, s.lk_rsp_valid, s.dr_valid}))
        fail("a handshake or valid output is unknown");
      if (forced && (s.wr_ready !== 1'b0 || s.lk_req_ready !== 1'b0 || s.dr_valid !== 1'b0))
        fail($sformatf("wr_ready=%b lk_req_ready=%b dr_valid=%b while the core is in reset",
                       s.wr_ready, s.lk_req_ready, s.dr_valid));
      if (low_edges >= 4 && s.lk_rsp_valid !== 1'b0)
        fail("lookup answered while the core is in reset");
      if (s.lk_rsp_valid !== 1'b1) begin
        if (s.lk_rsp_hit !== 1'b0 || s.lk_rsp_data !== '0 || s.lk_rsp_mask !== '0)
          fail("lk_rsp_hit, lk_rsp_data or lk_rsp_mask not zero while lk_rsp_valid is low");
      end else if (s.lk_rsp_hit !== 1'b1) begin
        if (s.lk_rsp_data !== '0 || s.lk_rsp_mask !== '0)
          fail("lookup miss with data or mask not zero");
      end else if ((s.lk_rsp_data & ~model.expand(s.lk_rsp_mask)) !== '0) begin
        fail("lookup response has bytes outside its mask");
      end
      if (s.dr_valid !== 1'b1) begin
        if (s.dr_addr !== '0 || s.dr_data !== '0 || s.dr_mask !== '0 || s.dr_epoch !== '0)
          fail("dr_addr, dr_data, dr_mask or dr_epoch not zero while dr_valid is low");
      end else if ((s.dr_data & ~model.expand(s.dr_mask)) !== '0) begin
        fail("drained line has bytes outside its mask");
      end
    endfunction

    function void check_drain_hold(core_sample_t s);
      if (previous.dr_valid !== 1'b1 || previous.dr_ready === 1'b1)
        return;
      if (s.dr_valid !== 1'b1)
        fail($sformatf("dr_valid fell before line %h was taken", previous.dr_addr));
      else if (s.dr_addr !== previous.dr_addr || s.dr_data !== previous.dr_data ||
               s.dr_mask !== previous.dr_mask || s.dr_epoch !== previous.dr_epoch)
        fail($sformatf("drain outputs changed from line %h while waiting for dr_ready", previous.dr_addr));
    endfunction

    // Responses go first and writes last, so that a lookup counts only writes of earlier edges.
    function void take_events(core_sample_t s, bit forced);
      if (s.lk_rsp_valid === 1'b1) begin
        note("R", '0, s.lk_rsp_hit, s.lk_rsp_mask);
        answer_probe();
        model.lookup_answered(s.lk_rsp_hit === 1'b1, s.lk_rsp_data, s.lk_rsp_mask);
      end
      if (s.lk_req_valid === 1'b1 && s.lk_req_ready === 1'b1) begin
        probe_t probe;
        note("L", s.lk_req_addr, 0, '0);
        probe.accepted = cycle;
        probe.answered = -1;
        probe.bank = s.lk_req_addr[1:0];
        probe.address = s.lk_req_addr;
        probe.recent_count = model.recent_address.size();
        for (int i = 0; i < probe.recent_count; i++) begin
          probe.recent_address[i] = model.recent_address[i];
          probe.recent_index[i] = model.recent_index[i];
        end
        probe.classified = 0;
        pending.push_back(probe);
        bank_lookups[probe.bank].push_back(cycle);
        model.lookup_accepted(s.lk_req_addr);
      end
      if (s.ack_valid === 1'b1 && !forced && low_edges < 2) begin
        bit accepted = model.ack_seen(s.ack_epoch);
        note("A", '0, s.ack_epoch, {63'b0, accepted});
      end
      if (s.dr_valid === 1'b1 && s.dr_ready === 1'b1) begin
        longint number;
        note("D", s.dr_addr, s.dr_epoch, s.dr_mask);
        number = model.line_handed_over(s.dr_addr, s.dr_data, s.dr_mask, s.dr_epoch);
        drain_cycle.push_back(cycle);
        drain_epoch.push_back(number);
        drain_address.push_back(s.dr_addr);
      end
      if (s.wr_valid === 1'b1 && s.wr_ready === 1'b1) begin
        note("W", s.wr_addr, s.wr_barrier, s.wr_be);
        bank_writes[s.wr_addr[1:0]].push_back(cycle);
        model.write_accepted(s.wr_addr, s.wr_data, s.wr_be, s.wr_barrier === 1'b1);
      end
      if (s.lk_req_ready !== 1'b1)
        ready_low_edges++;
    endfunction

    // LOOKUP LATENCY
    function void answer_probe();
      probe_t probe;
      if (pending.size() == 0)
        return;
      probe = pending.pop_front();
      probe.answered = cycle;
      latency_value.push_back(cycle - probe.accepted);
      if (probe.classified) begin
        contended_unanswered--;
        if (cycle > contended_until)
          contended_until = cycle;
      end else begin
        answered.push_back(probe);
      end
    endfunction

    // A lookup counts as uncontended when no reset, write or burst of lookups touched its bank
    // near it, every older lookup was uncontended, and the eight newest writes accepted before it
    // had been seen in a lookup or a drain. A parked write lets at most the two writes after it
    // start, so no write can then be parked or queued behind a close.
    function bit uncontended(probe_t probe);
      int others = 0;
      if (last_reset_edge >= probe.accepted - 16)
        return 0;
      for (int i = 0; i < bank_writes[probe.bank].size(); i++)
        if (bank_writes[probe.bank][i] >= probe.accepted - 16 && bank_writes[probe.bank][i] <= probe.accepted + 8)
          return 0;
      for (int i = 0; i < bank_lookups[probe.bank].size(); i++)
        if (bank_lookups[probe.bank][i] >= probe.accepted - 16 && bank_lookups[probe.bank][i] <= probe.accepted + 8 &&
            bank_lookups[probe.bank][i] != probe.accepted)
          others++;
      if (others > 3)
        return 0;
      for (int i = 0; i < probe.recent_count; i++) begin
        longint seen = model.seen_cycle(probe.recent_address[i], probe.recent_index[i]);
        if (seen < 0 || seen > probe.accepted)
          return 0;
      end
      if (contended_unanswered > 0 || contended_until > probe.accepted)
        return 0;
      return 1;
    endfunction

    function void classify_lookups();
      while (answered.size() > 0 && answered[0].accepted + 8 <= cycle) begin
        probe_t probe = answered.pop_front();
        if (uncontended(probe)) begin
          int latency = probe.answered - probe.accepted;
          if (latency > 7)
            fail($sformatf("uncontended lookup of %h (bank %0d) accepted at %0d answered after %0d edges",
                           probe.address, probe.bank, probe.accepted, latency));
          if (latency > latency_max)
            latency_max = latency;
          latency_count[probe.bank]++;
        end else if (probe.answered > contended_until) begin
          contended_until = probe.answered;
        end
      end
      foreach (pending[i]) begin
        if (pending[i].classified)
          continue;
        if (pending[i].accepted + 8 > cycle)
          break;
        if (uncontended(pending[i]))
          fail($sformatf("uncontended lookup of %h (bank %0d) accepted at %0d not answered within 7 edges",
                         pending[i].address, pending[i].bank, pending[i].accepted));
        pending[i].classified = 1;
        contended_unanswered++;
      end
    endfunction

    function void prune();
      for (int b = 0; b < 4; b++) begin
        while (bank_writes[b].size() > 0 && bank_writes[b][0] < cycle - 64)
          void'(bank_writes[b].pop_front());
        while (bank_lookups[b].size() > 0 && bank_lookups[b][0] < cycle - 64)
          void'(bank_lookups[b].pop_front());
      end
    endfunction

    // APB CLOCK EDGE
    function void pclk_edge(apb_sample_t s);
      apb_trace.push_back(s);
      apb_trace_time.push_back($realtime);
      if (apb_trace.size() > 8) begin
        void'(apb_trace.pop_front());
        void'(apb_trace_time.pop_front());
      end
      if (s.presetn !== 1'b1)
        apb_low_edges++;
      else
        apb_low_edges = 0;
      if (apb_low_edges >= 4)
        apb_checking = 1;
      if (!apb_checking)
        return;
      if ($isunknown(s.pready))
        fail("apb_pready is unknown");
      if (apb_low_edges >= 3 && s.pready !== 1'b0)
        fail("apb_pready high while the APB interface is in reset");
      if (s.pready === 1'b1 && $isunknown(s.pslverr))
        fail("apb_pslverr is unknown in a response");
      if (!(s.pready === 1'b1 && s.pwrite === 1'b0 && s.pslverr === 1'b0) && s.prdata !== 32'h0)
        fail($sformatf("apb_prdata is %h outside a successful read response", s.prdata));
    endfunction

  endclass

endpackage
