Sheathbill-PB design plan
=========================

Sheathbill-PB is the persist buffer of one DDR5 channel in a CXL persistent-memory
expander. It coalesces host writes by epoch in four SRAM banks and hands each epoch to
the DDR5 controller's write port only after every line of the epoch before it has been
acknowledged by the media. The block is one flat level, ``sheathbill_pb``, in ASAP7 at
1.0 GHz, with 24 SRAM macros placed among about 50,000 standard cells. The controller
carries two instances, one per channel, of the same hardened block.

The ports and registers are specified in the Sheathbill-PB interface document, and the
targets in the specification, section Targets.

Function
--------

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``pb_bank`` (4)
     - slot scheduler, request, compare, merge and return stages, the bank's six SRAMs
   * - ``pb_bank_state`` (4)
     - ``line_valid[256]``, ``member[EPOCHS][256]``, drain picker, row flags
   * - ``pb_ingress``
     - ``wr_`` port, 8-entry queue, dispatch, parking, closes, write data bus
   * - ``pb_lookup``
     - ``lk_`` ports, match against the ingress queue, dispatch, response register
   * - ``pb_drain``
     - bank rotation, pacing, credits, skid queue, ``dr_`` port
   * - ``pb_epoch``
     - head, tail, per-epoch counts, acknowledgments, retirement
   * - ``pb_apb``, ``pb_regs``
     - ``pclk`` front end and crossing, registers and counters
   * - wrappers
     - ``pb_sram_data``, ``pb_sram_mask``, ``pb_sram_tag``, ``pb_clock_gate``,
       ``pb_sync``, ``pb_reset_sync``

The line address splits into bank ``addr[1:0]``, set ``addr[7:2]`` and tag
``addr[45:8]`` (38 bits). A bank has 64 sets of 4 ways, and a line is indexed by
``{set, way}``. Each bank holds:

- four ``fakeram_256x128`` data macros, macro k holding line bits 128k to 128k+127;
- one ``fakeram_256x64`` mask macro with the accumulated byte enables of each line;
- one ``fakeram7_64x256`` tag macro with one row per set. Way w sits at bits 64w
  upward: tag in [37:0], epoch slot in [41:38] and a written bit in [42].

``line_valid`` in flops is the authority on occupancy. A freed way keeps its stale tag,
and SRAM contents at power-up are never trusted without ``line_valid``. ``member[e]``
marks lines written in epoch slot e and not yet issued to the drain.

Epoch numbers on the ports are 4-bit counts that wrap at 16. Inside, an epoch lives in
slot number mod ``EPOCHS``. The head is the open epoch and the tail the oldest one not
retired. At most ``EPOCHS`` epochs, head included, are in flight.

A write coalesces into the line of its own epoch when the tag hits one. When it hits
only lines of older epochs, a free way is allocated and seeded with the data and mask of
the newest of them. On a miss a free way is allocated and merged with zeros. A write with
no byte enables allocates nothing.

Bank pipeline
~~~~~~~~~~~~~

Every macro is single-ported with registered read data and no write mask, so each bank
runs every operation through one fixed pipeline. Cycle d is the grant.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Write
     - Lookup or drain
   * - d
     - granted, request register loads at the end of the cycle
     - granted, request register loads
   * - d+1
     - tag macro reads the set
     - tag macro reads the set
   * - d+2
     - compare four ways and pick the way; data and mask read at {set, source way};
       tag row written when allocating; ``line_valid`` and ``member`` set; merge
       register loads the write data from the bus; result registered
     - lookup picks the newest valid hit by epoch age; drain takes the tag of its way;
       data and mask read at {set, way}
   * - d+3
     - bytes merged; data and mask written at {set, destination way}
     - data and mask into the return register, zero on a lookup miss
   * - d+4
     -
     - return register drives the lookup bus or the drain bus

