`timescale 1ns/1ps

module sheathbill_pb_tb;

  import pb_reference::*;
  import pb_scoreboard::*;

  // REGISTER MAP
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CONTROL     = 12'h004;
  localparam logic [11:0] REG_IDLE        = 12'h008;
  localparam logic [11:0] REG_STATUS      = 12'h00C;
  localparam logic [11:0] REG_EPOCHS      = 12'h010;
  localparam logic [11:0] REG_WRITES      = 12'h020;
  localparam logic [11:0] REG_CLOSED      = 12'h038;
  localparam logic [11:0] REG_PARKS       = 12'h03C;
  localparam logic [31:0] ID_VALUE        = 32'h5342_5042;
  localparam logic [31:0] CONTROL_FLUSH   = 32'h1;
  localparam logic [31:0] CONTROL_CLEAR   = 32'h2;
  localparam logic [31:0] CONTROL_HOLD    = 32'h4;
  localparam logic [31:0] STATUS_AT_RESET = 32'h0000_8100;

  localparam int READY_LOW    = 0;
  localparam int READY_HIGH   = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_BURSTS = 3;
  localparam int READY_PULSE  = 4;

  // CLOCKS, RESETS AND PORTS
  real    period_ns;
  real    pclk_period_ns;
  real    pclk_phase_ns;
  longint clk_period_ps;   // applied clk period in whole ps, low phase first
  longint clk_low_ps;
  longint pclk_period_ps;
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  logic        scan_en;
  logic        test_mode;
  logic [63:0] scan_in;
  wire  [63:0] scan_out;

  logic  wr_valid;
  wire   wr_ready;
  addr_t wr_addr;
  data_t wr_data;
  mask_t wr_be;
  logic  wr_barrier;

  logic  lk_req_valid;
  wire   lk_req_ready;
  addr_t lk_req_addr;
  wire   lk_rsp_valid;
  wire   lk_rsp_hit;
  wire [511:0] lk_rsp_data;
  wire [63:0]  lk_rsp_mask;

  wire         dr_valid;
  logic        dr_ready;
  wire [45:0]  dr_addr;
  wire [511:0] dr_data;
  wire [63:0]  dr_mask;
  wire [3:0]   dr_epoch;

  logic   ack_valid;
  epoch_t ack_epoch;

  logic [11:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  sheathbill_pb dut (.*);

  // BENCH STATE
  reference_model model;
  scoreboard      board;
  string          test_name;
  int             seed;
  int             epochs;
  longint         cycle_limit;
  bit             keep_going;
  longint         last_progress;
  realtime        last_clk_rise;

  typedef struct {
    addr_t address;
    mask_t enables;
    bit    barrier;
    int    delay;
  } write_item_t;

  typedef struct {
    addr_t address;
    int    delay;
  } lookup_item_t;

  typedef struct {
    longint due;
    epoch_t epoch;
  } ack_item_t;

  write_item_t  write_queue[$];
  int           write_wait;
  longint       write_log[$];
  lookup_item_t lookup_queue[$];
  int           lookup_wait;
  ack_item_t    ack_queue[$];
  ack_item_t    ack_injections[$];
  int           ack_latency_low;
  int           ack_latency_high;
  int           ready_mode;
  int           ready_percent;
  int           burst_left;
  bit           burst_state;
  longint       ready_pulse_edge;

  apb_sample_t  apb_now;
  event         apb_sampled;
  realtime      apb_setup_time;
  realtime      apb_done_time;
  realtime      apb_previous_done_time;
  int           apb_cycles;
  longint       clk_edge_ps[$];     // times of the latest clk rising edges, with their edge numbers
  longint       clk_edge_cycle[$];
  longint       pclk_edge_ps[$];    // times of the latest pclk rising edges
  longint       counter_base[6];
  bit           closed_cleared;
  longint       next_tag;

  // SIMULATED TIME IN WHOLE PS
  // The time is taken into a variable first: the simulator truncates $realtime to whole ns inside a
  // longer expression here.
  function automatic longint time_ps();
    realtime now = $realtime;
    return $rtoi(now * 1000.0 + 0.5);
  endfunction

  // FAILURE
  task automatic bench_fail(string reason);
    board.print_trace();
    $display("Ports now: wr_valid=%b wr_ready=%b lk_req_valid=%b lk_req_ready=%b dr_valid=%b dr_ready=%b; %0d lookups and %0d lines pending",
             wr_valid, wr_ready, lk_req_valid, lk_req_ready, dr_valid, dr_ready, model.requests.size(), model.lines_pending());
    $display("BENCH FAIL test=%s seed=%0d cycle=%0d: %s", test_name, seed, board.cycle, reason);
    $fatal(1, "%s", reason);
  endtask

  // CORE EDGE: SAMPLE, CHECK, DRIVE
  always @(posedge clk) begin : core_edge
    core_sample_t sample;
    last_clk_rise = $realtime;
    if (board != null) begin
      sample.rst_n = rst_n;
      sample.test_mode = test_mode;
      sample.wr_valid = wr_valid;
      sample.wr_ready = wr_ready;
      sample.wr_addr = wr_addr;
      sample.wr_data = wr_data;
      sample.wr_be = wr_be;
      sample.wr_barrier = wr_barrier;
      sample.lk_req_valid = lk_req_valid;
      sample.lk_req_ready = lk_req_ready;
      sample.lk_req_addr = lk_req_addr;
      sample.lk_rsp_valid = lk_rsp_valid;
      sample.lk_rsp_hit = lk_rsp_hit;
      sample.lk_rsp_data = lk_rsp_data;
      sample.lk_rsp_mask = lk_rsp_mask;
      sample.dr_valid = dr_valid;
      sample.dr_ready = dr_ready;
      sample.dr_addr = dr_addr;
      sample.dr_data = dr_data;
      sample.dr_mask = dr_mask;
      sample.dr_epoch = dr_epoch;
      sample.ack_valid = ack_valid;
      sample.ack_epoch = ack_epoch;
      board.clock_edge(sample);
      clk_edge_ps.push_back(time_ps());
      clk_edge_cycle.push_back(board.cycle);
      if (clk_edge_ps.size() > 256) begin
        void'(clk_edge_ps.pop_front());
        void'(clk_edge_cycle.pop_front());
      end
      if (model.failures > 0 && !keep_going)
        bench_fail(model.first_failure);
      if ((wr_valid && wr_ready) || (lk_req_valid && lk_req_ready) || (dr_valid && dr_ready) || lk_rsp_valid)
        last_progress = board.cycle;
      if (board.cycle > cycle_limit)
        bench_fail($sformatf("watchdog: test still running after %0d edges", cycle_limit));
      if (board.cycle - last_progress > 40000)
        bench_fail("watchdog: no transfer for 40000 edges");
      drive_host(sample);
      drive_lookups(sample);
      drive_ready();
      drive_acks(sample);
    end
  end

  always @(posedge pclk) begin : apb_edge
    apb_sample_t sample;
    if (board != null) begin
      sample.presetn = presetn;
      sample.psel = apb_psel;
      sample.penable = apb_penable;
      sample.pwrite = apb_pwrite;
      sample.prdata = apb_prdata;
      sample.pready = apb_pready;
      sample.pslverr = apb_pslverr;
      board.pclk_edge(sample);
      pclk_edge_ps.push_back(time_ps());
      if (pclk_edge_ps.size() > 64)
        void'(pclk_edge_ps.pop_front());
      apb_now = sample;
      -> apb_sampled;
    end
  end

  // The handshake outputs may change only in the time step of a clk edge, whatever the reset does.
  // With test_mode high the reset reaches them straight from rst_n, so the rule is then off.
  always @(wr_ready or lk_req_ready or dr_valid)
    if (board != null && board.checking && test_mode !== 1'b1 && $realtime != last_clk_rise)
      model.fail($sformatf("wr_ready, lk_req_ready or dr_valid changed at %0t, between clk edges", $realtime));

  // DRIVERS
  task automatic drive_host(core_sample_t sample);
    bit taken = sample.wr_valid === 1'b1 && sample.wr_ready === 1'b1;
    if (taken) begin
      void'(write_queue.pop_front());
      write_log.push_back(board.cycle);
      write_wait = (write_queue.size() > 0) ? write_queue[0].delay : 0;
    end
    if (!taken && sample.wr_valid === 1'b1)
      return;
    if (write_queue.size() > 0 && write_wait == 0) begin
      wr_valid <= 1'b1;
      wr_addr <= write_queue[0].address;
      wr_be <= write_queue[0].enables;
      wr_barrier <= write_queue[0].barrier;
      wr_data <= model.make_data(write_queue[0].address, write_queue[0].enables);
    end else begin
      wr_valid <= 1'b0;
      wr_addr <= '0;
      wr_be <= '0;
      wr_barrier <= 1'b0;
      wr_data <= '0;
      if (write_wait > 0)
        write_wait--;
    end
  endtask

  task automatic drive_lookups(core_sample_t sample);
    bit taken = sample.lk_req_valid === 1'b1 && sample.lk_req_ready === 1'b1;
    if (taken) begin
      void'(lookup_queue.pop_front());
      lookup_wait = (lookup_queue.size() > 0) ? lookup_queue[0].delay : 0;
    end
    if (!taken && sample.lk_req_valid === 1'b1)
      return;
    if (lookup_queue.size() > 0 && lookup_wait == 0) begin
      lk_req_valid <= 1'b1;
      lk_req_addr <= lookup_queue[0].address;
    end else begin
      lk_req_valid <= 1'b0;
      lk_req_addr <= '0;
      if (lookup_wait > 0)
        lookup_wait--;
    end
  endtask

  task automatic drive_ready();
    case (ready_mode)
      READY_LOW:    dr_ready <= 1'b0;
      READY_HIGH:   dr_ready <= 1'b1;
      READY_RANDOM: dr_ready <= $urandom_range(0, 99) < ready_percent;
      READY_BURSTS: begin
        if (burst_left == 0) begin
          burst_state = !burst_state;
          burst_left = burst_state ? $urandom_range(1, 60) : $urandom_range(1, 300);
        end
        burst_left--;
        dr_ready <= burst_state;
      end
      READY_PULSE:  dr_ready <= board.cycle + 1 == ready_pulse_edge;
      default:      dr_ready <= 1'b0;
    endcase
  endtask

  // The acknowledgment source is reset with the core, so a core reset drops every pending
  // acknowledgment. An ack is driven one edge before the edge at which it is due.
  task automatic drive_acks(core_sample_t sample);
    if (rst_n !== 1'b1) begin
      ack_queue.delete();
      ack_injections.delete();
    end else if (sample.dr_valid === 1'b1 && sample.dr_ready === 1'b1) begin
      ack_item_t item;
      item.due = board.cycle + $urandom_range(ack_latency_low, ack_latency_high);
      if (ack_queue.size() > 0 && item.due <= ack_queue[$].due)
        item.due = ack_queue[$].due + 1;
      item.epoch = sample.dr_epoch;
      ack_queue.push_back(item);
    end
    ack_valid <= 1'b0;
    ack_epoch <= '0;
    if (rst_n !== 1'b1)
      return;
    if (ack_injections.size() > 0) begin
      ack_valid <= 1'b1;
      ack_epoch <= ack_injections.pop_front().epoch;
    end else if (ack_queue.size() > 0 && ack_queue[0].due <= board.cycle + 1) begin
      ack_valid <= 1'b1;
      ack_epoch <= ack_queue.pop_front().epoch;
    end
  endtask

  // STIMULUS HELPERS
  function automatic addr_t line_address(int bank, int set, longint tag);
    addr_t address;
    address[1:0] = bank[1:0];
    address[7:2] = set[5:0];
    address[45:8] = tag[37:0];
    return address;
  endfunction

  function automatic longint fresh_tag();
    next_tag++;
    return next_tag;
  endfunction

  function automatic mask_t random_enables(int zero_percent);
    mask_t enables;
    int    low;
    int    high;
    if ($urandom_range(0, 99) < zero_percent)
      return '0;
    case ($urandom_range(0, 5))
      0, 1: enables = '1;
      2: begin
        enables = '0;
        enables[$urandom_range(0, 63)] = 1'b1;
      end
      3: begin
        low = $urandom_range(0, 63);
        high = $urandom_range(low, 63);
        enables = '0;
        for (int i = low; i <= high; i++)
          enables[i] = 1'b1;
      end
      default: enables = {$urandom(), $urandom()};
    endcase
    if (enables == '0)
      enables[0] = 1'b1;
    return enables;
  endfunction

  task automatic put_write(addr_t address, mask_t enables = '1, bit barrier = 0, int delay = 0);
    write_item_t item;
    item.address = address;
    item.enables = enables;
    item.barrier = barrier;
    item.delay = delay;
    if (write_queue.size() == 0 && wr_valid !== 1'b1)
      write_wait = delay;
    write_queue.push_back(item);
  endtask

  task automatic put_lookup(addr_t address, int delay = 0);
    lookup_item_t item;
    item.address = address;
    item.delay = delay;
    if (lookup_queue.size() == 0 && lk_req_valid !== 1'b1)
      lookup_wait = delay;
    lookup_queue.push_back(item);
  endtask

  task automatic inject_ack(epoch_t epoch);
    ack_item_t item;
    item.due = 0;
    item.epoch = epoch;
    ack_injections.push_back(item);
  endtask

  task automatic set_ack_latency(int low, int high);
    ack_latency_low = low;
    ack_latency_high = high;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_writes(int limit = 60000);
    int waited = 0;
    while (write_queue.size() > 0 || wr_valid === 1'b1) begin
      @(negedge clk);
      if (++waited > limit)
        bench_fail($sformatf("%0d writes still queued after %0d edges", write_queue.size(), limit));
    end
  endtask

  task automatic wait_lookups(int limit = 60000);
    int waited = 0;
    while (lookup_queue.size() > 0 || lk_req_valid === 1'b1 || model.requests.size() > 0) begin
      @(negedge clk);
      if (++waited > limit)
        bench_fail($sformatf("%0d lookups still waiting after %0d edges", model.requests.size() + lookup_queue.size(), limit));
    end
  endtask

  task automatic wait_offered(int limit = 5000);
    int waited = 0;
    while (dr_valid !== 1'b1) begin
      @(negedge clk);
      if (++waited > limit)
        bench_fail("no line offered on dr_");
    end
  endtask

  task automatic wait_core_ready(int limit = 2000);
    int waited = 0;
    while (wr_ready !== 1'b1 || lk_req_ready !== 1'b1) begin
      @(negedge clk);
      if (++waited > limit)
        bench_fail("wr_ready and lk_req_ready do not rise after the core reset");
    end
  endtask

  // APB MASTER
  // One process makes every access, so that the access code exists once in the compiled bench. A
  // caller posts its request and waits for the result, both within the time step, so the access
  // starts as it would in the caller. The master reads the APB outputs from the sample taken at the
  // pclk edge, because the simulator may resume a process after the edge's register updates. With
  // align low the access starts at once, which the caller uses right after a pclk edge.
  bit          apb_pending;
  bit          request_write;
  logic [11:0] request_address;
  logic [31:0] request_value;
  bit          request_align;
  logic [31:0] result_data;
  logic        result_error;
  bit          result_done;
  longint      apb_last_edge;     // edge that meets the last access, -1 if unknown

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] value,
                            output logic [31:0] data, output logic error, output bit done, input bit align = 1);
    request_write = write;
    request_address = address;
    request_value = value;
    request_align = align;
    apb_pending = 1;
    wait (apb_pending == 0);
    data = result_data;
    error = result_error;
    done = result_done;
  endtask

  initial begin : apb_master
    apb_pending = 0;
    forever begin
      wait (apb_pending == 1);
      serve_access(request_write, request_address, request_value, request_align);
      apb_pending = 0;
    end
  end

  task automatic serve_access(bit write, logic [11:0] address, logic [31:0] value, bit align);
    int waited = 0;
    bit control_write = write && address == REG_CONTROL;
    result_done = 0;
    result_data = '0;
    result_error = 1'b0;
    apb_last_edge = -1;
    if (control_write)
      model.control_in_flight++;
    apb_previous_done_time = apb_done_time;
    if (align)
      @(apb_sampled);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write ? value : 32'h0;
    @(apb_sampled);
    apb_setup_time = $realtime;
    apb_penable <= 1'b1;
    forever begin
      @(apb_sampled);
      if (apb_now.presetn !== 1'b1)
        break;
      if (apb_now.pready === 1'b1) begin
        result_done = 1;
        result_data = apb_now.prdata;
        result_error = apb_now.pslverr;
        break;
      end
      if (++waited > 64) begin
        model.fail($sformatf("APB access to %h not completed within 64 pclk cycles", address));
        break;
      end
    end
    apb_done_time = $realtime;
    apb_cycles = waited + 2;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    apb_paddr <= '0;
    apb_pwdata <= '0;
    if (result_done && result_error === 1'b0)
      apb_last_edge = access_edge();
    if (control_write)
      model.control_in_flight--;
    if (result_done && result_error === 1'b0)
      access_to_model(write, address, value, result_data);
    else if (control_write && !result_done)
      model.control_unknown = 1;
    else if (control_write)
      model.check_holds();
  endtask

  // The model is told every CONTROL write, every STATUS read and every CONTROL read, each at the
  // edge at which it acted. An APB reset that cuts a CONTROL write short leaves its effect unknown.
  task automatic access_to_model(bit write, logic [11:0] address, logic [31:0] value, logic [31:0] data);
    longint step = apb_last_edge;
    if (write && address == REG_CONTROL) begin
      if (step < 0) begin
        model.fail("the clock edges of a CONTROL write are no longer in the bench's log");
        model.control_unknown = 1;
        return;
      end
      model.control_written(step, value);
      board.note_control(step + 1, value);
      model.check_holds();
    end
    if (!write && address == REG_STATUS && step >= 0)
      model.status_read(step, data);
    if (!write && address == REG_CONTROL && !model.control_unknown && data[2] !== model.hold_on_error)
      model.fail($sformatf("CONTROL reads %h, HOLD_ON_ERROR expected %b", data, model.hold_on_error));
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] value);
    logic [31:0] data;
    logic        error;
    bit          done;
    apb_access(1, address, value, data, error, done);
    if (!done || error !== 1'b0)
      model.fail($sformatf("APB write of %h to %h ended with apb_pslverr=%b", value, address, error));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    logic error;
    bit   done;
    apb_access(0, address, 32'h0, data, error, done);
    if (!done || error !== 1'b0)
      model.fail($sformatf("APB read of %h ended with apb_pslverr=%b", address, error));
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask))
      model.fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

  task automatic apb_expect_error(bit write, logic [11:0] address);
    logic [31:0] data;
    logic        error;
    bit          done;
    apb_access(write, address, 32'hFFFF_FFFF, data, error, done);
    if (!done || error !== 1'b1)
      model.fail($sformatf("APB %s of %h did not end with apb_pslverr", write ? "write" : "read", address));
  endtask

  task automatic request_flush();
    logic [31:0] data;
    logic        error;
    bit          done;
    model.flush_requested();
    apb_access(1, REG_CONTROL, 32'h1, data, error, done);
    if (done && error === 1'b0)
      model.flush_delivered();
    else
      model.flush_abandoned();
  endtask

  // REGISTER CHECKS
  function automatic longint model_count(int index);
    case (index)
      0: return model.count_writes;
      1: return model.count_lookups;
      2: return model.count_hits;
      3: return model.count_drained;
      4: return model.count_acks;
      default: return model.count_ack_errors;
    endcase
  endfunction

  function automatic logic [11:0] counter_address(int index);
    return REG_WRITES + 12'(4 * index);
  endfunction

  task automatic check_counters();
    for (int i = 0; i < 6; i++)
      apb_expect(counter_address(i), 32'(model_count(i) - counter_base[i]));
  endtask

  task automatic check_counter_live(int index);
    longint      low = model_count(index) - counter_base[index];
    longint      high;
    logic [31:0] data;
    apb_read(counter_address(index), data);
    high = model_count(index) - counter_base[index];
    if (data < low || data > high)
      model.fail($sformatf("counter %h reads %0d during traffic, outside %0d to %0d", counter_address(index), data, low, high));
  endtask

  task automatic clear_counter(int index);
    longint previous = model_count(index);
    apb_write(counter_address(index), $urandom());
    if (model_count(index) != previous)
      bench_fail("a counter was cleared while its events went on");
    counter_base[index] = previous;
  endtask

  task automatic read_status(output logic [31:0] status);
    int head;
    int tail;
    int flight;
    apb_read(REG_STATUS, status);
    head = status[3:0];
    tail = status[7:4];
    flight = status[12:8];
    if (flight < 1 || flight > epochs || flight != ((head - tail) & 15) + 1)
      model.fail($sformatf("STATUS %h: head %0d, tail %0d and %0d epochs in flight disagree (EPOCHS %0d)",
                           status, head, tail, flight, epochs));
  endtask

  task automatic check_quiet_status();
    logic [31:0] status;
    logic [31:0] closed;
    read_status(status);
    if (status[15:8] != 8'h81 || status[3:0] != status[7:4])
      model.fail($sformatf("STATUS reads %h with the block drained and idle", status));
    apb_read(REG_CLOSED, closed);
    if (!closed_cleared && (closed[3:0] != status[3:0] || closed < model.barriers))
      model.fail($sformatf("EPOCHS_CLOSED %0d against head %0d and %0d barriers", closed, status[3:0], model.barriers));
    apb_expect(REG_CONTROL, {29'd0, model.hold_on_error, model.ack_error, 1'b0}, 32'h7);
  endtask

  task automatic check_reset_registers();
    apb_expect(REG_STATUS, STATUS_AT_RESET);
    apb_expect(REG_CONTROL, 32'h0);
    apb_expect(REG_IDLE, 32'd1024);
    for (int i = 0; i < 6; i++)
      apb_expect(counter_address(i), 32'h0);
    apb_expect(REG_CLOSED, 32'h0);
    apb_expect(REG_PARKS, 32'h0);
  endtask

  // DRAIN AND SETTLE
  task automatic wait_drained(int limit = 60000);
    int waited = 0;
    while (model.lines_pending() > 0 || ack_queue.size() > 0 || model.outstanding > 0 || dr_valid === 1'b1) begin
      wait_cycles(8);
      waited += 8;
      if (waited > limit)
        bench_fail($sformatf("%0d lines still buffered and %0d acknowledgments due after %0d edges",
                             model.lines_pending(), ack_queue.size(), limit));
    end
  endtask

  task automatic drain_all(int limit = 60000);
    wait_writes(limit);
    wait_lookups(limit);
    ready_mode = READY_HIGH;
    request_flush();
    wait_drained(limit);
    wait_cycles(16);
  endtask

  // Lookups of the newest written lines prove that no write is still queued behind a close or a
  // park, so the lookups after them count as uncontended.
  task automatic settle();
    wait_writes();
    wait_lookups();
    for (int i = 0; i < model.recent_address.size(); i++)
      if (model.seen_cycle(model.recent_address[i], model.recent_index[i]) < 0)
        put_lookup(model.recent_address[i]);
    wait_lookups();
  endtask

  task automatic probe(addr_t targets[$]);
    settle();
    foreach (targets[i])
      put_lookup(targets[i], (i % 8 == 0) ? 30 : 0);
    wait_lookups();
  endtask

  task automatic probe_banks(int count, longint tag);
    addr_t targets[$];
    for (int i = 0; i < count; i++)
      targets.push_back(line_address(i % 4, $urandom_range(0, 63), tag));
    probe(targets);
  endtask

  // Every run starts and ends with uncontended lookups in all four banks, hits and misses, so
  // that every run checks the lookup latency.
  task automatic final_probe();
    longint tag = fresh_tag();
    addr_t  targets[$];
    for (int i = 0; i < 8; i++) begin
      put_write(line_address(i % 4, i, tag), random_enables(0));
      targets.push_back(line_address(i % 4, i, tag));
      targets.push_back(line_address(i % 4, i + 8, tag));
    end
    probe(targets);
    drain_all();
    check_quiet_status();
    check_counters();
  endtask

  task automatic print_summary();
    logic [31:0] closed;
    logic [31:0] parks;
    apb_read(REG_CLOSED, closed);
    apb_read(REG_PARKS, parks);
    $display("since the last core reset: %0d writes, %0d lookups (%0d hits), %0d lines drained, %0d acknowledgment errors; EPOCHS_CLOSED %0d, PARKS %0d",
             model.count_writes, model.count_lookups, model.count_hits, model.count_drained, model.count_ack_errors, closed, parks);
    $display("lookups: %0d checked against the lines, %0d dropped by core resets, %0d uncontended with latency at most %0d; %0d edges",
             model.checked_lookups, model.dropped_lookups,
             board.latency_count[0] + board.latency_count[1] + board.latency_count[2] + board.latency_count[3], board.latency_max, board.cycle);
  endtask

  // RESETS
  task automatic core_reset(real length_ns, real phase = -1.0);
    @(posedge clk);
    #(period_ns * ((phase < 0.0) ? ($urandom_range(5, 95) / 100.0) : phase));
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    for (int i = 0; i < 6; i++)
      counter_base[i] = 0;
    closed_cleared = 0;
  endtask

  task automatic apb_reset(real length_ns);
    @(posedge pclk);
    #(pclk_period_ns * ($urandom_range(5, 95) / 100.0));
    presetn = 1'b0;
    #(length_ns);
    presetn = 1'b1;
  endtask

  function automatic real minimum_reset_ns();
    return 4.0 * period_ns + 4.0 * pclk_period_ns;
  endfunction

  // Waits until presetn has been high for two pclk edges; an access may start at the next edge.
  task automatic wait_apb_released();
    int high = 0;
    while (high < 2) begin
      @(apb_sampled);
      high = (apb_now.presetn === 1'b1) ? high + 1 : 0;
    end
  endtask

  // RANDOM TRAFFIC
  task automatic fill_traffic(addr_t pool[$], int writes, int lookups, int barrier_percent, int zero_percent);
    for (int i = 0; i < writes; i++) begin
      addr_t address = ($urandom_range(0, 9) == 0) ? line_address($urandom_range(0, 3), $urandom_range(0, 63), fresh_tag())
                                                  : pool[$urandom_range(0, pool.size() - 1)];
      int    delay = ($urandom_range(0, 9) < 7) ? 0 : $urandom_range(1, 6);
      put_write(address, random_enables(zero_percent), $urandom_range(0, 99) < barrier_percent, delay);
    end
    for (int i = 0; i < lookups; i++) begin
      addr_t address = ($urandom_range(0, 4) == 0) ? line_address($urandom_range(0, 3), $urandom_range(0, 63), fresh_tag())
                                                  : pool[$urandom_range(0, pool.size() - 1)];
      put_lookup(address, ($urandom_range(0, 1) == 0) ? 0 : $urandom_range(1, 8));
    end
  endtask

  task automatic make_pool(output addr_t pool[$], input int size, input int sets, input int tags);
    pool.delete();
    for (int i = 0; i < size; i++)
      pool.push_back(line_address($urandom_range(0, 3), 5 * $urandom_range(0, sets - 1), 'h40 + $urandom_range(0, tags - 1)));
  endtask

  task automatic random_drain_behaviour();
    case ($urandom_range(0, 3))
      0: ready_mode = READY_HIGH;
      1: begin
        ready_mode = READY_RANDOM;
        ready_percent = $urandom_range(20, 90);
      end
      2: ready_mode = READY_BURSTS;
      default: begin
        ready_mode = READY_RANDOM;
        ready_percent = 50;
      end
    endcase
    if ($urandom_range(0, 1) == 0)
      set_ack_latency(40, 40);
    else
      set_ack_latency($urandom_range(1, 40), $urandom_range(40, 120));
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    int     burst_first;
    longint first_write;
    longint last_write;
    int     drains = 0;
    longint first_drain = -1;
    longint last_drain = -1;
    int     ingress;
    int     drain_rate;
    int     gap = 0;
    int     base;
    addr_t  pool[$];
    addr_t  targets[$];

    apb_write(REG_IDLE, 0);
    ready_mode = READY_HIGH;
    set_ack_latency(40, 40);
    model.exact_epochs = 1;

    // Older epoch of 384 lines, then the 512-write burst while it drains
    base = board.drain_cycle.size();
    burst_first = write_log.size() + 384;
    for (int i = 0; i < 384; i++)
      put_write(line_address(i % 4, (i / 4) % 64, 'h100 + i / 256), '1, i == 383);
    for (int j = 0; j < 512; j++)
      put_write(line_address(j % 4, (j / 4) % 64, 'h200 + j / 256), '1, j == 511);
    wait_writes();
    first_write = write_log[burst_first];
    last_write = write_log[burst_first + 511];
    foreach (board.drain_cycle[i])
      if (board.drain_cycle[i] >= first_write && board.drain_cycle[i] <= last_write) begin
        drains++;
        if (first_drain < 0)
          first_drain = board.drain_cycle[i];
        last_drain = board.drain_cycle[i];
      end

    // Two more epochs, each closed while the one before still drains. Each is written once the
    // epoch two before it is acknowledged, so that no set can fill.
    while (board.drain_cycle.size() < base + 384)
      wait_cycles(4);
    wait_cycles(48);
    for (int i = 0; i < 128; i++)
      put_write(line_address(i % 4, (i / 4) % 64, 'h300), '1, i == 127);
    while (board.drain_cycle.size() < base + 896)
      wait_cycles(4);
    wait_cycles(48);
    for (int i = 0; i < 128; i++)
      put_write(line_address(i % 4, (i / 4) % 64, 'h400), '1, i == 127);
    wait_drained();
    model.exact_epochs = 0;
    for (int i = base + 1; i < board.drain_cycle.size(); i++)
      if (board.drain_epoch[i] != board.drain_epoch[i-1] && board.drain_cycle[i] - board.drain_cycle[i-1] > gap)
        gap = board.drain_cycle[i] - board.drain_cycle[i-1];
    if (board.drain_epoch[base + 1151] != board.drain_epoch[base] + 3)
      model.fail("the workload's four epochs did not drain as four epochs");

    // Mixed traffic for activity, then lookups that hit in every bank
    for (int i = 0; i < 64; i++)
      pool.push_back(line_address(i % 4, (i * 7) % 64, 'h500 + i / 32));
    fill_traffic(pool, 1200, 800, 6, 2);
    wait_writes();
    wait_lookups();
    for (int i = 0; i < 16; i++) begin
      put_write(pool[i], random_enables(0));
      targets.push_back(pool[i]);
      targets.push_back(line_address(i % 4, i, 'h3F0001));
    end
    probe(targets);
    drain_all();
    check_quiet_status();
    check_counters();

    ingress = (511 * 1000) / (last_write - first_write);
    drain_rate = (drains > 1) ? ((drains - 1) * 1000) / (last_drain - first_drain) : 0;
    $display("FIGURE ingress_per_kcycle %0d", ingress);
    $display("FIGURE drain_per_kcycle %0d", drain_rate);
    $display("FIGURE epoch_gap_cycles %0d", gap);
    $display("FIGURE lookup_latency_cycles %0d", board.latency_max);
    for (int b = 0; b < 4; b++)
      if (board.latency_count[b] == 0)
        model.fail($sformatf("no uncontended lookup measured in bank %0d", b));
    if (ingress < 990)
      model.fail($sformatf("ingress_per_kcycle %0d is below 990", ingress));
    if (drain_rate < 480)
      model.fail($sformatf("drain_per_kcycle %0d is below 480", drain_rate));
    if (gap > 45)
      model.fail($sformatf("epoch_gap_cycles %0d is above 45", gap));
  endtask

  // TEST: RANDOM TRAFFIC WITH BACKPRESSURE
  task automatic test_random();
    addr_t pool[$];
    int    rounds = 10;
    make_pool(pool, $urandom_range(24, 64), $urandom_range(1, 4), $urandom_range(4, 12));
    for (int round = 0; round < rounds; round++) begin
      random_drain_behaviour();
      if ($urandom_range(0, 2) == 0)
        apb_write(REG_IDLE, ($urandom_range(0, 3) == 0) ? 0 : $urandom_range(8, 300));
      fill_traffic(pool, $urandom_range(150, 300), $urandom_range(100, 200), $urandom_range(1, 8), 8);
      while (write_queue.size() > 0 || lookup_queue.size() > 0) begin
        logic [31:0] status;
        case ($urandom_range(0, 5))
          0: request_flush();
          1: read_status(status);
          default: check_counter_live($urandom_range(0, 5));
        endcase
        wait_cycles($urandom_range(10, 200));
      end
      wait_writes();
      wait_lookups();
      if (round % 3 == 2)
        probe(pool);
    end
    drain_all();
    check_quiet_status();
    check_counters();
  endtask

  // TEST: FULL SETS AND IMPLICIT CLOSES
  // kind 0: a barrier write after the parked write, 1: the parked write carries the barrier,
  // 2: a flush after it, 3: the idle timer closes the epoch after it.
  task automatic full_set_case(int kind, bit saturate);
    int          bank = $urandom_range(0, 3);
    int          set = $urandom_range(0, 63);
    longint      tag = fresh_tag() * 16;
    addr_t       parked = line_address(bank, set, tag + 4);
    addr_t       neighbour = line_address(bank ^ 1, set, tag + 8);
    addr_t       fill[4];
    logic [31:0] closed_before;
    logic [31:0] parks_before;
    logic [31:0] value;
    logic [31:0] status;
    int          expected_closes;
    longint      fill_epoch = -1;
    longint      parked_epoch = -1;
    int          first_latency;

    apb_write(REG_IDLE, (kind == 3) ? 40 : 0);
    apb_read(REG_CLOSED, closed_before);
    apb_read(REG_PARKS, parks_before);
    ready_mode = READY_LOW;

    // Hold EPOCHS - 1 closed epochs so that the implicit close must wait for a slot
    if (saturate)
      for (int e = 0; e < epochs - 1; e++)
        put_write(line_address((bank + 1 + e) % 4, (set + 1 + e) % 64, tag + 12), '1, 1);

    // Fill the set, touch a line of the same epoch in another bank, then the write that parks
    put_write(neighbour, random_enables(0));
    for (int w = 0; w < 4; w++) begin
      fill[w] = line_address(bank, set, tag + w);
      put_write(fill[w], random_enables(0));
    end
    put_write(neighbour, random_enables(0));
    put_write(parked, random_enables(0), kind == 1);
    if (kind == 0)
      put_write(line_address(bank ^ 2, set, tag + 9), '1, 1);
    if (kind == 1)
      put_write(line_address(bank ^ 2, set, tag + 10), '1);
    wait_writes();
    if (kind == 2)
      request_flush();

    // Lookups to other lines of that bank go on while the write is parked
    wait_cycles(60);
    first_latency = board.latency_value.size();
    for (int w = 0; w < 4; w++)
      put_lookup(fill[w], 4);
    put_lookup(line_address(bank, (set + 7) % 64, tag), 4);
    wait_lookups();
    for (int i = first_latency; i < board.latency_value.size(); i++)
      if (board.latency_value[i] > 7)
        model.fail($sformatf("lookup to another line of a bank with a parked write took %0d edges", board.latency_value[i]));
    read_status(status);
    if (status[14] !== 1'b1)
      model.fail($sformatf("STATUS %h does not show the parked write", status));
    if (saturate && status[12:8] != epochs)
      model.fail($sformatf("STATUS %h does not show %0d epochs in flight", status, epochs));
    if (kind == 2) begin
      apb_read(REG_CONTROL, value);
      if (value[0] !== 1'b1)
        model.fail("CONTROL.FLUSH reads 0 while the flush waits behind a parked write");
    end

    // Let it drain and count the closes
    ready_mode = READY_HIGH;
    wait_writes();
    if (kind == 3)
      wait_cycles(200);
    drain_all();
    foreach (board.drain_address[i]) begin
      if (board.drain_address[i] == fill[0])
        fill_epoch = board.drain_epoch[i];
      if (board.drain_address[i] == parked)
        parked_epoch = board.drain_epoch[i];
    end
    if (parked_epoch <= fill_epoch)
      model.fail($sformatf("parked write to %h landed in epoch %0d, not after its full set's epoch %0d", parked, parked_epoch, fill_epoch));
    expected_closes = (saturate ? epochs - 1 : 0) + 1 + ((kind == 1) ? 2 : 1);
    apb_expect(REG_CLOSED, closed_before + expected_closes);
    apb_expect(REG_PARKS, parks_before + 1);
    check_quiet_status();
  endtask

  task automatic test_fullset();
    set_ack_latency(40, 40);
    for (int kind = 0; kind < 4; kind++) begin
      full_set_case(kind, 0);
      full_set_case(kind, 1);
    end
    check_counters();
  endtask

  // TEST: EPOCHS IN FLIGHT AND ACKNOWLEDGMENT ERRORS
  task automatic test_epochs();
    logic [31:0] status;
    logic [31:0] value;
    int          accepted;
    int          low_run;
    longint      tag = fresh_tag() * 64;
    addr_t       line;
    longint      errors;

    // Exact numbering across two wraps, with empty epochs from barriers without data
    apb_write(REG_IDLE, 0);
    ready_mode = READY_HIGH;
    set_ack_latency(40, 40);
    model.exact_epochs = 1;
    for (int e = 0; e < 40; e++) begin
      int lines = $urandom_range(1, 3);
      for (int i = 0; i < lines; i++)
        put_write(line_address($urandom_range(0, 3), (e * 3 + i) % 64, tag + e), random_enables(0), i == lines - 1);
      if (e % 7 == 3)
        put_write(line_address(0, 0, tag), '0, 1);
    end
    drain_all();
    check_quiet_status();
    apb_expect(REG_CLOSED, model.barriers);

    // EPOCHS epochs in flight: the next close waits and the queue fills
    ready_mode = READY_LOW;
    tag = fresh_tag() * 64;
    for (int e = 0; e < epochs; e++)
      put_write(line_address(e % 4, e, tag), '1, 1);
    low_run = 0;
    accepted = 0;
    while (accepted < 256 && low_run < 64) begin
      put_write(line_address(accepted % 4, (accepted / 4) % 64, tag + 1), '1);
      accepted++;
      low_run = 0;
      while ((write_queue.size() > 0 || wr_valid === 1'b1) && low_run < 64) begin
        wait_cycles(1);
        low_run = (wr_ready !== 1'b1) ? low_run + 1 : 0;
      end
    end
    if (low_run < 64)
      model.fail("wr_ready stays high for 256 writes although a close waits for an epoch slot");
    read_status(status);
    if (status[12:8] != epochs)
      model.fail($sformatf("STATUS %h with a close waiting: %0d epochs in flight expected", status, epochs));
    wait_cycles(200);
    if (dr_valid !== 1'b1)
      model.fail("no line offered while EPOCHS epochs are in flight");
    ready_mode = READY_HIGH;
    wait_writes();
    drain_all();
    check_quiet_status();
    model.exact_epochs = 0;

    // Flush held while EPOCHS epochs are in flight
    ready_mode = READY_LOW;
    tag = fresh_tag() * 64;
    for (int e = 0; e < epochs - 1; e++)
      put_write(line_address(e % 4, e, tag), '1, 1);
    put_write(line_address(0, 9, tag + 1), '1);
    wait_writes();
    request_flush();
    wait_cycles(100);
    apb_expect(REG_CONTROL, 32'h1, 32'h1);
    read_status(status);
    if (status[13] !== 1'b1)
      model.fail($sformatf("STATUS %h does not show the pending flush", status));
    ready_mode = READY_HIGH;
    drain_all();
    check_quiet_status();

    // Acknowledgment errors
    errors = model.count_ack_errors;
    ready_mode = READY_LOW;
    tag = fresh_tag() * 64;
    for (int i = 0; i < 6; i++)
      put_write(line_address(i % 4, i, tag), '1, i == 5);
    wait_writes();
    wait_offered();
    inject_ack(dr_epoch);
    wait_cycles(4);
    inject_ack(dr_epoch + 4'd5);
    wait_cycles(4);
    ready_mode = READY_PULSE;
    ready_pulse_edge = board.cycle + 2;
    wait_cycles(6);
    inject_ack(dr_epoch + 4'd3);
    wait_cycles(4);
    ready_mode = READY_HIGH;
    wait_drained();
    inject_ack(model.tail_epoch[3:0]);
    wait_cycles(4);
    inject_ack(model.tail_epoch[3:0] + 4'd1);
    wait_cycles(4);
    if (model.count_ack_errors - errors != 5)
      model.fail($sformatf("bench sent 5 erroneous acknowledgments but counted %0d", model.count_ack_errors - errors));
    check_counters();

    // A stale acknowledgment after a core reset must not retire epoch 0 with its line still buffered
    core_reset(minimum_reset_ns());
    wait_core_ready();
    wait_cycles(40);
    ready_mode = READY_LOW;
    put_write(line_address(2, 3, tag + 2), '1);
    put_write(line_address(3, 3, tag + 2), '1);
    wait_writes();
    inject_ack(4'd0);
    wait_cycles(20);
    put_write(line_address(1, 3, tag + 2), '1, 1);
    wait_writes();
    wait_cycles(20);
    ready_mode = READY_HIGH;
    drain_all();
    check_quiet_status();
    check_counters();
  endtask

  // TEST: WRITE THEN LOOKUP ORDERING AND THE MERGE RULE
  task automatic fill_closed_epochs(int count, longint tag);
    for (int e = 0; e < count; e++)
      put_write(line_address(e % 4, (e * 5) % 64, tag), '1, 1);
  endtask

  task automatic test_ordering();
    longint tag;
    addr_t  target;
    int     first_latency;

    apb_write(REG_IDLE, 0);
    set_ack_latency(40, 40);

    // Held behind a write to the same bank
    ready_mode = READY_HIGH;
    for (int k = 0; k < 6; k++) begin
      tag = fresh_tag();
      target = line_address(k % 4, 11, tag);
      wait_cycles(10);
      put_write(line_address(k % 4, 12, tag), '1);
      put_write(target, random_enables(0));
      put_lookup(target, k);
      wait_lookups();
    end

    // Held behind drains that have waited for the bank
    tag = fresh_tag();
    for (int i = 0; i < 96; i++)
      put_write(line_address(0, i % 64, tag + i / 64), '1, i == 95);
    wait_writes();
    for (int k = 0; k < 6; k++) begin
      tag = fresh_tag();
      for (int i = 0; i < 12; i++)
        put_write(line_address(0, (k * 12 + i) % 64, tag), random_enables(0));
      target = line_address(0, 40 + k, tag + 1);
      put_write(target, random_enables(0));
      put_lookup(target, 13 + k % 3);
      wait_lookups();
    end
    drain_all();

    // Held behind a barrier that waits for an epoch slot
    for (int k = 1; k < 4; k++) begin
      ready_mode = READY_LOW;
      tag = fresh_tag();
      fill_closed_epochs(epochs, tag);
      target = line_address(1, 21, tag + 1);
      put_write(target, random_enables(0));
      wait_cycles(20);
      put_lookup(target, k);
      wait_cycles(200);
      if (model.requests.size() == 0)
        model.fail("lookup answered while its write waits behind a close that has no epoch slot");
      ready_mode = READY_HIGH;
      wait_lookups();
      drain_all();
    end

    // Held as a parked write, the lookup following it at several distances
    for (int k = 0; k < 6; k++) begin
      int    bank = k % 4;
      int    set = 30 + k;
      int    distance[6] = '{5, 6, 7, 8, 20, 40};
      ready_mode = READY_LOW;
      tag = fresh_tag() * 8;
      for (int w = 0; w < 4; w++)
        put_write(line_address(bank, set, tag + w), '1);
      target = line_address(bank, set, tag + 5);
      put_write(target, random_enables(0));
      put_lookup(target, distance[k]);
      wait_cycles(100);
      if (model.requests.size() == 0)
        model.fail("lookup answered while its write is parked");
      ready_mode = READY_HIGH;
      wait_lookups();
      drain_all();
    end

    // Lookups of other lines while a write is parked
    ready_mode = READY_LOW;
    tag = fresh_tag() * 8;
    for (int w = 0; w < 5; w++)
      put_write(line_address(2, 50, tag + w), '1);
    wait_writes();
    wait_cycles(40);
    first_latency = board.latency_value.size();
    for (int w = 0; w < 4; w++)
      put_lookup(line_address(2, 50, tag + w), 3);
    put_lookup(line_address(2, 51, tag), 3);
    wait_lookups();
    for (int i = first_latency; i < board.latency_value.size(); i++)
      if (board.latency_value[i] > 7)
        model.fail($sformatf("lookup of another line took %0d edges while a write was parked", board.latency_value[i]));
    ready_mode = READY_HIGH;
    drain_all();

    // A line handed over while its lookup is pending
    for (int k = -3; k <= 8; k++)
      for (int newer = 0; newer < 2; newer++) begin
        longint start;
        int     delay = (k < 0) ? -k : 0;
        ready_mode = READY_LOW;
        tag = fresh_tag();
        target = line_address((k + 3) % 4, 17, tag);
        put_write(target, random_enables(0), 1);
        if (newer)
          put_write(target, random_enables(0));
        wait_writes();
        wait_offered();
        wait_cycles(3);
        start = board.cycle;
        put_lookup(target, delay);
        ready_pulse_edge = start + 2 + delay + k;
        ready_mode = READY_PULSE;
        wait_lookups();
        wait_cycles(4);
        ready_mode = READY_HIGH;
        drain_all();
      end
  endtask

  // TEST: LOOKUPS FLOODING ONE BANK
  task automatic test_flood();
    longint tag = fresh_tag() * 8;
    longint start;
    longint finish;
    longint writes_before;
    longint ready_low_before;
    int     drains = 0;

    apb_write(REG_IDLE, 0);
    ready_mode = READY_HIGH;
    set_ack_latency(40, 40);
    ready_mode = READY_LOW;
    for (int e = 0; e < 3; e++)
      for (int i = 0; i < 48; i++)
        put_write(line_address(0, i, tag + e), '1, i == 47);
    wait_writes();
    ready_mode = READY_HIGH;

    start = board.cycle;
    writes_before = model.count_writes;
    ready_low_before = board.ready_low_edges;
    for (int i = 0; i < 3000; i++)
      put_lookup(line_address(0, i % 64, tag + (i / 64) % 4));
    for (int i = 0; i < 300; i++)
      put_write(line_address(0, (i * 5) % 64, tag + 4 + i / 64), random_enables(0), i % 30 == 29);
    while (lookup_queue.size() > 0)
      wait_cycles(1);
    finish = board.cycle;
    foreach (board.drain_cycle[i])
      if (board.drain_cycle[i] >= start && board.drain_cycle[i] <= finish && board.drain_address[i][1:0] == 2'd0)
        drains++;
    $display("flood: %0d edges, %0d writes, %0d lines drained, lk_req_ready low for %0d edges",
             finish - start, model.count_writes - writes_before, drains, board.ready_low_edges - ready_low_before);
    if (model.count_writes - writes_before < ((300 < (finish - start) / 16) ? 300 : (finish - start) / 16))
      model.fail("writes to a bank starve under a lookup flood");
    if (drains < (finish - start) / 32)
      model.fail("drains from a bank starve under a lookup flood");
    if (board.ready_low_edges == ready_low_before)
      model.fail("lk_req_ready never fell during a lookup flood");
    drain_all();
    check_quiet_status();
    check_counters();
  endtask

  // TEST: EVERY LINE OF EVERY BANK
  // Each pass writes all four ways of every set in the given banks within one epoch, looks up a
  // sample while the sets are full, closes the epoch with a barrier alone and drains it. Tag zero
  // is a legal address that no other test uses, so one way of every set takes it.
  task automatic fill_every_line(int first_bank, int bank_count, int zero_way, longint base);
    addr_t sample[$];

    for (int set = 0; set < 64; set++)
      for (int way = 0; way < 4; way++)
        for (int b = 0; b < bank_count; b++) begin
          addr_t address = line_address(first_bank + b, set, (way == zero_way) ? 0 : base + way);
          put_write(address, random_enables(0));
          if ($urandom_range(0, 15) == 0)
            sample.push_back(address);
        end
    wait_writes();

    foreach (sample[i])
      put_lookup(sample[i]);
    wait_lookups();

    // At the workload's 480 lines per 1,000 cycles the pass drains in about 2,200 edges.
    put_write(line_address(first_bank, 0, base), '0, 1);
    wait_writes();
    wait_drained(8000);
    check_quiet_status();
  endtask

  task automatic test_fill();
    longint base = fresh_tag() * 4;

    apb_write(REG_IDLE, 0);
    ready_mode = READY_HIGH;
    set_ack_latency(40, 40);
    model.exact_epochs = 1;

    // All banks at once, one pass in every epoch slot
    for (int pass = 0; pass < epochs; pass++)
      fill_every_line(0, 4, 2 + pass % 2, base);

    // One bank at a time, so that the drain issues to one bank back to back
    for (int bank = 0; bank < 4; bank++)
      fill_every_line(bank, 1, 3 - bank % 2, base);

    model.exact_epochs = 0;
    apb_expect(REG_CLOSED, model.barriers);
    check_counters();
  endtask

  // TEST: REGISTERS
  task automatic test_apb();
    logic [31:0] value;
    logic [31:0] closed;
    longint      tag = fresh_tag();
    longint      last;
    longint      first_drain;
    int          idle = 100;
    int          drained;
    logic [11:0] unmapped[$] = '{12'h014, 12'h018, 12'h01C, 12'h040, 12'h044, 12'h100, 12'h7FC, 12'h800, 12'hFFC};

    // Identification and the errors that change nothing
    apb_expect(REG_EPOCHS, epochs);
    check_counters();

    apb_expect_error(1, REG_ID);
    apb_expect_error(1, REG_STATUS);
    apb_expect_error(1, REG_EPOCHS);
    foreach (unmapped[i]) begin
      apb_expect_error(0, unmapped[i]);
      apb_expect_error(1, unmapped[i]);
    end
    apb_expect(REG_ID, ID_VALUE);
    check_quiet_status();
    apb_expect(REG_EPOCHS, epochs);
    apb_write(REG_IDLE, 32'hFFFF_0037);
    apb_expect(REG_IDLE, 32'h0037, 32'hFFFF);
    apb_write(REG_IDLE, 0);
    apb_expect(REG_IDLE, 0, 32'hFFFF);

    // Counters count and clear
    ready_mode = READY_HIGH;
    set_ack_latency(40, 40);
    for (int i = 0; i < 24; i++)
      put_write(line_address(i % 4, i, tag), random_enables(10), i % 8 == 7);
    for (int i = 0; i < 16; i++)
      put_lookup(line_address(i % 4, i, tag + (i % 2)), 2);
    drain_all();
    inject_ack(model.tail_epoch[3:0]);
    wait_cycles(4);
    check_counters();
    check_quiet_status();
    apb_expect(REG_CLOSED, model.barriers, '1);
    for (int i = 0; i < 6; i++) begin
      clear_counter(i);
      apb_expect(counter_address(i), 32'h0);
    end
    apb_write(REG_CLOSED, 32'h1234);
    apb_expect(REG_CLOSED, 0);
    closed_cleared = 1;
    apb_write(REG_PARKS, 32'h0);
    apb_expect(REG_PARKS, 0);
    for (int i = 0; i < 12; i++)
      put_write(line_address(i % 4, 20 + i, tag), random_enables(0), i == 11);
    for (int i = 0; i < 8; i++)
      put_lookup(line_address(i % 4, 20 + i, tag), 1);
    drain_all();
    check_counters();
    apb_expect(REG_CLOSED, 1);

    // Idle close after IDLE_CYCLES edges without a write
    apb_write(REG_IDLE, idle);
    tag = fresh_tag();
    drained = board.drain_cycle.size();
    for (int i = 0; i < 3; i++)
      put_write(line_address(i, 40, tag), '1);
    wait_writes();
    last = write_log[$];
    while (board.drain_cycle.size() == drained && board.cycle < last + idle + 400)
      wait_cycles(1);
    first_drain = (board.drain_cycle.size() > drained) ? board.drain_cycle[drained] : -1;
    if (first_drain < last + idle || first_drain > last + idle + 64)
      model.fail($sformatf("idle close: last write at %0d, first drain at %0d with IDLE_CYCLES %0d", last, first_drain, idle));
    wait_drained();

    // No close at all with the timer off, until a flush
    apb_write(REG_IDLE, 0);
    tag = fresh_tag();
    drained = board.drain_cycle.size();
    for (int i = 0; i < 5; i++)
      put_write(line_address(i % 4, 41, tag), random_enables(0));
    wait_writes();
    wait_cycles(3000);
    if (board.drain_cycle.size() != drained)
      model.fail("lines drained from the open epoch with the idle timer off and no flush");
    read_status(value);
    if (value[15] !== 1'b0 || value[3:0] != value[7:4])
      model.fail($sformatf("STATUS %h with lines buffered in the open epoch", value));
    apb_read(REG_CLOSED, closed);

    // The timer turned on below the idle time that has passed closes the epoch at once
    drained = board.drain_cycle.size();
    apb_write(REG_IDLE, idle);
    last = board.cycle;
    while (board.drain_cycle.size() == drained && board.cycle < last + idle + 400)
      wait_cycles(1);
    first_drain = (board.drain_cycle.size() > drained) ? board.drain_cycle[drained] : -1;
    if (first_drain < 0 || first_drain > last + 64)
      model.fail($sformatf("idle close: IDLE_CYCLES %0d set after 3000 idle edges at %0d, first drain at %0d", idle, last, first_drain));
    wait_drained();

    // The same after more idle edges than the 16-bit field holds
    apb_write(REG_IDLE, 0);
    tag = fresh_tag();
    drained = board.drain_cycle.size();
    put_write(line_address(1, 42, tag), '1);
    wait_writes();
    // Lookups keep the watchdog quiet and are no writes for the idle timer
    for (int i = 0; i < 11; i++) begin
      put_lookup(line_address(1, 42, tag));
      wait_cycles(6000);
    end
    apb_write(REG_IDLE, 32'hFF00);
    last = board.cycle;
    while (board.drain_cycle.size() == drained && board.cycle < last + 400)
      wait_cycles(1);
    first_drain = (board.drain_cycle.size() > drained) ? board.drain_cycle[drained] : -1;
    if (first_drain < 0 || first_drain > last + 64)
      model.fail($sformatf("idle close: IDLE_CYCLES %0d set after 66000 idle edges at %0d, first drain at %0d", 32'hFF00, last, first_drain));
    apb_write(REG_IDLE, 0);
    drain_all();
    apb_expect(REG_CLOSED, closed + 2);
    check_quiet_status();

    // A flush with no line in the open epoch does nothing
    drained = board.drain_cycle.size();
    request_flush();
    wait_cycles(200);
    apb_expect(REG_CLOSED, closed + 2);
    if (board.drain_cycle.size() != drained)
      model.fail("a flush of an empty epoch drained something");
    check_quiet_status();
    check_counters();

    ack_error_flag();
  endtask

  // ACKNOWLEDGMENT-ERROR FLAG
  localparam int SWEEP_FIRST = -10;
  localparam int SWEEP_LAST = 13;
  int sweep_coincident = 0;

  // The clk edge at which an APB access acts, by the rule of the interface specification (APB, the edge
  // at which an access acts). The request is raised at the pclk edge that samples the setup phase, or
  // at the pclk edge after it when the access follows the one before it back to back, that is when its
  // setup phase is sampled at the first pclk edge after the edge that completed the previous access.
  // The request synchronizer takes it at the first and second clk edges after that pclk edge, the access
  // is launched at the third and acts at the fourth. A clk edge at the same simulated instant as the
  // pclk edge samples the values from before it and is not counted. An acknowledgment acts one edge
  // after the edge that samples it, so the acknowledgment that meets the access is the one sampled at
  // the third clk edge: the function gives that edge's number, as the reference model counts edges.
  function automatic longint request_edge_ps(longint setup_ps, longint previous_done_ps);
    if (setup_ps - previous_done_ps > pclk_period_ps)
      return setup_ps;
    foreach (pclk_edge_ps[i])
      if (pclk_edge_ps[i] > setup_ps)
        return pclk_edge_ps[i];
    return -1;
  endfunction

  function automatic longint meeting_edge(longint request_ps);
    if (request_ps < 0)
      return -1;
    foreach (clk_edge_ps[i])
      if (clk_edge_ps[i] > request_ps)
        return clk_edge_cycle[i] + 2;
    return -1;
  endfunction

  // The edge for the last access, from the pclk and clk edges seen during it.
  function automatic longint access_edge();
    return meeting_edge(request_edge_ps($rtoi(apb_setup_time * 1000.0 + 0.5), $rtoi(apb_previous_done_time * 1000.0 + 0.5)));
  endfunction

  task automatic last_access_edge(output longint acting);
    acting = apb_last_edge;
    if (acting < 0)
      bench_fail("the clock edges of the last APB access are no longer in the bench's log");
  endtask

  // The model takes the write's effect on ACK_ERROR and HOLD_ON_ERROR at the edge at which it acted.
  task automatic control_write(logic [31:0] value, output longint acting);
    logic [31:0] data;
    logic        error;
    bit          done;
    acting = -1;
    if (value[0])
      model.flush_requested();
    apb_access(1, REG_CONTROL, value, data, error, done);
    if (!done || error !== 1'b0) begin
      model.fail($sformatf("APB write of %h to CONTROL ended with apb_pslverr=%b", value, error));
      if (value[0])
        model.flush_abandoned();
      return;
    end
    if (value[0])
      model.flush_delivered();
    last_access_edge(acting);
  endtask

  task automatic write_control(logic [31:0] value);
    longint acting;
    control_write(value, acting);
  endtask

  task automatic expect_ack_error(bit expected, string when);
    logic [31:0] value;
    if (model.ack_error != expected)
      model.fail($sformatf("the model holds ACK_ERROR at %b %s, the test expects %b", model.ack_error, when, expected));
    apb_read(REG_CONTROL, value);
    if (value[1] !== expected)
      model.fail($sformatf("CONTROL.ACK_ERROR reads %b %s, expected %b", value[1], when, expected));
  endtask

  task automatic reject_ack(epoch_t epoch, string kind);
    longint errors = model.count_ack_errors;
    inject_ack(epoch);
    wait_cycles(4);
    if (model.count_ack_errors != errors + 1)
      model.fail($sformatf("acknowledgment of epoch %0d (%s) was not rejected", epoch, kind));
  endtask

  task automatic flag_after_rejection(epoch_t epoch, string kind);
    reject_ack(epoch, kind);
    expect_ack_error(1, {"after a rejection: ", kind});
    expect_ack_error(1, {"on a second read after a rejection: ", kind});
    write_control(32'h2);
    expect_ack_error(0, {"after the clearing write that followed a rejection: ", kind});
  endtask

  // Starts an APB access right after a pclk edge and rejects an acknowledgment sampled offset edges
  // from the edge that meets the access (negative: before it). The offset is aimed from the clock
  // periods, the edge is then taken from the edges seen during the access, and both must agree. With
  // back_to_back the access follows the one that has just completed; otherwise lead pclk edges pass
  // first (none right after wait_apb_released, for the first access after an APB reset). The
  // rejected acknowledgment names the tail's epoch plus epoch_step.
  task automatic timed_access(bit write, logic [11:0] address, logic [31:0] value, int offset, bit back_to_back,
                              output longint acting, output longint rejected, output logic [31:0] data,
                              input int lead = 4, input epoch_t epoch_step = 4'd0);
    logic        error;
    bit          done;
    longint      errors = model.count_ack_errors;
    longint      aimed;
    if (!back_to_back)
      repeat (lead)
        @(apb_sampled);
    fork
      apb_access(write, address, value, data, error, done, 0);
      begin
        longint setup_ps = time_ps() + pclk_period_ps;
        longint request_ps;
        longint last_ps;
        longint target;
        // The setup phase is sampled at the next pclk edge, one period from this one, and an access that
        // follows another back to back raises its request one period later.
        request_ps = back_to_back ? setup_ps + pclk_period_ps : setup_ps;
        @(negedge clk);
        last_ps = clk_edge_ps[$];
        aimed = clk_edge_cycle[$] + (request_ps - last_ps) / clk_period_ps + 1 + 2;
        target = aimed + offset;
        if (board.cycle > target - 2)
          bench_fail($sformatf("a rejection %0d edges from the edge of a timed access cannot be sent any more", offset));
        while (board.cycle < target - 2)
          @(negedge clk);
        inject_ack(model.tail_epoch[3:0] + epoch_step);
      end
    join
    wait_cycles(4);
    rejected = model.last_rejection;
    if (!done || error !== 1'b0)
      model.fail($sformatf("APB %s of %h at %h ended with apb_pslverr=%b", write ? "write" : "read", value, address, error));
    if (model.count_ack_errors != errors + 1)
      model.fail("the acknowledgment sent during a timed access was not rejected");
    last_access_edge(acting);
    begin
      longint request_ps = request_edge_ps($rtoi(apb_setup_time * 1000.0 + 0.5), $rtoi(apb_previous_done_time * 1000.0 + 0.5));
      foreach (clk_edge_ps[i])
        if (clk_edge_ps[i] == request_ps)
          sweep_coincident++;
    end
    if (acting != aimed || rejected != acting + offset)
      bench_fail($sformatf("a timed access aimed at edge %0d with a rejection at %0d met edge %0d with the rejection at %0d",
                           aimed, aimed + offset, acting, rejected));
  endtask

  task automatic timed_write(logic [11:0] address, logic [31:0] value, int offset, bit back_to_back,
                             output longint acting, output longint rejected);
    logic [31:0] data;
    timed_access(1, address, value, offset, back_to_back, acting, rejected, data);
  endtask

  // A sweep of rejections around the edge of a write must fall on both sides of it and on it.
  task automatic check_crossing(string sweep, int n_before, int n_at, int n_after, int n_kept, int n_lost);
    $display("the sweep over %s crossed the edge of each write: %0d rejections before it, %0d at it, %0d after it; %0d kept, %0d cleared; %0d with a clk edge at the instant of the pclk edge that raised the request",
             sweep, n_before, n_at, n_after, n_kept, n_lost, sweep_coincident);
    sweep_coincident = 0;
    if (n_before == 0 || n_at == 0 || n_after == 0 || n_kept == 0 || n_lost == 0)
      bench_fail($sformatf("the sweep over %s did not cross the edge of its writes", sweep));
  endtask

  // Rejections from SWEEP_FIRST to SWEEP_LAST edges from the edge of each clearing write, one a write.
  // A write of ACK_ERRORS keeps a rejection sampled at that edge or later as a count of 1 and clears
  // one sampled before it.
  task automatic sweep_counter_clear(string sweep, int first, int last, bit back_to_back);
    logic [31:0] value;
    longint      acting;
    longint      rejected;
    int          n_before = 0;
    int          n_at = 0;
    int          n_after = 0;
    int          n_kept = 0;
    int          n_lost = 0;
    for (int k = first; k <= last; k++) begin
      longint expected;
      if (back_to_back)
        apb_read(REG_STATUS, value);
      timed_write(counter_address(5), 32'h0, k, back_to_back, acting, rejected);
      expected = (rejected >= acting) ? 1 : 0;
      apb_read(counter_address(5), value);
      if (value != expected)
        model.fail($sformatf("ACK_ERRORS reads %0d after a clearing write with a rejection %0d edges from the edge at which the write acts, expected %0d",
                             value, rejected - acting, expected));
      counter_base[5] = model.count_ack_errors - expected;
      n_before += (rejected < acting);
      n_at += (rejected == acting);
      n_after += (rejected > acting);
      n_kept += (value == 1);
      n_lost += (value == 0);
    end
    check_crossing(sweep, n_before, n_at, n_after, n_kept, n_lost);
  endtask

  task automatic ack_error_flag();
    longint      tag = fresh_tag() * 16;
    logic [31:0] value;
    logic [31:0] closed;
    int          drained;

    apb_write(REG_IDLE, 0);
    ready_mode = READY_HIGH;
    set_ack_latency(40, 40);

    // Accepted acknowledgments leave the flag clear
    expect_ack_error(1, "after the rejection of the counter checks");
    write_control(32'h2);
    for (int i = 0; i < 8; i++)
      put_write(line_address(i % 4, 48 + i, tag), '1, i % 4 == 3);
    drain_all();
    expect_ack_error(0, "after lines were drained and acknowledged");

    // Each kind of rejection, with the tail's lines outstanding, all acknowledged, or none handed over.
    // The handed-over line is acknowledged late, so that the wrong epoch arrives while it is outstanding.
    ready_mode = READY_LOW;
    for (int i = 0; i < 6; i++)
      put_write(line_address(i % 4, 56 + i, tag + 1), '1, i == 5);
    wait_writes();
    wait_offered();
    flag_after_rejection(dr_epoch, "the tail's epoch before any of its lines was handed over");
    set_ack_latency(300, 300);
    ready_mode = READY_PULSE;
    ready_pulse_edge = board.cycle + 2;
    wait_cycles(4);
    if (model.outstanding != 1)
      model.fail("no line of the tail was handed over for the flag test");
    flag_after_rejection(model.tail_epoch[3:0] + 4'd1, "another epoch while a line of the tail waits for its acknowledgment");
    while (ack_queue.size() > 0)
      wait_cycles(1);
    wait_cycles(4);
    if (model.outstanding != 0)
      model.fail("the line handed over for the flag test was not acknowledged");
    flag_after_rejection(model.tail_epoch[3:0], "the tail's epoch with its handed-over line acknowledged and more lines buffered");
    set_ack_latency(40, 40);
    ready_mode = READY_HIGH;
    wait_drained();
    wait_cycles(8);
    flag_after_rejection(model.tail_epoch[3:0], "the tail's epoch with every line acknowledged and nothing buffered");
    flag_after_rejection(model.tail_epoch[3:0] + 4'd7, "another epoch with nothing buffered");

    // Writes that leave the flag set: bit 1 low, other registers, and errors
    reject_ack(model.tail_epoch[3:0], "idle");
    write_control(32'h0);
    expect_ack_error(1, "after a CONTROL write of 0");
    apb_write(REG_IDLE, 32'h0000_0002);
    apb_write(REG_IDLE, 0);
    apb_write(REG_PARKS, 32'hFFFF_FFFF);
    apb_expect_error(1, REG_ID);
    apb_expect_error(1, 12'h014);
    expect_ack_error(1, "after writes of bit 1 to other registers");

    // A flush with bit 1 low keeps the flag, and with bit 1 high clears it
    for (int both = 0; both < 2; both++) begin
      apb_read(REG_CLOSED, closed);
      drained = board.drain_cycle.size();
      put_write(line_address(both, 60, tag + 2), '1);
      wait_writes();
      wait_cycles(20);
      write_control(both ? 32'h3 : 32'h1);
      wait_drained();
      wait_cycles(8);
      if (board.drain_cycle.size() != drained + 1)
        model.fail($sformatf("a CONTROL write of %0d did not flush the open epoch", both ? 3 : 1));
      apb_expect(REG_CLOSED, closed + 1);
      expect_ack_error(!both, $sformatf("after a CONTROL write of %0d with the flag set", both ? 3 : 1));
    end

    // Rejections around the edge at which a write that clears ACK_ERRORS acts, with the edge of each
    // write taken from its own clock edges. A rejection at that edge is counted after the clear.
    sweep_counter_clear("writes that clear ACK_ERRORS", SWEEP_FIRST, SWEEP_LAST, 0);

    // The same over writes that clear ACK_ERROR: a rejection at that edge or later keeps the flag.
    begin
      longint acting;
      longint rejected;
      int     n_before = 0;
      int     n_at = 0;
      int     n_after = 0;
      int     n_kept = 0;
      int     n_lost = 0;
      for (int k = SWEEP_FIRST; k <= SWEEP_LAST; k++) begin
        bit expected;
        timed_write(REG_CONTROL, 32'h2, k, 0, acting, rejected);
        expected = rejected >= acting;
        expect_ack_error(expected, $sformatf("after a clearing write with a rejection %0d edges from the edge at which the write acts",
                                             rejected - acting));
        n_before += (rejected < acting);
        n_at += (rejected == acting);
        n_after += (rejected > acting);
        n_kept += expected;
        n_lost += !expected;
      end
      check_crossing("writes that clear ACK_ERROR", n_before, n_at, n_after, n_kept, n_lost);
    end

    // Writes that follow a read back to back raise their request one pclk edge later.
    sweep_counter_clear("writes that clear ACK_ERRORS back to back after a read", -6, 5, 1);

    // An APB reset alone keeps the flag, a core reset clears it
    reject_ack(model.tail_epoch[3:0], "idle");
    apb_reset(minimum_reset_ns());
    wait_apb_released();
    expect_ack_error(1, "after an APB reset alone");
    core_reset(minimum_reset_ns());
    wait_core_ready();
    wait_cycles(40);
    expect_ack_error(0, "after a core reset");
    check_reset_registers();

    // The first access after each reset acts at the edge that the rule gives, like any other:
    // a rejection at that edge is counted after the clear, one an edge earlier is cleared.
    for (int offset = -1; offset <= 0; offset++) begin
      core_reset(minimum_reset_ns());
      wait_core_ready();
      wait_cycles(40);
      first_access_write(offset, "core reset");
      apb_reset(minimum_reset_ns());
      wait_apb_released();
      first_access_write(offset, "APB reset");
    end
  endtask

  task automatic first_access_write(int offset, string reset);
    logic [31:0] value;
    longint      acting;
    longint      rejected;
    longint      expected;
    timed_write(counter_address(5), 32'h0, offset, 0, acting, rejected);
    expected = (rejected >= acting) ? 1 : 0;
    apb_read(counter_address(5), value);
    if (value != expected)
      model.fail($sformatf("ACK_ERRORS reads %0d after the first access after a %s, a clearing write with a rejection %0d edges from the edge at which it acts, expected %0d",
                           value, reset, rejected - acting, expected));
    counter_base[5] = model.count_ack_errors - expected;
  endtask

  // TEST: CORE RESET
  task automatic test_reset_core();
    addr_t       pool[$];
    logic [31:0] data;
    logic        error;
    bit          done;

    set_ack_latency(40, 40);
    make_pool(pool, 32, 4, 6);

    // Alone, mid-traffic, with writes and lookups waiting through it
    for (int k = 0; k < 3; k++) begin
      random_drain_behaviour();
      fill_traffic(pool, 300, 200, 4, 5);
      wait_cycles($urandom_range(200, 600));
      fork
        core_reset(minimum_reset_ns() + ((k == 0) ? 0 : $urandom_range(1, 20)));
        begin
          while (rst_n !== 1'b0)
            @(posedge pclk);
          while (rst_n !== 1'b1)
            @(posedge pclk);
          apb_access(0, REG_STATUS, 0, data, error, done);
          if (!done)
            model.fail("APB access right after the core reset did not complete");
        end
      join
      wait_core_ready();
      wait_writes();
      wait_lookups();
      drain_all();
      check_quiet_status();
    end

    // Alone at the minimum length with lines buffered and nothing queued
    ready_mode = READY_LOW;
    for (int i = 0; i < 20; i++)
      put_write(pool[i], random_enables(0), i == 9);
    wait_writes();
    wait_cycles(50);
    core_reset(minimum_reset_ns());
    wait_core_ready();
    wait_cycles(60);
    check_reset_registers();
    for (int i = 0; i < 20; i++)
      put_lookup(pool[i]);
    wait_lookups();
    ready_mode = READY_HIGH;
    wait_cycles(200);
    if (model.count_drained != 0)
      model.fail("a line written before the core reset was drained after it");

    // Asserted at ten points of a clock cycle with wr_valid, lk_req_valid and dr_ready high
    set_ack_latency(2, 6);
    for (int k = 0; k < 10; k++) begin
      longint tag = fresh_tag();
      ready_mode = READY_HIGH;
      for (int i = 0; i < 160; i++)
        put_write(line_address(i % 4, i % 64, tag + i / 64), '1, i % 8 == 7);
      for (int i = 0; i < 100; i++)
        put_lookup(line_address(i % 4, i % 64, tag));
      wait_cycles(30 + 3 * k);
      fork
        core_reset(minimum_reset_ns() + $urandom_range(0, 10), (k + 0.5) / 10.0);
        begin
          while (rst_n !== 1'b0)
            #0.01;
          $display("rst_n falls at %0.2f of a clk cycle with wr_valid %b, lk_req_valid %b, dr_valid %b, dr_ready %b",
                   ($realtime - last_clk_rise) / period_ns, wr_valid, lk_req_valid, dr_valid, dr_ready);
        end
      join
      wait_core_ready();
      wait_writes();
      wait_lookups();
      drain_all();
      check_quiet_status();
    end
    check_counters();

    // Test mode, in which both reset ports bypass their synchronizers
    set_ack_latency(40, 40);
    ready_mode = READY_LOW;
    wait_cycles(20);
    @(negedge clk);
    test_mode = 1'b1;
    wait_cycles(8);
    if (wr_ready !== 1'b1 || lk_req_ready !== 1'b1)
      model.fail($sformatf("wr_ready %b and lk_req_ready %b with test_mode high and rst_n released", wr_ready, lk_req_ready));
    apb_expect(REG_ID, ID_VALUE);
    for (int i = 0; i < 12; i++) begin
      put_write(pool[i], random_enables(0), i == 5);
      put_lookup(pool[i], 2);
    end
    wait_writes();
    wait_lookups();
    wait_offered();

    // The core reset must act in the time step in which rst_n falls
    fork
      core_reset(minimum_reset_ns());
      begin
        wait (rst_n === 1'b0);
        #0.001;
        if (wr_ready !== 1'b0 || lk_req_ready !== 1'b0 || dr_valid !== 1'b0)
          model.fail($sformatf("wr_ready %b, lk_req_ready %b, dr_valid %b just after rst_n fell with test_mode high",
                               wr_ready, lk_req_ready, dr_valid));
      end
    join
    wait_core_ready();
    wait_cycles(20);
    check_reset_registers();
    for (int i = 0; i < 12; i++)
      put_lookup(pool[i]);
    wait_lookups();
    put_write(pool[0], '0, 1);
    ready_mode = READY_HIGH;
    wait_cycles(200);
    if (model.count_drained != 0)
      model.fail("a line written before a core reset in test mode was drained after it");

    apb_write(REG_IDLE, 32'h0321);
    apb_reset(minimum_reset_ns());
    wait_apb_released();
    apb_expect(REG_IDLE, 32'h0321);
    @(negedge clk);
    test_mode = 1'b0;
    wait_cycles(8);
  endtask

  // TEST: APB RESET AND RESETS DURING APB ACCESSES
  task automatic test_reset_apb();
    addr_t       pool[$];
    logic [31:0] data;
    logic        error;
    bit          done;
    int          length;
    realtime     acted;
    logic [15:0] kept;

    set_ack_latency(40, 40);
    make_pool(pool, 32, 4, 6);

    // Length of an undisturbed access
    apb_access(0, REG_IDLE, 0, data, error, done);
    length = apb_cycles;

    // APB reset alone in mid-access, the core busy meanwhile
    for (int k = 0; k < 4; k++) begin
      logic [15:0] old_value = 16'(k * 3 + 200);
      logic [15:0] new_value = 16'(k * 5 + 500);
      random_drain_behaviour();
      apb_write(REG_IDLE, old_value);
      fill_traffic(pool, 150, 100, 4, 5);
      wait_cycles(50);
      fork
        apb_access(1, REG_IDLE, new_value, data, error, done);
        begin
          @(posedge pclk);
          #(pclk_period_ns * (k + 1) + $urandom_range(1, 9));
          presetn = 1'b0;
          #(minimum_reset_ns());
          presetn = 1'b1;
        end
      join
      wait_apb_released();
      apb_access(0, REG_IDLE, 0, data, error, done, 0);
      if (!done || error !== 1'b0 || (data[15:0] != old_value && data[15:0] != new_value))
        model.fail($sformatf("IDLE_CYCLES reads %h (apb_pslverr %b) after an APB reset during its write of %h over %h",
                             data, error, new_value, old_value));
      check_counter_live(0);
      wait_writes();
      wait_lookups();
      drain_all();
    end
    check_counters();

    // Core reset in each cycle of an APB access, reads and writes
    for (int op = 0; op < 2; op++)
      for (int k = 0; k <= length + 2; k++) begin
        apb_write(REG_IDLE, 32'h1234);
        fork
          apb_access(op, REG_IDLE, 32'h0777, data, error, done);
          begin
            @(posedge pclk);
            #(pclk_period_ns * k + $urandom_range(1, 9));
            rst_n = 1'b0;
            @(posedge clk);
            @(posedge clk);
            acted = $realtime;
            #(minimum_reset_ns());
            rst_n = 1'b1;
          end
        join
        $display("core reset %0.1f ns after the setup edge of an APB %s: %s, apb_pslverr %b, done %0.1f ns after the reset acted",
                 acted - apb_setup_time - 2.0 * period_ns, op ? "write" : "read", done ? "completed" : "abandoned", error, apb_done_time - acted);
        if (error === 1'b1 && data !== 32'h0)
          model.fail("apb_prdata not zero in an error response");
        if (error !== 1'b1 && op == 0 && data !== 32'h1234)
          model.fail($sformatf("read racing a core reset returned %h without apb_pslverr", data));
        if (error !== 1'b1 && apb_done_time > acted + 3.0 * pclk_period_ns)
          model.fail($sformatf("access completed at %0t without apb_pslverr after the core reset acted at %0t", apb_done_time, acted));
        wait_core_ready();
        wait_cycles(40);
        apb_expect(REG_IDLE, 32'd1024);
        for (int i = 0; i < 6; i++)
          counter_base[i] = 0;
      end

    // Accesses while the core is held in reset end quickly with an error
    fork
      begin
        rst_n = 1'b0;
        #(minimum_reset_ns() + 150.0);
        rst_n = 1'b1;
      end
      begin
        #(minimum_reset_ns());
        for (int op = 0; op < 2; op++) begin
          apb_access(op, REG_IDLE, 32'h55, data, error, done);
          if (error !== 1'b1 || apb_cycles > 3)
            model.fail($sformatf("access during a core reset took %0d pclk cycles with apb_pslverr %b", apb_cycles, error));
        end
      end
    join
    wait_core_ready();
    wait_cycles(40);
    check_reset_registers();

    // Both resets at their minimum length after random traffic
    random_drain_behaviour();
    fill_traffic(pool, 300, 200, 4, 5);
    wait_cycles($urandom_range(300, 700));
    fork
      core_reset(minimum_reset_ns());
      apb_reset(minimum_reset_ns());
    join
    wait_apb_released();
    apb_access(0, REG_STATUS, 0, data, error, done, 0);
    if (!done)
      model.fail("first APB access after both resets did not complete");
    wait_core_ready();
    wait_writes();
    wait_lookups();
    drain_all();
    check_quiet_status();
    check_counters();

    // APB reset alone at its minimum length after random traffic
    apb_write(REG_IDLE, 32'h0321);
    random_drain_behaviour();
    fill_traffic(pool, 300, 200, 4, 5);
    wait_cycles($urandom_range(300, 700));
    apb_reset(minimum_reset_ns());
    wait_apb_released();
    apb_expect(REG_IDLE, 32'h0321);
    check_counter_live(0);
    check_counter_live(3);
    wait_writes();
    wait_lookups();
    drain_all();
    check_quiet_status();
    check_counters();
  endtask

  // DRAIN HOLD HELPERS
  // An acknowledgment eight epochs from the tail names no epoch in flight, so it is rejected
  // whatever lines are outstanding.
  localparam epoch_t FOREIGN = 4'd8;

  task automatic reject_foreign(output longint sampled);
    longint errors = model.count_ack_errors;
    int     waited = 0;
    inject_ack(model.tail_epoch[3:0] + FOREIGN);
    while (model.count_ack_errors == errors) begin
      @(negedge clk);
      if (++waited > 8)
        bench_fail("an acknowledgment of an epoch not in flight was not rejected");
    end
    sampled = model.last_rejection;
  endtask

  task automatic expect_control(logic [31:0] expected, string when);
    logic [31:0] value;
    apb_read(REG_CONTROL, value);
    if (value[2:0] !== expected[2:0])
      model.fail($sformatf("CONTROL reads %h %s, bits 2:0 expected %b", value, when, expected[2:0]));
  endtask

  task automatic expect_drain_held(bit expected, string when);
    logic [31:0] status;
    read_status(status);
    if (status[16] !== expected)
      model.fail($sformatf("STATUS reads %h %s, DRAIN_HELD expected %b", status, when, expected));
  endtask

  // With dr_ready high the lines taken before the hold are out within a few edges, so DRAIN_HELD
  // must show by the second read.
  task automatic wait_drain_held(string when);
    logic [31:0] status;
    for (int i = 0; i < 2; i++) begin
      read_status(status);
      if (status[16] === 1'b1)
        return;
    end
    model.fail($sformatf("DRAIN_HELD still low after two STATUS reads %s", when));
  endtask

  task automatic wait_handshakes(int count, int limit = 4000);
    int target = board.drain_cycle.size() + count;
    int waited = 0;
    while (board.drain_cycle.size() < target) begin
      @(negedge clk);
      if (++waited > limit)
        bench_fail($sformatf("%0d lines not handed over within %0d edges", count, limit));
    end
  endtask

  // A rejection while lines stream to the port. The last handshake must be at most four edges old.
  task automatic reject_streaming(output longint sampled, input string when);
    reject_foreign(sampled);
    if (board.drain_cycle.size() == 0 || board.drain_cycle[$] < sampled - 4 || model.lines_pending() < 16)
      model.fail($sformatf("the drain was not streaming at the rejection %s", when));
  endtask

  // A hold that the model dates at step (acknowledgment numbering): no line is taken from step + 3,
  // so with dr_ready high at most five lines reach the port from that edge on. Then DRAIN_HELD shows,
  // CONTROL holds both bits, and nothing more leaves while lines wait in the banks.
  task automatic check_hold_began(longint step, string when);
    int handed;
    int count;
    wait_cycles(40);
    handed = model.handed_over_since(step + 3);
    if (handed > HOLD_LINES)
      model.fail($sformatf("%0d lines handed over from edge %0d, two edges after the hold edge, %s", handed, step + 3, when));
    if (model.lines_pending() == 0)
      model.fail($sformatf("no line left in the banks %s", when));
    wait_drain_held(when);
    expect_control(CONTROL_CLEAR | CONTROL_HOLD, when);
    count = board.drain_cycle.size();
    wait_cycles(200);
    if (board.drain_cycle.size() != count)
      model.fail($sformatf("lines handed over while DRAIN_HELD showed %s", when));
    $display("%s: %0d lines handed over from edge E+2 on, the last at E+%0d", when, handed,
             (handed > 0) ? board.drain_cycle[$] - step - 1 : 0);
  endtask

  // After a release by a CONTROL write that acts at edge C = step + 1, lines are taken from C+2 and
  // dr_valid rises from C+7, so the first handshake is seen at C+8 at the earliest. The
  // specification gives only that bound. The bench also requires the first line within 64 edges,
  // with lines waiting and no competing write.
  task automatic check_release(longint step, int count_before, string when);
    int     waited = 0;
    longint first;
    while (board.drain_cycle.size() <= count_before) begin
      @(negedge clk);
      if (++waited > 200)
        bench_fail($sformatf("no line handed over within 200 edges of the release %s", when));
    end
    first = board.drain_cycle[count_before];
    if (first < step + 9)
      model.fail($sformatf("first line after the release offered at edge C+%0d %s, before C+7", first - step - 2, when));
    if (first > step + 1 + 64)
      model.fail($sformatf("first line after the release handed over at edge C+%0d %s, later than C+64", first - step - 1, when));
    $display("%s: first line offered at C+%0d", when, first - step - 2);
  endtask

  task automatic put_epoch(longint tag, int count, int first_set = 0, int delay = 0);
    for (int i = 0; i < count; i++)
      put_write(line_address(i % 4, (first_set + i / 4) % 64, tag), '1, i == count - 1, delay);
  endtask

  // From an idle block with HOLD_ON_ERROR set, a rejection puts the hold in force, and then an epoch
  // is written and closed, so that every line of it waits in the banks.
  task automatic hold_with_lines(int count, string when);
    longint sampled;
    int     lines_before = board.drain_cycle.size();
    reject_foreign(sampled);
    put_epoch(fresh_tag(), count, 20);
    wait_writes();
    wait_cycles(30);
    expect_drain_held(1, when);
    if (board.drain_cycle.size() != lines_before)
      model.fail($sformatf("a line left the banks although the hold was in force before it was written %s", when));
  endtask

  // TEST: DRAIN HOLD IN MID-TRAFFIC
  task automatic test_hold();
    longint tag;
    longint sampled;
    longint step;
    int     lines_before;
    int     n_held = 0;
    int     n_free = 0;

    apb_write(REG_IDLE, 0);
    ready_mode = READY_HIGH;
    set_ack_latency(40, 40);

    // Set, read back, and kept by writes to other registers
    expect_control(32'h0, "at the start");
    write_control(CONTROL_HOLD);
    expect_control(CONTROL_HOLD, "after a CONTROL write of 4");
    apb_write(REG_IDLE, 0);
    apb_write(REG_PARKS, 0);
    expect_control(CONTROL_HOLD, "after writes of 0 to other registers");

    // A rejection in mid-traffic, with writes and lookups going on, released by clearing ACK_ERROR
    tag = fresh_tag();
    put_epoch(tag, 192);
    for (int i = 0; i < 48; i++)
      put_write(line_address(i % 4, i, tag + 1), random_enables(0), 0, 4);
    wait_handshakes(16);
    expect_drain_held(0, "while lines stream with HOLD_ON_ERROR set and no error");
    reject_streaming(sampled, "of the first hold");
    for (int i = 0; i < 12; i++)
      put_lookup(line_address(i % 4, 40 + i / 4, tag), 3);
    check_hold_began(sampled, "hold after a rejection in mid-traffic");
    wait_writes();
    wait_lookups();
    lines_before = board.drain_cycle.size();
    control_write(CONTROL_CLEAR | CONTROL_HOLD, step);
    check_release(step, lines_before, "release by a CONTROL write of 6");
    expect_control(CONTROL_HOLD, "after the release by a CONTROL write of 6");
    expect_drain_held(0, "after the release by a CONTROL write of 6");

    // A second rejection in the same epoch, released by writing 0 to bit 2
    wait_handshakes(12);
    reject_streaming(sampled, "of the second hold");
    check_hold_began(sampled, "second hold in the same epoch");
    lines_before = board.drain_cycle.size();
    control_write(32'h0, step);
    check_release(step, lines_before, "release by a CONTROL write of 0");
    expect_control(CONTROL_CLEAR, "after the release by a CONTROL write of 0");
    expect_drain_held(0, "after the release by a CONTROL write of 0");
    drain_all();

    // Setting the bit while ACK_ERROR is set holds from the write's own edge
    put_epoch(fresh_tag(), 160);
    wait_handshakes(8);
    control_write(CONTROL_HOLD, step);
    check_hold_began(step, "hold by a CONTROL write of 4 with ACK_ERROR set");
    lines_before = board.drain_cycle.size();
    control_write(CONTROL_CLEAR, step);
    check_release(step, lines_before, "release by a CONTROL write of 2");
    expect_control(32'h0, "after the release by a CONTROL write of 2");
    wait_drained();

    // The port stalled at the rejection, with the skid queue and the port register full
    write_control(CONTROL_HOLD);
    ready_mode = READY_LOW;
    put_epoch(fresh_tag(), 40);
    wait_writes();
    wait_cycles(60);
    reject_foreign(sampled);
    wait_cycles(20);
    ready_mode = READY_HIGH;
    check_hold_began(sampled, "hold with the drain port stalled");
    lines_before = board.drain_cycle.size();
    control_write(CONTROL_CLEAR | CONTROL_HOLD, step);
    check_release(step, lines_before, "release of the hold with the port stalled");
    wait_drained();

    // DRAIN_HELD against the rejection edge, with nothing buffered: a read that acts at E+2 or
    // later shows the hold, one that acts at E+1 or earlier does not.
    wait_cycles(20);
    for (int k = -4; k <= 1; k++) begin
      longint      acting;
      longint      rejected;
      logic [31:0] status;
      bit          expected;
      timed_access(0, REG_STATUS, 0, k, 0, acting, rejected, status, 4, FOREIGN);
      expected = rejected <= acting - 2;
      if (status[16] !== expected)
        model.fail($sformatf("STATUS reads %h with a rejection %0d edges from the edge that meets it, DRAIN_HELD expected %b",
                             status, rejected - acting, expected));
      n_held += expected;
      n_free += !expected;
      write_control(CONTROL_CLEAR | CONTROL_HOLD);
      expect_drain_held(0, "after ACK_ERROR was cleared with nothing buffered");
    end
    $display("the sweep of STATUS reads over the hold edge: %0d showed DRAIN_HELD, %0d did not", n_held, n_free);
    if (n_held == 0 || n_free == 0)
      bench_fail("the sweep of STATUS reads did not cross the hold edge");
    write_control(32'h0);
  endtask

  // TEST: THE SAME REJECTION WITH HOLD_ON_ERROR CLEAR
  task automatic test_hold_off();
    longint sampled;
    int     handed;
    int     gap;

    apb_write(REG_IDLE, 0);
    ready_mode = READY_HIGH;
    set_ack_latency(40, 40);
    apb_write(REG_PARKS, 32'hFFFF_FFFF);
    apb_write(REG_IDLE, 32'h0000_0004);
    apb_write(REG_IDLE, 0);
    expect_control(32'h0, "after writes of bit 2 to other registers");

    // Never set, then set and cleared again before the rejection, then with ACK_ERROR already set
    for (int round = 0; round < 3; round++) begin
      if (round == 1) begin
        write_control(CONTROL_CLEAR | CONTROL_HOLD);
        write_control(32'h0);
      end
      put_epoch(fresh_tag(), 160);
      wait_handshakes(16);
      reject_streaming(sampled, "with HOLD_ON_ERROR clear");
      wait_cycles(20);
      expect_drain_held(0, "after a rejection with HOLD_ON_ERROR clear");
      wait_drained();
      handed = model.handed_over_since(sampled + 3);
      gap = 0;
      for (int i = board.drain_cycle.size() - handed + 1; i < board.drain_cycle.size(); i++)
        if (board.drain_cycle[i] - board.drain_cycle[i-1] > gap)
          gap = board.drain_cycle[i] - board.drain_cycle[i-1];
      $display("rejection with HOLD_ON_ERROR clear, round %0d: %0d lines handed over from E+2 on, largest gap %0d edges",
               round, handed, gap);
      if (handed <= HOLD_LINES)
        model.fail("the drain stopped after a rejection with HOLD_ON_ERROR clear");
      if (gap > 16)
        model.fail($sformatf("the drain paused for %0d edges after a rejection with HOLD_ON_ERROR clear", gap));
      expect_control(CONTROL_CLEAR, "after a rejection with HOLD_ON_ERROR clear");
      expect_drain_held(0, "with the epoch drained and HOLD_ON_ERROR clear");
      if (round == 0)
        write_control(CONTROL_CLEAR);
    end
    write_control(CONTROL_CLEAR);
  endtask

  // TEST: A HOLD UNTIL INGRESS BACK-PRESSURES
  task automatic wait_wr_ready_low(longint tag, string when);
    int low_run = 0;
    int accepted = 0;
    while (accepted < 256 && low_run < 64) begin
      put_write(line_address(accepted % 4, 32 + (accepted / 4) % 32, tag), random_enables(0));
      accepted++;
      low_run = 0;
      while ((write_queue.size() > 0 || wr_valid === 1'b1) && low_run < 64) begin
        wait_cycles(1);
        low_run = (wr_ready !== 1'b1) ? low_run + 1 : 0;
      end
    end
    if (low_run < 64)
      model.fail($sformatf("wr_ready stays high for 256 writes %s", when));
  endtask

  task automatic test_hold_full();
    int          bank = 1;
    int          set = 9;
    longint      tag = fresh_tag() * 8;
    addr_t       parked = line_address(bank, set, tag + 4);
    addr_t       fill[4];
    addr_t       pool[$];
    longint      sampled;
    longint      step;
    longint      fill_epoch = -1;
    longint      parked_epoch = -1;
    logic [31:0] parks;
    logic [31:0] status;
    int          lines_before;

    apb_write(REG_IDLE, 0);
    ready_mode = READY_HIGH;
    set_ack_latency(40, 40);
    apb_read(REG_PARKS, parks);

    // Held with nothing buffered, then a full set and a write that parks on it
    write_control(CONTROL_HOLD);
    reject_foreign(sampled);
    wait_cycles(4);
    expect_drain_held(1, "with the hold in force and nothing buffered");
    lines_before = board.drain_cycle.size();
    for (int w = 0; w < 4; w++) begin
      fill[w] = line_address(bank, set, tag + w);
      put_write(fill[w], random_enables(0));
      put_write(line_address(bank ^ 2, set + w, tag), '1, w == 3);
    end
    put_write(parked, random_enables(0));
    wait_wr_ready_low(tag + 5, "behind a write parked on a set that the hold keeps full");
    read_status(status);
    if (status[14] !== 1'b1 || status[16] !== 1'b1)
      model.fail($sformatf("STATUS reads %h with a write parked on a held set, parked and DRAIN_HELD expected", status));
    apb_expect(REG_PARKS, parks + 1);
    for (int w = 0; w < 4; w++)
      put_lookup(fill[w], 2);
    put_lookup(line_address(bank, (set + 7) % 64, tag), 2);
    wait_lookups(400);
    if (board.drain_cycle.size() != lines_before)
      model.fail("lines handed over with the hold in force before they were written");

    // Released, everything drains in order
    control_write(CONTROL_CLEAR | CONTROL_HOLD, step);
    check_release(step, lines_before, "release of a hold with a parked write");
    wait_writes();
    write_control(CONTROL_FLUSH | CONTROL_HOLD);
    wait_drained();
    foreach (board.drain_address[i]) begin
      if (board.drain_address[i] == fill[0])
        fill_epoch = board.drain_epoch[i];
      if (board.drain_address[i] == parked)
        parked_epoch = board.drain_epoch[i];
    end
    if (parked_epoch <= fill_epoch)
      model.fail($sformatf("parked write landed in epoch %0d, not after its full set's epoch %0d", parked_epoch, fill_epoch));
    apb_expect(REG_PARKS, parks + 1);

    // Held with EPOCHS epochs in flight, so that a close waits and the queue fills
    reject_foreign(sampled);
    wait_cycles(4);
    tag = fresh_tag() * 8;
    lines_before = board.drain_cycle.size();
    for (int e = 0; e < epochs; e++)
      put_write(line_address(e % 4, e, tag), '1, 1);
    wait_wr_ready_low(tag + 1, "with EPOCHS epochs held in flight");
    read_status(status);
    if (status[12:8] != epochs || status[16] !== 1'b1)
      model.fail($sformatf("STATUS reads %h with EPOCHS epochs held, %0d in flight and DRAIN_HELD expected", status, epochs));
    control_write(CONTROL_CLEAR, step);
    check_release(step, lines_before, "release of a hold with EPOCHS epochs in flight");
    drain_all();

    // Random traffic over few sets, held for a while in each round with random backpressure
    write_control(CONTROL_HOLD);
    make_pool(pool, 32, 2, 8);
    for (int round = 0; round < 3; round++) begin
      random_drain_behaviour();
      fill_traffic(pool, 160, 60, 6, 5);
      wait_cycles($urandom_range(20, 120));
      reject_foreign(sampled);
      wait_cycles(400);
      ready_mode = READY_HIGH;
      while (ack_queue.size() > 0)
        wait_cycles(1);
      wait_cycles(40);
      wait_drain_held($sformatf("in round %0d of random traffic", round));
      lines_before = board.drain_cycle.size();
      if (model.lines_pending() > 0) begin
        control_write(CONTROL_CLEAR | CONTROL_HOLD, step);
        check_release(step, lines_before, $sformatf("in round %0d of random traffic", round));
      end else begin
        write_control(CONTROL_CLEAR | CONTROL_HOLD);
      end
      wait_writes();
      wait_lookups();
    end
    write_control(32'h0);
  endtask

  // TEST: REQUESTS THAT MEET ON ONE EDGE
  task automatic test_hold_edges();
    longint      acting;
    longint      rejected;
    longint      step;
    longint      sampled;
    logic [31:0] data;
    logic [31:0] closed;
    logic [31:0] status;
    longint      tag;
    int          lines_before;
    int          handed;
    int          n_kept = 0;
    int          n_freed = 0;

    apb_write(REG_IDLE, 0);
    ready_mode = READY_HIGH;
    set_ack_latency(40, 40);

    // A rejection at the edge of a CONTROL write of 6 during a hold keeps the hold. One before it is
    // cleared with the rest. One k edges after it holds again, so lines can be taken only at C+2 to
    // C+k+1, one an edge. With the skid queue empty and the port free a line taken at C+2 is offered
    // at C+7 exactly, so its handshake is seen at C+8.
    write_control(CONTROL_HOLD);
    for (int k = -2; k <= 3; k++) begin
      hold_with_lines(16, $sformatf("before a clearing write with a rejection at offset %0d", k));
      lines_before = board.drain_cycle.size();
      timed_access(1, REG_CONTROL, CONTROL_CLEAR | CONTROL_HOLD, k, 0, acting, rejected, data, 4, FOREIGN);
      wait_cycles(100);
      handed = board.drain_cycle.size() - lines_before;
      for (int i = lines_before; i < board.drain_cycle.size(); i++)
        if (board.drain_cycle[i] < acting + 9)
          model.fail($sformatf("line offered at C+%0d after a clearing write, before C+7", board.drain_cycle[i] - acting - 2));
      $display("clearing write with a rejection %0d edges from its edge: %0d lines in 100 edges", rejected - acting, handed);
      if (rejected < acting) begin
        n_freed++;
        expect_control(CONTROL_HOLD, "after a clearing write that followed a rejection");
        wait_drained();
        expect_drain_held(0, "after a released hold drained");
      end else begin
        n_kept++;
        expect_control(CONTROL_CLEAR | CONTROL_HOLD, $sformatf("after a clearing write with a rejection %0d edges after it", rejected - acting));
        if (rejected == acting && handed != 0)
          model.fail($sformatf("%0d lines handed over after a rejection at the edge of the clearing write", handed));
        if (handed > rejected - acting || handed > HOLD_LINES)
          model.fail($sformatf("%0d lines handed over between a release and a rejection %0d edges later", handed, rejected - acting));
        if (rejected == acting + 1 && handed == 1 && board.drain_cycle[lines_before] != acting + 9)
          model.fail($sformatf("the one line taken at C+2 was offered at C+%0d, not C+7", board.drain_cycle[lines_before] - acting - 2));
        wait_drain_held("after a rejection that followed a clearing write");
        write_control(CONTROL_CLEAR | CONTROL_HOLD);
        wait_drained();
      end
    end
    if (n_kept == 0 || n_freed == 0)
      bench_fail("the clearing writes did not cross the rejection edge");

    // A CONTROL write of 2 ends the hold whether or not a rejection meets it, and the rejection at
    // or after its edge leaves ACK_ERROR set.
    for (int k = -1; k <= 1; k++) begin
      hold_with_lines(16, $sformatf("before a CONTROL write of 2 with a rejection at offset %0d", k));
      lines_before = board.drain_cycle.size();
      timed_access(1, REG_CONTROL, CONTROL_CLEAR, k, 0, acting, rejected, data, 4, FOREIGN);
      check_release(acting, lines_before, $sformatf("by a CONTROL write of 2 with a rejection %0d edges from its edge", rejected - acting));
      wait_drained();
      expect_control((rejected >= acting) ? CONTROL_CLEAR : 32'h0,
                     $sformatf("after a CONTROL write of 2 during a hold, with a rejection %0d edges from its edge", rejected - acting));
      expect_drain_held(0, "after a CONTROL write of 2 ended the hold");
      write_control(CONTROL_CLEAR | CONTROL_HOLD);
    end

    // A write that sets bit 2 at a rejection's edge holds, as do its neighbours
    write_control(32'h0);
    for (int k = -1; k <= 1; k++) begin
      put_epoch(fresh_tag(), 112);
      wait_handshakes(4);
      timed_access(1, REG_CONTROL, CONTROL_HOLD, k, 0, acting, rejected, data, 1, FOREIGN);
      check_hold_began((rejected > acting) ? rejected : acting, $sformatf("write of bit 2 with a rejection at offset %0d", k));
      lines_before = board.drain_cycle.size();
      control_write(CONTROL_CLEAR, step);
      check_release(step, lines_before, $sformatf("after the write of bit 2 at offset %0d", k));
      wait_drained();
    end

    // A write of 0 to bit 2 at a rejection's edge leaves no hold
    for (int k = -1; k <= 1; k++) begin
      write_control(CONTROL_HOLD);
      put_epoch(fresh_tag(), 112);
      wait_handshakes(4);
      timed_access(1, REG_CONTROL, 32'h0, k, 0, acting, rejected, data, 1, FOREIGN);
      wait_drained(2000);
      handed = model.handed_over_since(acting + 3);
      if (handed <= HOLD_LINES)
        model.fail($sformatf("only %0d lines handed over after a write of 0 to bit 2 at a rejection's edge", handed));
      expect_control(CONTROL_CLEAR, $sformatf("after a write of 0 to bit 2 with a rejection at offset %0d", k));
      expect_drain_held(0, "after a write of 0 to bit 2 at a rejection's edge");
      write_control(CONTROL_CLEAR);
    end

    // FLUSH and bit 2 together with ACK_ERROR set: the flushed epoch closes after the write's edge E
    // and no line is taken from E+2, so one line at most can leave.
    reject_foreign(sampled);
    tag = fresh_tag();
    for (int i = 0; i < 12; i++)
      put_write(line_address(i % 4, 24 + i / 4, tag), random_enables(0));
    wait_writes();
    wait_cycles(20);
    apb_read(REG_CLOSED, closed);
    lines_before = board.drain_cycle.size();
    write_control(CONTROL_FLUSH | CONTROL_HOLD);
    wait_cycles(200);
    apb_expect(REG_CLOSED, closed + 1);
    expect_control(CONTROL_CLEAR | CONTROL_HOLD, "after a CONTROL write of 5 with ACK_ERROR set");
    read_status(status);
    if (status[16] !== 1'b1 || status[12:8] != 2)
      model.fail($sformatf("STATUS reads %h after a flush with the hold in force, DRAIN_HELD and two epochs in flight expected", status));
    if (board.drain_cycle.size() > lines_before + 1)
      model.fail($sformatf("%0d lines of the flushed epoch left the banks with the hold in force", board.drain_cycle.size() - lines_before));
    $display("flush with bit 2 and ACK_ERROR set: %0d lines of the flushed epoch handed over", board.drain_cycle.size() - lines_before);
    lines_before = board.drain_cycle.size();
    control_write(CONTROL_CLEAR | CONTROL_HOLD, step);
    check_release(step, lines_before, "after the flush with the hold in force");
    wait_drained();
    write_control(CONTROL_CLEAR);

    // FLUSH and bit 2 at a rejection's edge: with the rejection before the write or at its edge no
    // line is taken from E+2, and with the rejection at E+1 none from E+3. The flushed epoch closes
    // no earlier than E, so one or two lines can leave.
    for (int k = -1; k <= 1; k++) begin
      put_write(line_address(1, 30, fresh_tag()), '1);
      put_write(line_address(2, 30, fresh_tag()), '1);
      put_write(line_address(3, 30, fresh_tag()), '1);
      wait_writes();
      wait_cycles(20);
      lines_before = board.drain_cycle.size();
      model.flush_requested();
      timed_access(1, REG_CONTROL, CONTROL_FLUSH | CONTROL_HOLD, k, 0, acting, rejected, data, 4, FOREIGN);
      model.flush_delivered();
      wait_cycles(100);
      handed = board.drain_cycle.size() - lines_before;
      $display("flush with bit 2 and a rejection %0d edges from its edge: %0d lines of the flushed epoch handed over", rejected - acting, handed);
      if (handed > ((rejected > acting) ? 2 : 1))
        model.fail($sformatf("%0d lines of an epoch flushed with bit 2 left the banks, with a rejection %0d edges from the write's edge",
                             handed, rejected - acting));
      wait_drain_held("after a flush with bit 2 at a rejection's edge");
      lines_before = board.drain_cycle.size();
      if (model.lines_pending() > 0) begin
        control_write(CONTROL_CLEAR, step);
        check_release(step, lines_before, $sformatf("after the flush at offset %0d", k));
      end else begin
        write_control(CONTROL_CLEAR);
      end
      wait_drained();
    end

    // FLUSH and bit 2 with ACK_ERROR clear: the flush drains as any other
    put_epoch(fresh_tag(), 12);
    put_write(line_address(0, 1, fresh_tag()), '1);
    wait_writes();
    wait_cycles(20);
    write_control(CONTROL_FLUSH | CONTROL_HOLD);
    wait_drained(1000);
    expect_control(CONTROL_HOLD, "after a CONTROL write of 5 with ACK_ERROR clear");
    write_control(32'h0);

    // Bits 1 and 2 together while ACK_ERROR is set and no hold is in force: none begins
    reject_foreign(sampled);
    put_epoch(fresh_tag(), 112);
    wait_handshakes(4);
    control_write(CONTROL_CLEAR | CONTROL_HOLD, step);
    wait_drained(2000);
    if (model.handed_over_since(step + 3) <= HOLD_LINES)
      model.fail("the drain stopped after a CONTROL write of 6 with ACK_ERROR set and no hold");
    expect_control(CONTROL_HOLD, "after a CONTROL write of 6 with ACK_ERROR set");
    expect_drain_held(0, "after a CONTROL write of 6 with ACK_ERROR set");
    hold_with_lines(8, "after bit 2 was set by a CONTROL write of 6");
    lines_before = board.drain_cycle.size();
    control_write(CONTROL_CLEAR, step);
    check_release(step, lines_before, "of the hold after a CONTROL write of 6");
    wait_drained();
  endtask

  // TEST: RESETS DURING A HOLD AND THE FIRST ACCESSES AFTER THEM
  task automatic test_hold_reset();
    longint      sampled;
    longint      step;
    longint      acting;
    longint      rejected;
    longint      tag;
    logic [31:0] data;
    logic        error;
    bit          done;
    int          lines_before;

    apb_write(REG_IDLE, 0);
    set_ack_latency(40, 40);

    // APB reset alone during a hold, with lines taken and lines left in the banks
    write_control(CONTROL_HOLD);
    ready_mode = READY_LOW;
    put_epoch(fresh_tag(), 24);
    wait_writes();
    wait_cycles(60);
    reject_foreign(sampled);
    ready_mode = READY_HIGH;
    check_hold_began(sampled, "hold before an APB reset");
    lines_before = board.drain_cycle.size();
    apb_reset(minimum_reset_ns());
    wait_apb_released();
    apb_access(0, REG_CONTROL, 0, data, error, done, 0);
    if (!done || error !== 1'b0 || data[2:0] !== 3'b110)
      model.fail($sformatf("the first access after an APB reset during a hold read CONTROL %h (done %b, apb_pslverr %b), 6 expected",
                           data, done, error));
    expect_drain_held(1, "after an APB reset during a hold");
    wait_cycles(100);
    if (board.drain_cycle.size() != lines_before)
      model.fail("lines handed over after an APB reset during a hold");
    control_write(CONTROL_CLEAR | CONTROL_HOLD, step);
    check_release(step, lines_before, "after an APB reset during a hold");
    wait_drained();

    // The first access after an APB reset is a STATUS read timed against a rejection
    for (int k = -2; k <= -1; k++) begin
      wait_cycles(20);
      apb_reset(minimum_reset_ns());
      wait_apb_released();
      timed_access(0, REG_STATUS, 0, k, 0, acting, rejected, data, 0, FOREIGN);
      if (data[16] !== (k <= -2))
        model.fail($sformatf("the first access after an APB reset read STATUS %h with a rejection %0d edges from its edge, DRAIN_HELD expected %b",
                             data, k, k <= -2));
      write_control(CONTROL_CLEAR | CONTROL_HOLD);
    end

    // Core reset during a hold, with lines at the port and in the banks, and a write and a lookup
    // waiting through it
    ready_mode = READY_LOW;
    tag = fresh_tag();
    put_epoch(tag, 24);
    wait_writes();
    wait_cycles(60);
    reject_foreign(sampled);
    wait_cycles(20);
    expect_control(CONTROL_CLEAR | CONTROL_HOLD, "before a core reset during a hold");
    fork
      core_reset(minimum_reset_ns());
      begin
        wait (rst_n === 1'b0);
        @(negedge clk);
        ready_mode = READY_HIGH;
        for (int i = 0; i < 8; i++) begin
          put_write(line_address(i % 4, 50 + i / 4, tag + 1), '1, i == 7);
          put_lookup(line_address(i % 4, i / 4, tag));
        end
      end
    join
    wait_core_ready();
    wait_writes();
    wait_lookups();
    apb_expect(REG_CONTROL, 32'h0);
    expect_drain_held(0, "after a core reset during a hold");
    wait_drained();
    for (int i = 0; i < 3; i++)
      if (board.ready_edge[i] < 0 || board.transfer_edge[i] != board.ready_edge[i])
        model.fail($sformatf("first %s after a core reset during a hold at edge %0d, its ready first high at %0d",
                             (i == 0) ? "write" : (i == 1) ? "lookup" : "handshake", board.transfer_edge[i], board.ready_edge[i]));
    if (model.count_drained != 8)
      model.fail($sformatf("%0d lines drained after a core reset during a hold, 8 written after it", model.count_drained));

    // After the core reset a rejection does not hold
    reject_foreign(sampled);
    put_epoch(fresh_tag(), 40);
    wait_drained(2000);
    expect_control(CONTROL_CLEAR, "after a rejection that followed a core reset");

    // The first access after a core reset is a CONTROL write of 6 timed against a rejection: one at
    // its edge keeps ACK_ERROR, so the hold is in force, and one an edge earlier is cleared.
    for (int k = -1; k <= 0; k++) begin
      core_reset(minimum_reset_ns());
      wait_core_ready();
      wait_cycles(40);
      timed_access(1, REG_CONTROL, CONTROL_CLEAR | CONTROL_HOLD, k, 0, acting, rejected, data, 4, FOREIGN);
      expect_control((k == 0) ? (CONTROL_CLEAR | CONTROL_HOLD) : CONTROL_HOLD,
                     $sformatf("after the first access after a core reset, with a rejection %0d edges from its edge", k));
      expect_drain_held(k == 0, "after the first access after a core reset");
    end

    // Both resets together during a hold
    apb_reset(minimum_reset_ns());
    wait_apb_released();
    expect_control(CONTROL_CLEAR | CONTROL_HOLD, "after an APB reset alone with the hold in force and nothing buffered");
    fork
      core_reset(minimum_reset_ns());
      apb_reset(minimum_reset_ns());
    join
    wait_apb_released();
    wait_core_ready();
    wait_cycles(40);
    check_reset_registers();
  endtask

  // TEST PROCESSES
  // Each drain-hold test runs in a process of its own, which the main process starts and waits for.
  // The simulator then compiles each test apart from the others, which keeps its build short.
  int test_started;

  task automatic run_apart(int number);
    test_started = number;
    wait (test_started == 0);
  endtask

  initial begin : hold_process
    forever begin
      wait (test_started == 1);
      test_hold();
      test_started = 0;
    end
  end

  initial begin : hold_off_process
    forever begin
      wait (test_started == 2);
      test_hold_off();
      test_started = 0;
    end
  end

  initial begin : hold_full_process
    forever begin
      wait (test_started == 3);
      test_hold_full();
      test_started = 0;
    end
  end

  initial begin : hold_edges_process
    forever begin
      wait (test_started == 4);
      test_hold_edges();
      test_started = 0;
    end
  end

  initial begin : hold_reset_process
    forever begin
      wait (test_started == 5);
      test_hold_reset();
      test_started = 0;
    end
  end

  // MAIN
  initial begin : main
    logic [31:0] value;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    keep_going = $test$plusargs("keep_going");
    void'($urandom(seed));
    // The simulator's resolution is 1 ps, so the clocks are built from whole ps: the clk period is the
    // one asked for, rounded to 1 ps, with a low phase of half of it rounded down (909 ps: 454 low, 455 high).
    clk_period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    clk_low_ps = clk_period_ps / 2;
    period_ns = clk_period_ps / 1000.0;
    pclk_period_ps = 10000;
    pclk_period_ns = pclk_period_ps / 1000.0;
    pclk_phase_ns = 1.0 + $urandom_range(0, 7999) / 1000.0 + 0.0137;
    begin
      int phase_ps;
      if ($value$plusargs("pclk_phase_ps=%d", phase_ps))
        pclk_phase_ns = phase_ps / 1000.0;
    end

    clk = 1'b0;
    pclk = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    wr_valid = 1'b0;
    wr_addr = '0;
    wr_data = '0;
    wr_be = '0;
    wr_barrier = 1'b0;
    lk_req_valid = 1'b0;
    lk_req_addr = '0;
    dr_ready = 1'b0;
    ack_valid = 1'b0;
    ack_epoch = '0;
    apb_paddr = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = '0;
    write_wait = 0;
    lookup_wait = 0;
    ready_mode = READY_LOW;
    ready_percent = 50;
    burst_left = 0;
    burst_state = 1'b0;
    ready_pulse_edge = -1;
    ack_latency_low = 40;
    ack_latency_high = 40;
    closed_cleared = 0;
    next_tag = 'h1000;
    last_progress = 0;
    cycle_limit = 400000;
    last_clk_rise = 0.0;
    for (int i = 0; i < 6; i++)
      counter_base[i] = 0;

    test_started = 0;
    model = new();
    board = new(model);

    fork
      forever begin
        #(clk_low_ps / 1000.0);
        clk = 1'b1;
        #((clk_period_ps - clk_low_ps) / 1000.0);
        clk = 1'b0;
      end
      begin
        #(pclk_phase_ns);
        forever #(pclk_period_ns / 2.0) pclk = ~pclk;
      end
    join_none

    // Both resets from time zero, released at unrelated points of their clocks
    #(2.0 * minimum_reset_ns() + $urandom_range(0, 999) / 100.0);
    presetn = 1'b1;
    #($urandom_range(0, 999) / 100.0);
    rst_n = 1'b1;
    wait_core_ready();
    wait_apb_released();
    repeat (8)
      @(posedge pclk);
    apb_read(REG_EPOCHS, value);
    epochs = value;
    if (epochs != 4 && epochs != 8 && epochs != 16)
      bench_fail($sformatf("EPOCHS reads %0d", epochs));
    $display("test %s, seed %0d, clk %0d ps (%0d low, %0d high), pclk %0d ps from %0.3f ns, EPOCHS %0d", test_name, seed,
             clk_period_ps, clk_low_ps, clk_period_ps - clk_low_ps, pclk_period_ps, pclk_phase_ns, epochs);
    apb_expect(REG_ID, ID_VALUE);
    check_reset_registers();
    probe_banks(8, fresh_tag());

    // A run may name several tests, separated by commas, which run one after another.
    begin
      string tests[$];
      int    start = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == ",") begin
          tests.push_back(test_name.substr(start, i - 1));
          start = i + 1;
        end
      foreach (tests[i]) begin
        case (tests[i])
          "workload":   test_workload();
          "random":     test_random();
          "fullset":    test_fullset();
          "epochs":     test_epochs();
          "ordering":   test_ordering();
          "flood":      test_flood();
          "fill":       test_fill();
          "apb":        test_apb();
          "reset_core": test_reset_core();
          "reset_apb":  test_reset_apb();
          "hold":       run_apart(1);
          "hold_off":   run_apart(2);
          "hold_full":  run_apart(3);
          "hold_edges": run_apart(4);
          "hold_reset": run_apart(5);
          default:      bench_fail($sformatf("unknown test %s", tests[i]));
        endcase
        final_probe();
      end
    end

    wait_cycles(16);
    model.finish();
    print_summary();
    if (model.failures > 0)
      bench_fail($sformatf("%0d failures, the first: %s", model.failures, model.first_failure));
    $display("BENCH PASS");
    $finish;
  end

endmodule