A write owns the tag port in d+1 and d+2 and the data port in d+2 and d+3. The bank
therefore takes at most one grant a cycle and none in the cycle after a write grant. The
next operation, granted in d+2, reads the tag after the tag write and the data after the
data write, so it sees the write without a bypass. With writes rotating over the banks
at one a cycle, each bank takes a write every fourth cycle and keeps two slots in every
four for lookups and drains.

The compare classifies each way as own (valid, tag hit, same slot), older (valid, tag
hit, other slot) or free (not valid), with age = (slot - tail slot) mod ``EPOCHS``:

- own way: coalesce, source and destination are that way, seeded;
- older hits only: destination is the first free way, source the newest of the older
  hits (the largest age), seeded;
- miss: destination is the first free way, not seeded;
- no free way where one is needed: the write parks, with no macro write and no state
  change.

The merge takes each byte from the write where its enable is set, else from the old
line when seeded, else zero. The mask is the write's enables ORed with the old mask when
seeded.

When a write parks, the next write to that bank, granted in d+2 and sitting in the
request register, is dropped there. The ingress recalls it.

Slot scheduler
~~~~~~~~~~~~~~

Each bank has one scheduler with three requesters: the lookup at the head of
``pb_lookup``, the oldest pending write of ``pb_ingress`` and the drain issue. The
requesters keep their own waiting counts and send an aged bit after 8 cycles. When the
bank is free the grant goes, combinationally in the same cycle, to:

1. a drain that has waited 8 cycles;
2. a write that has waited 8 cycles;
3. a lookup;
4. a write;
5. a drain.

Aged writes and drains go before lookups, so a lookup flood to one bank cannot hold them
off. The lookups then back up and ``lk_req_ready`` falls.

Ingress queue and parking
~~~~~~~~~~~~~~~~~~~~~~~~~

The ingress queue is the ordering point for writes and closes. It has 8 entries, each
with address, data, byte enables, barrier flag, state (pending, dispatched, secured),
parked and close-ahead flags. The entry after the tail loads from the pins in every cycle
that ``wr_ready`` is high, so the pins see only registers. ``wr_ready`` is a register
that is high when the queue will have room next cycle, no flush or idle close waits, and
the core is not in reset.

Only the oldest pending entry is dispatched, one a cycle, when its bank grants. It takes
the head slot at dispatch. Entries leave in order once secured. A bus register drives
the data and enables of the write granted two cycles earlier to the merge registers of
all banks.

A close takes effect only when every write ahead of it has secured a way, and only while
fewer than ``EPOCHS`` epochs are in flight:

- a barrier closes the epoch as its entry leaves the queue, and always opens a new
  number, even over an empty epoch;
- a flush (CONTROL.FLUSH) or the idle timer lowers ``wr_ready``, lets the queue empty
  and closes the open epoch if it holds a line;
- dispatch stops behind an entry with a barrier until that close has taken effect.

A write that finds its set full comes back as pending and parked, and every later entry
already dispatched to that bank comes back as pending too. The parked entry waits until
it is the oldest in the queue, closes the open epoch if that holds any line (the
implicit close), waits for a free way in its set through the state probe, and then asks
for its bank again. A parked write never holds its bank, so lookups and drains to it go
on.

Lookup path
~~~~~~~~~~~

``lk_req_ready`` is a register over a two-entry skid. The head lookup is dispatched when
its bank grants and no ingress entry that has not yet secured a way has the same line
address. A lookup therefore sees every write accepted in an earlier cycle, even one that
was dispatched and then parked. After dispatch it runs the fixed bank pipeline and its
response reaches the port register at the end of d+4. Lookups are dispatched in order,
one a cycle, with the same latency from every bank, so responses leave in order and never
meet. The response is registered, with hit, data and mask zero on a miss and outside
``lk_rsp_valid``.

A line handed over on ``dr_`` between a lookup's request and its response is missed by
the lookup. The controller merges such lines into its read, as the interface document
requires (section Lookups).

Drain path and skid queue
~~~~~~~~~~~~~~~~~~~~~~~~~

The drain epoch is the tail, or the next epoch once every line of the tail has been
issued and none of its writes is in flight. The drain issues only from an epoch that is
closed and has no write in any bank pipeline. Each bank's picker registers the first set
bit of ``member[pick_slot]``. The drain rotates over the banks that have a candidate,
skips a bank granted in the previous cycle (its candidate is stale), and issues at most
one line a cycle and on average one every two cycles. Issue clears the member bit and
reads tag, data and mask onto the drain bus, which lands in the skid queue at the end of
d+4.

The skid queue sits behind the ``dr_`` port register and its credits gate issue. From a
freed entry to the next line landing takes 6 cycles (one to return the credit, five from
grant to the queue), and at one line every two cycles that loop holds 3 lines. We use 4
entries, so the queue also holds the next epoch's first lines while the tail waits.

``dr_valid`` is high only for a line of the tail epoch. ``dr_ready`` drives the port
register load enable and the queue pointer directly, because a registered ready would
hand a line over twice. The handshake counts the line as sent in ``pb_epoch`` and clears
its ``line_valid`` one cycle later. Lookups see the line until the controller holds it.

Epoch unit and retirement
~~~~~~~~~~~~~~~~~~~~~~~~~

``pb_epoch`` keeps head and tail numbers and, per slot, a count of lines allocated and
not acknowledged and a count of lines sent and not acknowledged. A full buffer holds
1,024 lines, so both counts are 11 bits. A close can advance the head only while head
minus tail is below ``EPOCHS - 1``.

An acknowledgment decrements both counts of the tail when its epoch is the tail's and the
sent count is not zero. Otherwise it is an error, counted in ACK_ERRORS and ignored. The
tail retires when it is closed, no write of it is in a bank pipeline, its member row is
empty in every bank, none of its lines is in the skid queue, and both counts are zero.
The path from the acknowledgment port register through retirement to the ``dr_valid``
and tail registers is one cycle, which the epoch gap needs.

Registers
~~~~~~~~~

Registers and counters are in the core domain (map in the interface document, section
Registers). The ``pclk`` front end passes each access to the core over a four-phase
request and acknowledge, each synchronized by two flops, with address, data and response
held stable while the request is up. While the core is in reset an access ends at once
with ``apb_pslverr``, and a core reset seen during an access also sets it. The response
register has no reset, so a reset value can never pass for read data.

Clocks and resets
-----------------

============  ==========  =========================================================
Clock         Period      Use
============  ==========  =========================================================
``clk``       1.0 ns      core, from DDR5-4000 at 1:2
``pclk``      10 ns       APB front end, asynchronous to ``clk``
shift         10 ns       both clocks, with ``scan_en`` and ``test_mode`` high
============  ==========  =========================================================

Each reset is synchronized on assertion and on release by two flops of its own domain
(``pb_reset_sync``). Its output falls two edges after the port falls and rises two edges
after the port rises, and in ``test_mode`` it is the port reset itself. Every register
takes a synchronous reset from that output, because the kit's scan flops have no
asynchronous reset. Clock gates are enabled during reset, so gated registers are reset
too. ``wr_ready``, ``lk_req_ready`` and ``dr_valid`` are ANDed with the synchronized
reset, and inputs, acknowledgments included, are ignored while it is low.

The first plan asserted each reset asynchronously and released it through the
synchronizer. A second review of the plan found that the gated handshake outputs then
fall at any point of the neighbour's cycle, where the neighbour can sample a changing
level or complete a transfer that the block drops. With assertion synchronized too,
every output changes only at a clock edge. The cost is two cycles before the reset acts
and longer minimum lengths:

- ``rst_n`` must stay low for 4 ``clk`` periods, one for the unknown phase, two through
  the synchronizer and one for the registers, and then 4 ``pclk`` periods, in which the
  core reset crosses into ``pclk`` and ends an APB access in progress. That is 44 ns.
- ``presetn`` must stay low for 4 ``pclk`` periods to clear the front end and then 4
  ``clk`` periods for the core side to see its request low. That is also 44 ns.

A core reset discards the buffer and restarts the epoch numbers, so the acknowledgment
source must be reset with the core. The integration notes state this for the chip team.

The ``clk`` and ``pclk`` crossings are the APB handshake, held data and the core reset
seen in ``pclk``. Each is bounded by ``set_max_delay`` of one core period, and no
multicycle path is planned.

Sizing
------

``EPOCHS`` (4, 8 or 16) is what the specification names as the size driver (section
Function). The member matrix is one-hot by epoch, so the picker selects a row without a
compare and an empty epoch is one OR. The matrix has 256 flops per epoch in each bank, so
every epoch of ``EPOCHS`` adds 1,024 flops with their set, clear and picker logic.

We count the flops from the register widths of the units. S is log2 ``EPOCHS``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - 4
     - 8
     - 16
   * - ``pb_bank_state`` (4)
     - 256 valid, 256 x ``EPOCHS`` member, 9 candidate, ``EPOCHS`` row flags
     - 5,172
     - 9,284
     - 17,508
   * - ``pb_bank`` (4)
     - request and compare stages (52 + S each), result 6 + S, merge stage 51, merge
       register 576, return register 617
     - 5,440
     - 5,452
     - 5,464
   * - ``pb_ingress``
     - 8 entries of 623, data bus register 576, state and control 80, in-flight flags
       4 x ``EPOCHS``
     - 5,656
     - 5,672
     - 5,704
   * - ``pb_drain``
     - port register 627, skid 4 x 630, issue queue 70, control 20, pending counts
     - 3,249
     - 3,261
     - 3,285
   * - ``pb_lookup``
     - skid 2 x 47, response register 578, latency pipeline and control
     - 687
     - 687
     - 687
   * - ``pb_epoch``
     - head, tail, 22 bits a slot, acknowledgment register
     - 106
     - 194
     - 370
   * - ``pb_regs``, ``pb_apb`` core side
     - CONTROL, IDLE_CYCLES, eight counters, access capture and response
     - 359
     - 359
     - 359
   * - core total
     -
     - 20,669
     - 24,909
     - 33,377
   * - ``pclk`` total
     - front end, held request and response
     - 81
     - 81
     - 81

The synchronizers' 10 flops are left out of these counts. At 8 epochs about 25,000 of
the 50,000 cells are flops. Note that the ingress queue alone holds about 5,000 of them.

The measured counts come from the first synthesis of the full RTL at each value
(``make synth-sizes``, flat, SS libraries, every register kept). Cells include buffers
and the 24 macros are not counted in the cell area.

=========  ========  ========  ===============  ===================
EPOCHS     Cells     Flops     Cell area um2    Chain length (63)
=========  ========  ========  ===============  ===================
4          77,241    22,241    10,620           353
8          97,520    26,502    13,255           421
16         140,996   35,011    18,555           556
=========  ========  ========  ===============  ===================

Four epochs comes nearest the planned 50,000 cells, so ``EPOCHS`` is 4 and the die and
the chain count follow from it. No value comes close to 50,000: about 18,000 flops at 8
epochs lie outside the member matrices (the ingress queue, the bank pipeline registers
and the skid queue), and each member flop brings four to five logic cells. Sixteen
epochs cannot be taken with 64 scan ports, since its 35,011 flops need 78 chains of 450.
The specification's cell figure is an estimate until trial synthesis (section Function),
and the block stays within the locked ceiling of 100,000 cells.

Scan
----

Scan replaces every flop but the synchronizers' first stages with a muxed-D scan flop.
There are 64 chains: chains 0 to 62 hold the ``clk`` flops and chain 63 the ``pclk``
flops. No chain mixes clocks or ends on a synchronizer's first stage. Chain i runs from
``scan_in[i]`` to ``scan_out[i]``, stitched by location after the first global
placement. Clock gates take their test enable from ``scan_en``, and in ``test_mode``
the reset synchronizers pass the port resets.

=======  ===========  =================  ===========
EPOCHS   Core flops   Per chain of 63    ``pclk``
=======  ===========  =================  ===========
4        20,669       329                81
8        24,909       396                81
16       33,377       530                81
=======  ===========  =================  ===========

At 4 epochs the chains stay below the limit of 450 flops with about 100 to spare. The
real lengths come from the stitched layout and are held to the limit by the floorplan
check.

Verification
------------

Two Murphi models come before the bank and epoch RTL is trusted. ``make model`` runs
them outside CI:

- ``model/epoch_protocol.m`` covers the epoch protocol as messages: writes, barriers,
  flush and idle closes, parking and the implicit close, the drain with read-ahead,
  handshakes, acknowledgments (stale and spurious ones too), retirement and lookups. A
  message that a state does not expect is an error.
- ``model/bank_pipeline.m`` covers one bank's slot pipeline cycle by cycle with its
  tables, the ingress entry states and the lookup match, with only the stalls and
  bypasses that this plan states.

Both run at the smallest sizes at which requests collide and check ownership, data,
order and deadlock. Each also runs with the fixes of the second review taken out, where
it must find the counterexample. Every counterexample becomes a directed run of the
testbench. The notes beside the models say what each one leaves out.

The reference model and the self-checking top-level testbench are written from the
interface document by an author other than the RTL's. The testbench has these runs,
named by their ``+test`` value:

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - workload
     - the throughput figures in one window, epoch gaps at a 40-cycle acknowledgment
       latency, then mixed traffic; activity for power
   * - random (seeds 1 to 3)
     - random writes, barriers, flushes, lookups and full sets, ``dr_ready`` random or in
       bursts, random acknowledgment latency, register reads during traffic
   * - fullset
     - parking and implicit closes with a barrier, a flush and the idle timer, with
       ``EPOCHS`` epochs in flight and with fewer, lookups during the park
   * - epochs
     - number wraps, ``EPOCHS`` epochs in flight, waiting closes, acknowledgment errors,
       a stale acknowledgment after a core reset
   * - ordering
     - lookups behind waiting and parked writes, a line handed over around its lookup
   * - flood
     - lookups to one bank every cycle while its writes and drains must progress
   * - apb
     - every register, errors, counters, idle close and flush
   * - reset_core
     - core reset alone in mid-traffic, at its minimum length, and at ten points of a
       cycle with transfers offered
   * - reset_apb
     - APB reset alone, a core reset in each cycle of an APB access, both resets at their
       minimum lengths

The port checks of every run include the reset behaviour of the handshake outputs, which
may change only at ``clk`` edges.

The workload run prints these figures:

=========================  ===========================================  ==========
Figure                     Measured as                                  Limit
=========================  ===========================================  ==========
``ingress_per_kcycle``     writes per 1,000 cycles in a burst of 512    at least 990
                           rotating over the banks, while an older
                           epoch of at least 256 lines drains
``drain_per_kcycle``       lines per 1,000 cycles in the same window    at least 480
``epoch_gap_cycles``       largest gap between epochs, acknowledgments  at most 45
                           at 40 cycles
``lookup_latency_cycles``  largest uncontended latency, all banks       at most 7
=========================  ===========================================  ==========

Every run asserts the lookup latency, so the gate-level runs on the routed netlist check
it too. The sign-off command runs the testbench on RTL and netlists, mutants from the
first landing whose testbench passes, and coverage from RTL freeze. CI proves the last
netlist of its flow equal to the RTL.

Our own scripts cover the rest:

- a scan shift simulation through every chain;
- a four-state simulation in which no control output is unknown after reset;
- the SLVT share (at most 25% of cells);
- skew and insertion delay at the port registers;
- the floorplan check, which holds the placed design and the flow's settings to the
  utilization, keep-outs, pin sides and order, macro orientation, chain count and
  length, and routing layers.
