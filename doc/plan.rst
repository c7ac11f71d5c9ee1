Sheathbill-PB design plan
=========================

Sheathbill-PB is the persist buffer of one DDR5 channel in a CXL persistent-memory
expander. It coalesces host writes by epoch in four SRAM banks and hands each epoch to
the DDR5 controller's write port only after every line of the epoch before it has been
acknowledged by the media. The block is one flat level, ``sheathbill_pb``, in ASAP7 at
1.1 GHz (1.0 GHz up to release 1.2), with 24 SRAM macros placed among about 50,000 standard cells. The controller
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

From release 1.2 each row of 16 bits of ``member[e]`` is clocked through a clock gate of
its own (``pb_clock_gate``, 64 a bank). A row changes only when one of its lines is
allocated or issued, so its gate opens in reset and in the cycle in which the pending
allocation or issue names that row and slot. The enable comes from the pending-update
flops, and the next-state logic is that of release 1.1. An assertion beside each gate
states that a shut gate leaves its row as it is, and ``make proofs`` proves it. The
4,096 membership flops drew 5.2 mW of the workload's power when they were clocked every
cycle.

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

Release 1.1 adds the ACK_ERROR flag in bit 1 of CONTROL, one register in ``pb_regs`` set
by the epoch unit's rejection event, the one that ACK_ERRORS counts, and cleared by a
CONTROL write with bit 1 high. It was added by a functional ECO on the routed release 1.0
database (run record ECO: acknowledgment-error flag), which adds seven cells near the APB
registers in the north-west and moves no start cell.

Clocks and resets
-----------------

============  ==========  =========================================================
Clock         Period      Use
============  ==========  =========================================================
``clk``       909 ps      core, from DDR5-4400 at 1:2 (1.0 ns, DDR5-4000, up to release 1.2)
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
seen in ``pclk``. Each is bounded by ``set_max_delay`` of 1 ns, one core period up to
release 1.2 and well inside the two periods of the synchronizers at 909 ps, and no
multicycle path is planned.

The two flops of each synchronizer stand side by side. The layout moves each first stage
beside the flop that it feeds before it legalizes the stitched placement, and the
floorplan check holds the centres of the two within 10 um, so that the wire between them
takes nothing from the time to resolve and both hang on the same part of their clock's
tree. The crossing's own wire runs ahead of the first stage, inside the 1 ns bound.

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

Placed cells
~~~~~~~~~~~~

The synthesis of release 1.0 gives 75,650 cells of 10,499.8 um2, counted with the areas
of the cell layouts. The final layout of run ``release-2``, which signs off that
release, holds 125,492 cells of 16,632.3 um2 beside its taps, fill and macros. Scan, the clock tree and repair account for the
difference. ``flow/cell_kinds.tcl`` (``make cell-kinds``) sorts every placed cell of a
final layout by where it came from. A cell of the synthesized netlist is known by its
name and master, a clock tree cell by the clock net that it drives, and a repair cell by
the name that its repair gives it. The script writes ``cell_kinds.txt`` among the layout
reports, and it fails unless every cell falls in exactly one kind and the kinds add up
to the cell count and area of the final layout. Its report on ``release-2``:

===============================  ========  ==========  ===========
Kind                             Cells     Area (um2)  Added (um2)
===============================  ========  ==========  ===========
synthesized, kept at its master  41,545    3,248.9     0
synthesized, resized             10,169    870.3       +233.6
scan flop swaps                  22,172    8,100.9     +1,635.4
clock tree                       930       217.0       +217.0
hold buffers                     34,457    2,855.3     +2,855.3
setup and electrical repair      13,818    1,168.0     +1,168.0
port buffers                     2,077     157.5       +157.5
ECO slew resizes                 5         0.5         +0.5
others (tie cells)               319       14.0        +14.0
synthesized, removed             -1,764                -148.7
placed cells                     125,492   16,632.3    +6,132.5
taps                             13,776    401.7
fill and decap                   243,584   44,793.3
===============================  ========  ==========  ===========

The added area is counted against the synthesized netlist. For a synthesized cell it is
the change of master, and for a cell that the layout added it is the whole cell.

- Hold buffers are the largest share, 47% of the added area. Counted by where their
  chain ends, 20,791 drive the scan input of the next flop of a chain, 10,380 a register
  data pin, 599 an SRAM input and 2,687 logic or a port buffer. The functional analysis
  times the scan connections too, and the worst hold paths of ``release-2`` at SS and FF
  end on SI pins. The repair of the clock tree stage added about 21,000 of them, the
  repair after global route about 9,800 and the ECO 3,647.
- Every flop but the synchronizers' first stages, 22,172 of 22,177, became its scan
  twin. The swap itself costs 1,616.3 um2 and later sizing of the scan flops 19.1 um2.
- Setup and electrical repair added 11,110 buffers in the timing-driven global placement
  and the repairs, 1,118 buffers against slew at far loads, and 1,590 cells of the logic
  cones that the setup repair rebuilt. Placement and repair also resized 10,169
  synthesized cells, most of them gates of the fractional sizes taken to x1 or moved to
  the other threshold flavour, and removed 1,764, most of them buffers and gates of the
  rebuilt cones and the 64 buffers on the scan outputs.
- The clock tree holds 865 buffers of the tree builder, 11 of the trunk and the port
  branch root, 10 stages of the port branch and 44 buffers in the SRAM branches, all
  BUFx12. No port register gate took a branch of its own in this run, and four leaf
  buffers of slice 1 drive nothing.
- The repair stage placed 770 input and 1,305 output buffers, and 2 inputs were
  buffered again ahead of the clock tree repair.
- The ECO sized up five repair buffers by one step for their slew.
- The electrical repair gave 319 tag macro pins that are held at zero a tie cell each.

Release 1.2 recovers area and power at the same function and targets. Its final layout
of run ``r12-5`` holds 100,331 cells of 14,576.2 um2 against 16,632.3 um2 above:

===============================  ========  ==========  ===========
Kind                             Cells     Area (um2)  Added (um2)
===============================  ========  ==========  ===========
synthesized, kept at its master  42,319    3,395.9     0
synthesized, resized             9,975     840.6       +245.6
scan flop swaps                  22,173    8,110.1     +1,644.3
clock tree                       1,335     312.2       +312.2
hold buffers                     8,723     605.7       +605.7
setup and electrical repair      13,407    1,142.2     +1,142.2
port buffers                     2,073     154.8       +154.8
ECO slew resizes                 7         0.9         +0.9
others (tie cells)               319       14.0        +14.0
synthesized, removed             -1,815                -147.2
placed cells                     100,331   14,576.2    +3,972.3
===============================  ========  ==========  ===========

The synthesized netlist has 76,282 cells of 10,604.0 um2, the 256 membership row gates
included. Hold buffers fell from 34,457 to 8,723. By where their chain ends, 282 drive
scan inputs (20,791 in release 1.0), 6,991 register data pins, 1,084 SRAM inputs and 366
logic or port buffers. Most of the data-pin buffers sit on input port paths, whose
capture clock shares no path with the port's reference, so the derate falls on its whole
insertion. The causes and the runs that led here are in the records of the hold buffers
on the release 1.1 layout and of the release 1.2 layout runs.

Release 1.3 runs the same RTL at 909 ps. The final layout of run ``r13-2`` holds 99,095
cells of 14,372.7 um2:

===============================  ========  ==========  ===========
Kind                             Cells     Area (um2)  Added (um2)
===============================  ========  ==========  ===========
synthesized, kept at its master  43,370    3,410.8     0
synthesized, resized             11,330    947.0       +269.1
scan flop swaps                  22,173    8,100.1     +1,634.3
clock tree                       1,280     299.0       +299.0
hold buffers                     5,120     361.6       +361.6
setup and electrical repair      13,422    1,080.2     +1,080.2
port buffers                     2,080     160.0       +160.0
ECO slew resizes                 1         0.1         +0.1
others (tie cells)               319       14.0        +14.0
synthesized, removed             -2,438                -173.8
placed cells                     99,095    14,372.7    +3,644.4
===============================  ========  ==========  ===========

Synthesis at 909 ps gives 79,311 cells of 10,728.3 um2 in this count, 124 um2 more than
at 1,000 ps. The layout has fewer hold buffers (5,120 against 8,723), most of the
difference on register data pins (3,566 against 6,991), and the cause was not traced
further. By where their chain
ends, 384 drive scan inputs, 3,566 register data pins, 980 SRAM inputs and 190 logic or
port buffers. The SLVT share is 6.07% of the cells (2.02% in release 1.2).

The clock report of ``release-2`` (``checks/clock_report.tcl``, functional mode) gives
these figures of the tree at SS:

=====================================  ========  =========================================
Figure                                 SS        Where
=====================================  ========  =========================================
``clk`` mean insertion                 495.9 ps  413.1 to 535.2 ps over 22,106 registers
worst slew at a tree buffer input      129.3 ps  ``clkbuf_leaf_9__025518_/A``
worst slew at a clock gate input       94.6 ps   ``u_ingress.g_entry[6].u_gate.u_icg/CLK``
worst slew at a register clock pin     50.2 ps   ``u_ingress.bus_data[20]$_DFF_P_/CLK``
worst slew at an SRAM clock pin        30.3 ps   ``g_bank[1].u_bank.u_data0.u_ram/clk``
=====================================  ========  =========================================

The tree builder is given 55 ps of slew at SS (see Clock tree below). In release 1.0 the
register clock pins stay within it, but the inputs of leaf buffers and clock gates do
not. The worst
input is on the net from the first buffer below the merge register gate of bank 0 to its
19 leaf buffers. At TT the same report gives 111.4 ps at a buffer input and 38.7 ps at a
register clock pin, where sign-off holds register pins to 60 ps. These figures and the
table above are the starting point for later area and power work. Release 1.0 keeps the
tree and the repair settings as they are. On ``r12-5`` of release 1.2 the same report
gives a ``clk`` mean insertion of 465.3 ps (394.8 to 505.3 ps) at SS and these worst
slews: 65.3 ps at a tree buffer input, 67.6 ps at a clock gate input
(``u_ingress.g_entry[0].u_gate.u_icg/CLK``), 50.5 ps at a register clock pin and 29.5 ps
at an SRAM clock pin.

Floorplan
---------

Outline
~~~~~~~

The block is a 2:1 rectangle with its long edge north, sized at RTL freeze for 50%
utilization (the specification, section Targets). Until freeze we worked on a trial die
of 420 by 210 um, from the first estimate of about 10,000 um2 of cells and 31,505 um2 of
macros. That die is not a whole number of rows and sites, so its core came out at
415.64 by 205.47 um (85,401 um2).

The freeze outline is derived from the routed layout of ``e4-run3``, which holds
16,553 um2 of standard cells without fill and taps, 374 um2 of taps and 31,505 um2 of
macros (16 of 16.72 by 84.0 um, 4 of 16.72 by 42.0 um and 4 of 33.25 by 46.8 um), or
48,432 um2 in all. At 50% the core must be 96,864 um2. The core margin is 2.16 um on
every side, so a die of 2H by H has a core of (2H - 4.32) by (H - 4.32), which reaches
that area at H = 223.32 um. We round H up to a whole number of 0.27 um rows, and 2H is
then a whole number of 0.054 um sites:

- die 447.12 by 223.56 um;
- core 442.80 by 219.24 um, or 8,200 sites by 812 rows, 97,079 um2;
- utilization 48,432 / 97,079 = 49.9%.

``e4-run3`` had filled the trial core to 56.7%. The first layout at the freeze outline,
``freeze-1``, reached 16,885 um2 of cells, about 330 um2 more than ``e4-run3``, and with
its taps and macros it fills 50.3% of the core.

Bank slices
~~~~~~~~~~~

From release 1.6 the four bank slices tile the core. Each slice is a quarter of the core,
110.70 um or 2,050 sites wide, and runs from the south core edge to 166.32 um. The
rectangles are fixed before the layout in ``flow/slices.csv``, which the placement, the
bank report and the floorplan check all read:

=====  ==========  ==========  ==========  ==========
Bank   West (um)   East (um)   South (um)  North (um)
=====  ==========  ==========  ==========  ==========
0      2.16        112.86      2.16        166.32
1      112.86      223.56      2.16        166.32
2      223.56      334.26      2.16        166.32
3      334.26      444.96      2.16        166.32
=====  ==========  ==========  ==========  ==========

Above the slices the north strip, 55.08 um deep, holds the shared units and every cell
that serves more than one bank. Until release 1.5 the slices were 90.88 um wide with
26.43 um gaps between them, and the placer put most of each bank's state and return
registers in those gaps, up to 100 um from the bank's macros.

The slice follows the bank pipeline (section Bank pipeline). The request register loads at
the grant, the tag macro reads the set in d+1, and in d+2 the compare picks the way and
its result addresses the data and mask macros. In d+3 the read data either merge with the
write data from the bus and go back into the macros, or load the return register, which
drives the lookup or drain bus in d+4. So the tag macro's read data must meet the data
macros' address pins, the write bus must come down to the write data pins, and the read
data must go up to the return buses in the north strip.

Every macro has its signal pins on M4 along its west edge in R0. Along a data macro's
84 um edge the 128 read data pins take the lowest 36.6 um, the 128 write data pins the
next 36.6 um, and the address, enables and clock the top 5.2 um. The tag macro has its
read data in the lowest 12.3 um of its 46.8 um edge and its address and clock at the top.
All 24 macros are therefore turned over (MX, or R180 where the pins face east). The data
macros' clock and enables then lie 0.4 to 1.0 um and their address 3.6 to 5.6 um above the
bottom of the data row, and the tag macro's read data 36.7 to 48.9 um above the die edge.
From the tag's read data to the nearest address pins, those of ``data2`` across the second
channel, a tag compare now crosses about 13 um in y where it crossed about 88 um with the
macros upright. The way pick must still reach ``data3`` (35 to 49 um), ``data1`` (46 to
61 um), ``data0`` (68 to 83 um) and the mask address (86 to 100 um), the last three across
the tag macro or through the 9.4 um gap above it. The read data come out at the top of the
data row, 24 to 61 um below the north edge of the slice. Turned over, a
macro's M4 pins fall midway between tracks, since the pin centres lie 0.060 um above the
bottom edge in R0 and every macro height is a whole number of 0.048 um tracks, so each macro
sits 0.024 um above its 2.16 um step (the router found no access point on 6,592 macro pins
on run ``r16-1``, which placed them on the step).

=========  =====================  ===========  ================================
Macro      Lower left (um)        Orientation  Pin edge faces
=========  =====================  ===========  ================================
``data0``  x, 58.344              R180         first channel
``data1``  x + 38.63, 58.344      MX           first channel
``data2``  x + 55.35, 58.344      R180         second channel
``data3``  x + 93.98, 58.344      MX           second channel
``mask``   x, 2.184               R180         first channel, from below
``tag``    x + 38.82, 2.184       R180         second channel, from below
=========  =====================  ===========  ================================

Here x is the west edge of the slice. ``data1`` and ``data2`` stand back to back in the
middle of the slice, and ``data3`` of one slice meets ``data0`` of the next back to back
at the slice boundary, so all the free area of the data row lies inside the slices, in
two channels of (110.70 - 4 x 16.72) / 2 = 21.91 um each. The tag macro's pin edge lines
up with the west edge of the second channel, and the mask macro's with that of the first.

The channel width follows from the wires that leave it. Each channel faces two data
macros, 534 signal pins, and 512 of its nets run north: 256 bits of write data from the
bus and 256 bits of read data to the return registers and buses. Across 21.91 um a
channel has 608 tracks on M3, 456 on M5 and 342 on M7, or 1,040 after the global route's
hold-back (30%, 25% and 20%), so the bus wires take half of them. The 12 um channel of
release 1.5 had 569 tracks after hold-back for the same 512 wires, 90%, and its logic
spread into the gaps. The data and mask pins are 0.288 um apart along their edges, six M4
tracks, and the tag pins 0.048 um, one track each. The first channel also carries the
mask's 64 write and 64 read data bits and the enables of ``data0`` and ``data1``, and the
second the drain's tag and slot from the tag macro, which brings the two to about 670 and
590 wires, or 65% and 56% of their tracks.

The bank's logic stands where its data flow puts it, and the placer is held only to the
slice:

- the request and compare logic and the tag write registers in the second channel's south
  end and the bay under ``data3``, beside the tag macro's pins and just below the address
  pins of ``data2`` and ``data3``;
- the merge registers and byte merge in the middle of each channel, beside the write data
  pins of the macros that they write;
- the return registers in the upper part of the channels and in the 24 um band between
  the data row (top at 142.32 um) and the north edge of the slice;
- the bank state matrix and the drain picker in the band and the channels, wherever the
  placer finds room, since they have no net to a macro.

The write bus leaves the ingress below the ``wr_`` pins and comes down into each channel on
M3, M5 and M7, and the return data go up the same way to the AND-OR stages and the lookup
response and drain skid registers in the north strip, crossing the slices on M6 over the
macros and on M4 in the strip.

For global placement each bank's cells are held to their slice as a region. The cells are
found by query: every cell named under the bank's unit (``g_bank[b]``), and every cell
whose loads all lie in that unit or on its macros, since synthesis keeps only the flops'
names. The placer closes a region to every other cell, so the shared units and the cells
with loads in more than one unit must find room outside the slices, which is why the
slices stop at 166.32 um. The regions are removed once global placement is done, so that
repair and the clock tree can place their buffers freely. On the first placement of
release 1.6 the bank regions held 12,304 named cells and 37,454 cells of their cones, and
each slice held 1,990 to 2,150 um2 of cells against 5,760 um2 in the north strip.

Pins
~~~~

The wide interfaces are on the north edge in the spine's bit order, least significant
bit first, west to east, and APB, clocks, resets and scan are on the west edge (the
specification, section Physical requirements). The north pins are spread evenly from
2 um inside the core corners, 0.233 um apart, alternating between M5 and M7. The west
pins alternate between M4 and M6 from the top down, 0.346 um apart, and stop above the
data macros, because those reach the west core edge and block M4. Every pin sits on a
track of its layer and is 0.1 um deep.

=====  =====================================================  ====  ==================
Edge   Group                                                  Pins  Span (um)
=====  =====================================================  ====  ==================
north  ``wr_``                                                625   x 4.14 to 149.58
north  ``lk_req_``                                            48    x 149.78 to 160.76
north  ``lk_rsp_``                                            578   x 160.98 to 295.45
north  ``dr_``                                                628   x 295.70 to 441.80
north  ``ack_``                                               5     x 442.00 to 442.96
west   ``clk``, ``rst_n``, ``pclk``, ``presetn``              4     y 219.42 to 218.38
west   ``apb_``                                               81    y 218.03 to 190.33
west   ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``  130   y 190.03 to 145.40
=====  =====================================================  ====  ==================

That is 1,884 pins north and 215 west. ``doc/pin_order.txt`` lists every signal pin with
its edge, layer and position. ``flow/pin_order.py`` (``make pin-order``) writes it from
the final DEF and fails if a signal pin lands on the south or east edge.

Power grid
~~~~~~~~~~

Each stripe below is a VDD and VSS pair at the pitch given:

=========  ==========  ==========  ============================================
Layer      Width (um)  Pitch (um)  Use
=========  ==========  ==========  ============================================
M1, M2     0.018       rows        rails along every row
M5         0.12        10.8        straps, joined to the rails by via stacks
M6         0.288       10.8        straps
M7         0.544       21.6        straps
M8         1.6         21.6        straps across the block
M9         1.6         21.6        straps, which are the block's supply pins
M5 (SRAM)  0.12        5.4         over each macro, down to its M4 supply bars
=========  ==========  ==========  ============================================

M8 and M9 carry only power, and signals are routed on M2 to M7 with M1 left to the cell
pins. The stock via arrays between M6 and M7 and between M8 and M9 break the cut spacing
rules, so ``flow/power.tcl`` sets their cut pitch to 0.078 and 0.114 um. The SRAM grid
reaches 0.5 um beyond each macro, inside its halo, so that the rails ending beside a
macro still meet a strap. The kit gives M8 and M9 no resistance, which stops the grid
analysis, so the script sets one for each.

The static drop limit of 2.5% per rail, at the typical corner with 84 mW of macros
(4.0 mW for each of the 16 data macros, 2.5 mW for each of the other 8), belongs wholly
to this flat level. The whole sign-off run measures it from the M9 supply pins with
ideal supplies there, on the power of the workload run at TT:

==============  ======================  ==================  ===============  ========
Run             Layout                  Drop, VDD           Drop, VSS        Power
==============  ======================  ==================  ===============  ========
``e4-run3``     routed, trial die       2.04% (worse rail)  not recorded     179.1 mW
``release-1``   routed, freeze outline  2.37% (16.6 mV)     2.20% (15.4 mV)  179.8 mW
``release-2``   routed, freeze outline  2.37% (16.6 mV)     2.20% (15.4 mV)  179.8 mW
``release-4``   release 1.2             2.31% (16.2 mV)     2.16% (15.1 mV)  172.3 mW
``base-909``    release 1.2 at 909 ps   2.43% (17.0 mV)     2.27% (15.9 mV)  180.5 mW
``r13-2``       release 1.3, 909 ps     2.43% (17.0 mV)     2.27% (15.9 mV)  180.2 mW
==============  ======================  ==================  ===============  ========

In ``release-2``, the run that signs off release 1.0, both rails drop most at the mask
macro of bank 1, near (127.8, 23.3) um, and the 24 macros take 152.7 mW of the power.
Every figure here is an estimate, since the SRAMs have no characterized power.

Clock tree
~~~~~~~~~~

``clk`` enters at the top of the west edge. ``flow/cts.tcl`` builds a trunk by hand
along the middle of the north strip (y 181.86 um at freeze), with repeaters no more than
110 um apart from the west edge to a root midway between the outer slice centres, then
one buffer for each pair of slices and one for each slice. At freeze the slice centres
are at 47.6, 164.9, 282.2 and 399.5 um and the trunk has 10 buffers. The trunk is fixed
and kept from the tree builder, which grows the rest below the four slice nets with
55 ps slew at SS and a 40 ps skew target, so that slices and gated branches are balanced
against each other (``runs/clock_trunk.rst``).

The SRAM clock pins leave the net before the build, because the builder would give them
a tree of their own. Each SRAM then gets a chain of buffers, no more than 60 um apart,
from whichever of the five tree levels above its nearest leaf gives a lead on the bank's
registers nearest 60 ps at SS. A branch never passes a clock gate
(``runs/sram_clock_feed.rst``).

Release 1.2 holds every pin of both trees to a clock-path slew limit, which the
constraints of both modes set with ``set_max_transition -clock_path``. Sign-off allows
60 ps at register clock pins at TT, and a register clock pin's edge is about a quarter
slower at SS (1.30 on the release 1.1 tree, 1.34 on ``r12-3``), so the limit is 75 ps
at every pin and corner. Pins where the wire dominates scale by about 1.13, so 75 ps at
SS is about 66 ps at TT there, which sign-off does not hold to 60 ps. The tree is built
to it at SS:

- The tree builder holds every pin of the tree, not only the register pins, to the
  clock-path limit that the constraints give. For the build the flow gives it 60 ps,
  since routing added up to 14% to the estimate on run ``r12-1``, and the constraints'
  75 ps returns when they are read again.
- The trunk is built of BUFx16f, the kit's strongest buffer, because its wires are the
  longest of the tree.
- Clock gates whose loads see more than the aim step up a size, and after the port
  register feeds every tree buffer whose loads see more than the aim takes the next size
  (BUFx12, BUFx16f, BUFx24).
- Tree buffers that the feed choices leave without loads are removed.

The own clock report reads the slew at every pin of both trees at SS, TT and FF in both
modes and fails on any pin over the constraints' limit. On ``r12-5`` the worst pin is
67.6 ps at SS, and the ``clk`` mean insertion at SS is 465.3 ps against 496.2 ps in
release 1.1. Release 1.3 builds the tree with the same settings at 909 ps: on ``r13-2``
the worst pin is 63.8 ps at SS, the ``clk`` mean insertion at SS 463.3 ps, and the port
registers lie from -12.1 to +16.7 ps of the mean.

From release 1.6 the slice centres are at 57.51, 168.21, 278.91 and 389.61 um and the trunk
runs at y 181.87 um. The branches from the root to the two pair buffers are 110.7 um long,
and on run ``r16-2`` the pair buffers' inputs read 78.9 ps at SS on sign-off's parasitics,
so a branch longer than 80 um now gets a repeater at its middle, on both halves alike, and
the trunk has 13 buffers. Release 1.5's worst pin, 70.1 ps, was the same pair buffer. The
SRAM clock pins now lie at the south end of each macro, 0.4 um above the data row and about
2.4 um above the die edge for the tag and mask macros, and their feeds are chosen as before.

The flow read 64.9 ps at SS on release 1.5's tree where sign-off read 70.1 ps, 8% more,
and from release 1.6 the flow reads sign-off's parasitics, so its clock report gives
sign-off's figure. We keep at least that difference, 5.2 ps, below the 75 ps limit, so the
worst pin must read 69.8 ps or less at the final stage:

- the builder's aim falls from 60 to 58 ps, 3% below the figure that read 70.1 ps;
- trunk branches over 80 um are repeated (above);
- the spare flops join their leaves before the tree buffers are sized for the slew, since
  a spare flop joined after it, 85 um from its leaf buffer, read 74.3 ps on ``r16-3``.

On the release 1.7 layout (``r17-3``) the worst pin reads 63.5 ps at SS, at a buffer of the
port branch, 11.5 ps below the limit. The ``clk`` mean insertion is 457.8 ps at SS and
287.4 ps at FF (441.3 and 278.9 ps on release 1.6, 473.9 and 299.4 ps on release 1.5, all
on sign-off's parasitics).

Port registers must arrive within 30 ps of the mean. Their clocks are set by
construction (``runs/port_register_feeds.rst``):

- The 58 port registers that no clock gate serves hang on a port branch from the trunk's
  root, which takes the number of buffer stages that brings it to the mean.
- Each clock gate that serves mostly port registers (the ingress and lookup queues, the
  lookup response and the drain port) takes, of its own leaf, the nearby tree nets and
  up to three added stages, the feed that brings its port registers nearest the mean of
  the other registers at SS and FF, and then the buffer size that brings it nearer still.
- Every clk scan chain starts and ends on an ingress data register near its scan pin, so
  the scan ports' registers are write port registers too.
- Clock nets are routed on M6 and M7 only, so that the estimate on which the feeds are
  chosen holds after routing.
- From release 1.2 each feed then tries its choices once more with every other feed in
  place, because feeds that land on nets of one branch move each other's arrival.

Arrivals are taken midway between the early and late edge, after extraction:

============================================  =================  =================  =================
Figure                                        ``e4-run3``        ``freeze-1``       ``int-3``
============================================  =================  =================  =================
``clk`` mean insertion, SS                    452.5 ps           486.1 ps           495.9 ps
``clk`` mean insertion, FF                    280.1 ps           300.1 ps           307.9 ps
port registers from the mean, SS              -22.8 to +18.2 ps  -51.5 to +62.1 ps  -18.4 to +28.0 ps
port registers beyond 30 ps, SS               0                  1,215              0
port registers from the mean, FF              -21.1 to +17.1 ps  -28.5 to +49.4 ps  -12.9 to +26.6 ps
============================================  =================  =================  =================

``e4-run3`` left the scan ports out of its count, and sign-off found its last register
of scan chain 15 81.1 ps from the mean. The SRAM lead on the bank registers lay between
41 and 139 ps at SS on ``e4-run3`` and between 6.7 and 147.9 ps on ``freeze-1``. The tree
levels near the SRAMs lie 30 to 40 ps apart, so a lead can only be chosen to within that
step.

Routing cuts
~~~~~~~~~~~~

The lookup and drain return buses run the full width, and the host write bus fans out
from the west third of the north edge to all four banks. ``flow/cut_count.tcl`` counts a
bus wire, a net that joins a bank to another bank, the shared logic or a port, once
through its repeaters at each cut midway between two slices. The ``EPOCHS`` 4 placement
``place-e4-1`` on the trial die gave:

==========  ======  =========  =====  =========  ==============
Cut         x (um)  Bus wires  Other  Scan only  M4 + M6 tracks
==========  ======  =========  =====  =========  ==============
bank 0|1    101.7   1,524      588    91         7,491
bank 1|2    210.0   2,102      638    61         7,491
bank 2|3    318.2   1,381      677    57         7,491
==========  ======  =========  =====  =========  ==============

The busiest cut puts bus wires on 28% of its tracks, or 37% counting every net. Over a
slice there are fewer tracks, because the macros block M1 to M4 and only M5 and up are
free over them. On the trial die a horizontal wire across a slice has M4 (0.048 um
pitch) only in the north strip (1,361 tracks) and in the 9.36 um between the tag macro
and the data row (195), and M6 (0.064 um pitch) over the whole height (3,210). That is
4,766 tracks, or 3,735 after the global route holds back 25% of M4 and 20% of M6, which
is still more than the 2,801 nets of the busiest cut. At the freeze outline a cut has
7,994 tracks and a slice 5,269, or 4,123 after the hold-back. Vertical wires cross the
macros on M5 and M7. Global route has left no edge short of tracks in any run that
reached it (``runs/runs.rst``), ``freeze-1`` included.

From release 1.6 the cuts run along the seams where two slices' macros meet, and there M4
crosses only above and below the data row and in the gap over the tag and mask row. Each
seam then has 5,369 M4 and M6 tracks, or about 4,200 after the hold-back. On the placement
of the release 1.7 layout (``r17-3``):

==========  ======  =========  =====  =========  ==============
Cut         x (um)  Bus wires  Other  Scan only  M4 + M6 tracks
==========  ======  =========  =====  =========  ==============
bank 0|1    112.9   1,222      295    124        5,369
bank 1|2    223.6   1,459      815    87         5,369
bank 2|3    334.3   1,229      646    73         5,369
==========  ======  =========  =====  =========  ==============

The busiest seam puts 2,361 nets on 56% of its tracks after the hold-back, and the global
route of ``r17-3`` left no edge short of tracks.

RTL freeze
~~~~~~~~~~

We propose to freeze the RTL at the commit that carries this outline. After freeze an
RTL change needs a reason from a report, a review or a failing test, and its commit
message names that reason. The outline of 447.12 by 223.56 um and ``doc/pin_order.txt``
are fixed with the RTL, and the outline joins the sign-off targets.

Hand-off floorplan
~~~~~~~~~~~~~~~~~~

This is the floorplan as the chip team places the block. The figures come from the
floorplan stage, and ``make views`` writes that stage as ``sheathbill_pb_floorplan.def``
beside the abstract. Coordinates are in um from the lower left corner of the die, with the
block in R0.

================  ==========================================================================
Item              Figure
================  ==========================================================================
Outline           die 447.12 by 223.56 um, core 2.16 um inside every edge
Placement grid    origin on a multiple of 8.64 um in x and y, so that the pins stay on the
                  M4 to M9 tracks (0.192 um steps on M4 to M7) and the rows on 0.27 um
Macros            24, fixed, lower left corners in the table below
Keep-outs         a 1.08 um halo round every macro holds no standard cell, and no placement
                  blockage is set. M1 to M7 are obstructed over the whole outline except a
                  notch at each pin, and the M8 straps are obstructed
Supply pins       ``VDD`` and ``VSS`` on M9, 1.6 um straps at a 21.6 um pitch across the
                  full height
North edge        1,884 pins on M5 and M7, x 4.14 to 442.96: ``wr_``, ``lk_req_``,
                  ``lk_rsp_``, ``dr_``, ``ack_``, least significant bit first, west to east
West edge         215 pins on M4 and M6, y 219.42 down to 145.40: clocks, resets, ``apb_``
                  and scan
South, east       no pins
================  ==========================================================================

=========  ===================  ===========  ======  ========  ========  ========  ========
Macro      Master               Orientation  y       x bank 0  x bank 1  x bank 2  x bank 3
=========  ===================  ===========  ======  ========  ========  ========  ========
``data0``  ``fakeram_256x128``  R180 (S)     58.344  2.16      112.86    223.56    334.26
``data1``  ``fakeram_256x128``  MX (FS)      58.344  40.79     151.49    262.19    372.89
``data2``  ``fakeram_256x128``  R180 (S)     58.344  57.51     168.21    278.91    389.61
``data3``  ``fakeram_256x128``  MX (FS)      58.344  96.14     206.84    317.54    428.24
``mask``   ``fakeram_256x64``   R180 (S)     2.184   2.16      112.86    223.56    334.26
``tag``    ``fakeram7_64x256``  R180 (S)     2.184   40.98     151.68    262.38    373.08
=========  ===================  ===========  ======  ========  ========  ========  ========

The instance of macro ``data0`` in bank 0 is ``g_bank[0].u_bank.u_data0.u_ram``, and
the others follow the same pattern. The orientation in parentheses is the DEF name.

Spare cells
~~~~~~~~~~~

From release 1.4 the layout carries spare cells, so that a later functional fix can be
made in metal alone. They stand in clusters over the registers, each cluster with the
same cells (``flow/settings.tcl``), inserted by their own stage after global placement.

The mix follows the cells that a fix to the control logic would touch. We counted the
cells in the cones of the control registers of the synthesized netlist
(``flow/spare_mix.py``): 8,601 registers of the drain picker (746), the bank state
(6,600), the ingress control (743) and the APB registers and counters (512), and 39,213
cone cells. An AND or OR counts as its NAND or NOR, since an inverter spare completes it.

=========  ==============  ==========  ======  ===========  ===========  =========
Kind       Master          Cone cells  Share   Used by the  A cluster    Tied to
                                               1.5 fix      (1.4 / 1.6)
=========  ==============  ==========  ======  ===========  ===========  =========
inverter   ``INVx2``       6,470       16.5%   9            3 / 5        low
NAND2      ``NAND2x1``     6,205       15.9%   6            3 / 3        low
NOR2       ``NOR2x1``      10,015      25.6%   5            4 / 3        high
AND-OR     ``AOI22x1``     4,722       12.1%   3            2 / 2        low
OR-AND     ``OAI22x1``     11,396      29.1%   0            5 / 3        high
XOR        ``XOR2x1``      132         0.3%    0            1 / 1        low
buffer     ``BUFx4``       190         0.5%    2            1 / 2        low
scan flop  ``SDFHx1``      -           -       2            2 / 2        low, clock
tie cells  ``TIELOx1``,    -           -       -            1 each       -
           ``TIEHIx1``
=========  ==============  ==========  ======  ===========  ===========  =========

In release 1.4 the logic spares of a cluster were 17 shared out by these shares, with at
least one of each kind, which gave 19. The release 1.5 fix then took 27 spares, a third of
them inverters (for the polarity of existing nets and as repeaters) and none of the OR-AND
cells, and the three clusters that it drew on most gave up all their inverters. Left
unused, its spares left 168 registers beyond 40 um of an inverter or another kind, 151 of
them for the inverter. From release 1.6 a cluster therefore holds five inverters and two
buffers, and one NOR2 and two OR-AND cells fewer, which keeps the 19 logic spares and
weighs the cone count by what a real fix used. Each is the smallest whole size, since the flow keeps the
fractional sizes out of repair, and each can drive the 80 um of a fix's detour at SS
with a slew near 100 ps. No spare clock gate is placed. A fix that changes when a group of
registers loads changes the enable logic in front of one of the RTL's 281 clock gates,
and a new register with an enable is a spare flop behind an AND-OR spare that holds its
value. A spare gate would add a branch to a tree that is balanced by construction at the
port registers, with no room left for its skew.

The reach is the distance from a register to the spare that a fix takes and back. At
909 ps the median endpoint of the release 1.3 final layout has 394.6 ps of setup slack
at SS (``make endpoint-slack``, 49,241 endpoints). The weakest logic spare drives with
about 5.05 kohm at SS (NAND2x1, from the slope of its delay table at 40 ps input slew),
and signal wire has 32.3 ohm and 0.173 fF a um (the platform's figures). A detour of
2d um then costs 1.75d + 0.0112d^2 ps on top of about 22 ps in the spare itself, so the
median path absorbs d = 120 um. The plan takes the 40 um limit of the release, where the
detour costs about 110 ps in all and fits every path with more than that, nine in ten of
the endpoints. The stage places clusters until every register has a spare of each kind
within 32 um at its globally placed position, and the 8 um beyond that are for the
registers' later moves.

The clusters are centred on the registers. The stage searches for the fewest centres
that keep every register within 32 um (``flow/spare_clusters.py``: farthest points
first, then each centre moved to the middle of its group in the Manhattan metric and
onto the nearest register, for a halving search over the count), and adds clusters where legalization has moved a kind
out of reach. On run ``r14-5`` there are 67 clusters: 8, 6, 9 and 7 over the four bank
slices, 12 in the gaps between slices and 25 in the north strip, 1,541 cells of
194.4 um2 in all (1.5% of the 104,184 placed cells). The farthest register lies 31.2 um
from a spare of its kind (``checks/spare_reach.py``).

From release 1.6 the stage aims at 30 um, since on ``r16-2`` a register moved 9 um after the
spares went in and ended 41.0 um from its nearest NAND2. The count follows the placement:
on the release 1.7 layout (``r17-3``) there are 68 clusters of 23 cells, 1,564 cells of
186.4 um2 in all (1.6% of the 100,543 cells), 12, 12, 12 and 11 over the slices and 21 in
the north strip.

Every input of a spare is tied through its cluster's tie cells, never to a rail, so a
fix reconnects it in metal alone. NAND, AND-OR, XOR, buffer, inverter and the flop's D,
SE and SI go to the TIELO net, and NOR and OR-AND to the TIEHI net, so that each gate's
series stack is off and leaks least. Outputs are left open. Spares are ordinary cells of
their rows and take VDD and VSS from the M1 and M2 rails by the same global connection as
every other cell.

The spare flops sit in no scan chain. Their QN output stays open, so a fix that uses one
changes no chain, and the 64 chains of at most 351 flops stay as the shift check proved
them. Their clock pin is on the nearest leaf of the free clock tree, where no clock gate
lies between the leaf and the trunk. A flop with a tied clock would be unclocked, which
the flow's endpoint check and sign-off reject, and on a leaf a spare flop is ready to
use with the skew of the registers around it. The tree builder never sees them: they
leave the clock net before the build and join a leaf after it, as the SRAMs do.

A metal-only fix on this base changes the same masks as release 1.5's did. Every spare pin
and every tie connection is on a cell's M1 pin, so a fix changes M1 and V1 where it lands
on a spare or leaves a tie net, and M2, V2 and M3 for its links inside a cluster's reach.
A link that leaves the reach or crosses a slice takes M4 and M5 with their vias, since the
macros block M1 to M4 over a third of the core. Release 1.5's 56 nets used M2 to M5, and
M6 and up stayed untouched, because the ECO router is held to M2 to M5. We adopt no further
rule: holding the router to M2 to M4 would leave no way over a macro, and a tie rule
cannot keep a landing off M1, where the pins are.

No later stage may move, size, remove or reuse a spare:

- the spare stage legalizes its cells with every other cell locked, then fixes them and
  sets them dont-touch, together with their tie nets;
- every detailed placement keeps fixed cells where they are, and repair and the ECO
  stage leave dont-touch cells and nets alone (the ECO's slew sizing skips them too).
  The database itself refuses to resize, remove or reconnect a dont-touch cell or net,
  which the guard cases below met before they lifted the flag;
- scan stitching skips instances named ``spare_``, and the chains are reordered only
  among the flops they hold;
- the clock tree stage takes the spare flops off the net for the build and puts them on
  a leaf after it, and the removal of unloaded tree buffers skips dont-touch cells;
- every stage from scan stitching to the final one compares each spare's master, place,
  orientation, status, dont-touch flag and input nets with the record of the spare stage
  before it saves its database, and checks the flops' clock pins, and fails on any
  change (``make spare-guards`` plants seven bad edits, and each is caught).

Release 1.5 ECO
~~~~~~~~~~~~~~~

From release 1.6 the drain hold is in the RTL, and the files that this section names are
those of commit ``fdd93ce``. Release 1.5 adds the drain hold (interface specification, section Drain hold on
acknowledgment error) in metal alone on the release 1.4 database. The release 1.4 RTL,
constraints and scripts stay as they are, and the RTL and bench change is
``eco/hold_on_error.patch``. The change needs two registers and 24 gates, which
``eco/hold_on_error.map`` writes out in the spare kinds and ``flow/eco_spares.py`` maps
onto the nearest unused spare of each kind. The script simulates the mapped netlist
against the patched synthesis on 8,192 random vectors of every input, register and
macro output, and all 23,934 end points agree. Sign-off's equivalence check then proves
the routed layout against the patched synthesis.

The APB registers stand in the north-west corner and the drain's issue logic some 160 um
east of them, beside the skid queue. We register the hold in a spare flop beside the
drain, so that the request crosses the die in a full cycle from two registers and the
gate at the issue decision sees a local register. The specification's edges follow from
that register: no line is taken from the second edge after the event. DRAIN_HELD is
formed beside the drain and crosses back into the read data, which the APB response
register takes a cycle later.

===========================  ============================  =========  =====================
Logic                        Spares (cluster)              Kinds      Joins
===========================  ============================  =========  =====================
HOLD_ON_ERROR and its        flop 0, nand2 0 and 1,        6          CONTROL write enable,
next state                   inv 0 and 1, aoi22 1 (30)                write data bit 2,
                                                                      core reset
hold request and driver      nor2 0, inv 2 (30)            2          ACK_ERROR
repeater on the request      buf 0 (60)                    1          half way, 113 um on
hold register and its reset  flop 1, nor2 3 (26)           2          core reset
issue gate                   inv 1, nand2 0 (26)           2          pace[1], AOI311 pin C
DRAIN_HELD                   nand2 1 and 2, nor2 1, inv 0  5          skid count, port full
                             (26), nand2 2 (8)
driver and repeater on       buf 0 (26), inv 1 (53)        2          126 um, then 99 um on
DRAIN_HELD
read data of bits 2 and 16   nor2 0 and 1, inv 0 to 2,     7          acc_valid, the CONTROL
                             aoi22 0 and 1 (6)                        and STATUS decodes
===========================  ============================  =========  =====================

The 27 spares are 9 inverters, 6 NAND2, 5 NOR2, 3 AOI22, 2 buffers and 2 flops from
clusters 6, 8, 26, 30, 53 and 60, each within 27 um of its anchor. The choices, places
and distances are in the ECO stage's report ``eco_spares.txt``.

The hold gates the issue decision, an AOI311 of the skid count, the epoch's readiness and
pace[1], which reaches the bank requests and the age count through one chain of three
cells. We read three candidate points on the release 1.4 layout at SS, on the parasitics
that sign-off extracts (``make eco-touched-before``):

===============================================  ==============  ==============
Gate at                                          Before (ps)     After (ps)
===============================================  ==============  ==============
inverter after the decision (``remap37316``)     147.7           51.3
inverter after the OR3 (``remap37324``)          147.7           66.6
pace input of the decision (AOI311 pin C)        237.0           198.6
===============================================  ==============  ==============

The first two left the weak AOI311 or the OR3 driving the 20 um detour to the nearest
cluster. At pin C the gate takes ~pace[1], which arrives early from its register beside
the drain, while the decision's critical input comes through pin B, so the paths to the
banks keep release 1.4's slack and the new net has 198.6 ps.

Each new flop joins the chain link whose two flops lie nearest to it, a neighbour on
another clock leaf counting 20 um farther, and takes its scan enable from the chain's
nearest enable net whose wires keep off M6 and M7. HOLD_ON_ERROR joins chain 62 between
``u_ingress.idle_count[12]`` and ``[14]``, the hold register chain 34 between
``u_epoch.alloc_count[37]`` and ``u_epoch.sent_count[37]``. Both chains grow to 352 flops,
and each gains one inversion, since the spare flop has only QN.

The 56 nets whose pins change lose their wires and are routed again on M2 to M5 alone, in
a scratch session where every other net is special wiring with its exact shapes
(``flow/eco_hold_wires.py``), and their wires are spliced into the edited DEF. No changed
net had wires on M6 or above, which the mapping script checks, so V5 and everything above
it stay as in release 1.4. The cells' pins are on M1, so M1 and V1 change where a
connection lands on a spare or leaves a tie net.

Release 1.6 closes the two items that release 1.5 kept from release 1.4: every bank keeps
99.7% or more of its registers in its own slice, and every stage that times routed wires
extracts as sign-off does. Still open:

- On the release 1.7 layout the tag compare of banks 0 and 2 and the return hop of bank 1
  fall short of release 1.3's slack (by 27.8, 68.5 and 2.3 ps). Bank 2's worst tag compare
  runs from the tag macro's read data to the mask macro's address, and bank 1's worst
  return hop from a register that fans out to every skid entry (record of the release 1.7
  layout). Every path of both classes keeps more than 120 ps.
- Spare reach is measured in a straight line, across macros, which an M2 to M5 fix cannot
  cross (review row P10).
- The cluster search does not keep centres off the macros, and legalization spreads a
  cluster centred over one to both sides (two clusters over about 38 um on ``r16-4``). On
  the release 1.7 layout none is spread: the widest spans 6.4 um.
- Review rows H2 and H10 stay open as the change defines them, and the protocol model now
  shows H2's case (interface specification, section Drain hold on acknowledgment error).
- The SRAMs have only typical timing views, so every path and figure that touches them is
  an estimate.

Timing
------

From release 1.3 the core clock is 909 ps, the DDR5-4400 grade (1.1 GHz rounded down to
a whole ps). Releases 1.0 to 1.2 ran at 1,000 ps. Setup is timed at SS with 30 ps of
uncertainty and hold at SS, TT and FF with 8 ps, and cells and wires are derated by 5%
each way. The SRAMs have only a typical view (218 ps clock to output, 50 ps setup and
50 ps hold), which serves every corner with a derate of 10%. Every figure below that
involves an SRAM rests on that view and is an estimate.

Tight cycles
~~~~~~~~~~~~

A path from one SRAM to another starts 240 ps after the clock edge (218 ps plus 10%) and
must arrive 55 ps before the next edge (50 ps setup, budgeted with the same 10%). After
the 30 ps uncertainty that leaves 584 ps at 909 ps, or about 556 ps of SS delay under
the late derate. A path between registers loses about 60 ps of clock to output and 32 ps
of setup at SS (the worst placed path of ``place-e4-1``), which leaves about 750 ps under
the derate.

===========  ====================================  =====================================  ========  ======
Cycle        From                                  To                                     1,000 ps  909 ps
===========  ====================================  =====================================  ========  ======
tag compare  tag macro read data                   data and mask address, tag write data  640 ps    556 ps
byte merge   data and mask read data               data and mask write data               640 ps    556 ps
write hop    write bus register in ``pb_ingress``  merge register of the farthest bank    830 ps    750 ps
return hop   return register of the farthest bank  ``lk_rsp_`` or ``dr_`` port register   830 ps    750 ps
===========  ====================================  =====================================  ========  ======

The tag compare (four 38-bit compares, the epoch age of each way, the way pick and the
address multiplexer) is much deeper than the byte multiplexer of the merge. Each hop
covers up to about 450 um on the trial die, from the west end of the north edge into the
channels of the east slice or back, and 27 um more at freeze. The return hop also passes
the AND-OR stage through which each bank joins its return bus.

Clock skew comes off these budgets. The merge launches and captures at one macro, so its
SRAM lead cancels, but the tag compare captures at macros whose leads differ from the
tag macro's. At freeze the widest difference is in bank 3 (``tag`` 68.5 ps, ``data3``
147.9 ps), which takes 79 ps from that path.

Ports
~~~~~

Port delays count from the mean clock arrival, so a port register's offset from the mean
adds to or takes from its budget, which is why the offset is held to 30 ps. The external
delays are set by the spine's wires and the neighbours' logic and stay in ps at the
faster clock, so the whole cut comes off the time inside the block:

===========================================  ==============  ==============  =============
Ports                                        External delay  Inside, 1.0 ns  Inside, 909 ps
===========================================  ==============  ==============  =============
``wr_`` and ``lk_`` inputs                   500 ps          500 ps          409 ps
``wr_ready``, ``lk_req_ready``, ``lk_rsp_``  500 ps          500 ps          409 ps
``dr_ready``, ``ack_``                       350 ps          650 ps          559 ps
``dr_`` outputs                              400 ps          600 ps          509 ps
``apb_`` inputs and outputs                  4 ns            6 ns of 10 ns   6 ns of 10 ns
===========================================  ==============  ==============  =============

Port registers sit at their pins, except that ``dr_ready`` drives the drain output
enables and the skid queue pointer, for which it has 559 ps.

The mean arrival is taken at each corner over the clock pins of every register of the
clock that captures on the rising edge, midway between the early and the late edge.
Clock gates, dividers and the macros are no sinks and are left out, but the spare flops
are in, since their clock pins sit on leaves of the tree. The constraints then name one
register as the reference for the port delays: of all those registers, the one whose
largest distance from the mean over the corners is smallest. The budgets therefore move
with any change to the tree or to the set of registers, and not only with the port paths.
In release 1.5 the two spare flops that the fix put into use, and the buffer that it
added near the drain, moved the reference to another register 0.5 ps away, and the worst
port input lost 0.5 ps on the same path. A change that touches the clock tree or adds or
removes registers should therefore compare the reference register and the mean before
and after (the timing report of the final stage names the reference pin).

The lookup address is the one exception to the rule that nothing lies between the pins
and the port registers. It is compared on its way in with the ingress queue and with the
write address at the pins, and the result loads the lookup entry's ``waiting`` flags in
the cycle of acceptance. A lookup must wait for every write accepted no later than
itself (second review, case 1), and a compare behind a port register would have to
cover the writes accepted while the address sits in that register too, and would add a
cycle to a lookup latency of 6 against its bound of 7. The lookup inputs therefore carry
a 46-bit compare inside their 500 ps, 409 ps from release 1.3. It holds the worst ``clk`` path at SS in
sign-off, ``lk_req_addr[38]`` to ``u_lookup.waiting[10]`` with +50.0 ps of slack on
``freeze-1``, and ``wr_addr[36]`` to ``u_lookup.waiting[6]``, from the write address side
of the same compare, with +48.8 ps on ``release-2``.

Measured slack
~~~~~~~~~~~~~~

Setup is the worst slack at SS and hold the worst at each corner, with propagated clocks
and extracted wires except at placement. The rows up to ``freeze-1`` come from the
flow's own timer. The ``release-2`` row comes from the whole sign-off run that signs off
release 1.0, the ``release-3`` row from the one that signs off release 1.1, and the
``release-4`` row from the one that signs off release 1.2, which time both modes at SS,
TT and FF on parasitics that they extract. Release 1.2 spends setup slack on its smaller
repair margins: the closing ECO keeps 5 ps on extracted wires, and sign-off reads
+29.7 ps.

==============  ===============================  ================  ===========================
Run             Layout                           Setup, SS         Hold
==============  ===============================  ================  ===========================
``place-e4-1``  placed, trial die, ideal clocks  +85.6 ps
``e4-run3``     routed, trial die                +36.3 ps          +16.5 ps SS, +9.0 ps FF
``freeze-1``    routed, freeze outline           +52.9 ps          +28.7 ps SS, +9.6 ps FF
``release-2``   routed, freeze outline,          +48.8 ps func,    +25.4 ps SS, +15.9 ps TT,
                sign-off                         +840.9 ps shift   +8.9 ps FF, in both modes
``release-3``   release 1.1 ECO, sign-off        +48.8 ps func,    +25.4 ps SS, +15.9 ps TT,
                                                 +841.4 ps shift   +8.9 ps FF, in both modes
``release-4``   release 1.2, sign-off            +29.7 ps func,    +16.3 ps SS, +14.4 ps TT,
                                                 +842.7 ps shift   +8.3 ps FF, in both modes
``base-909``    release 1.2 layout at 909 ps,    -61.3 ps func     +8.3 ps FF
                sign-off
``r13-2``       release 1.3, 909 ps, sign-off    +8.8 ps func      +22.4 ps SS, +12.6 ps TT,
                                                                   +6.4 ps FF
==============  ===============================  ================  ===========================

The worst placed path is the drain picker of bank 0 (``issue_pick_high`` to
``cand_line``, 20 levels). In ``freeze-1`` the five worst setup paths of ``clk`` all
run from ``lk_req_addr`` through the write match into ``u_lookup.waiting``. They take
336 ps inside the block, and the capture clock arrives 59 ps ahead of the reference of
the input delay. Every bank cycle and both hops therefore have at least +58.7 ps. The
worst hold paths at FF are scan connections in the member matrix, and setup at FF has
+225.3 ps.

In ``release-2`` the worst setup path at SS is ``wr_addr[36]`` to
``u_lookup.waiting[6]``, and setup has +152.7 ps at TT and +209.0 ps at FF. The worst
hold paths are scan connections in the bank state, ``alloc_slot_onehot[0]`` to the SI
pin of ``line_valid[39]`` in bank 3 at SS and TT, and ``row_held[31]`` to the SI pin of
``row_held[30]`` in bank 0 at FF. The flow's timer gave +50.6 ps of setup and
+25.2 ps and +9.5 ps of hold at SS and FF on the same layout.

Path classes at 909 ps
~~~~~~~~~~~~~~~~~~~~~~

Every timed stage of the flow sorts its setup endpoints by cycle class and writes the
failing count and worst slack of each class (``flow/path_classes.tcl``), and ``make
retime`` times a routed layout at another period with its own parasitics. The release 1.2
layout timed at 909 ps failed by up to 61.8 ps in the lookup port compare, the ingress
arbitration, the epoch count, the drain picker and the port inputs and outputs, and by
nothing in the SRAM cycles or the hops. Each failing path had been synthesized, sized and
hold-repaired against 1,000 ps: deep cones mapped for the slower clock, and hold delay
cells on port nets where setup then had room. The fix of every class is therefore the
flow itself at the new period, with no placement bound, forced SLVT cone or RTL change:

===================  ==========================================  ================  ==============
Class                Cause at 909 ps on the release 1.2 layout   ``r13-2`` placed  ``r13-2`` final
===================  ==========================================  ================  ==============
tag compare          none (+70.3 ps)                             +52.7 ps          +113.4 ps
byte merge           none (over +150 ps)                         over +150 ps      over +150 ps
write hop            none (over +150 ps)                         over +150 ps      over +150 ps
return hop           none (+63.1 ps)                             +148.3 ps         over +150 ps
lookup port compare  delay cells on the port nets, 13 levels     +10.8 ps          +15.4 ps
port inputs          delay cells sized for 1,000 ps              +84.9 ps          +12.8 ps
port outputs         reset fan-out to the drain port, 12 levels  +52.3 ps          +51.8 ps
drain picker         26 levels of ingress state                  +75.9 ps          +106.4 ps
ingress              26 levels of arbitration                    +57.8 ps          +30.4 ps
epoch                carry chain of the allocation count         +59.9 ps          +61.3 ps
bank state           none (+9.8 ps)                              +58.0 ps          +20.5 ps
===================  ==========================================  ================  ==============

The placement column has ideal clocks and estimated wires. The port inputs lose most on
the way to the final stage, because hold repair gives every ``wr_data`` and ``wr_be`` bit
a chain of delay cells: the launch at the mean arrival and the capture on a gated branch
share no clock path, so the 5% derates and the 8 ps uncertainty call for about 60 ps at
FF, and the repair spends the setup slack that the 409 ps leave.

Headroom at 833 ps
~~~~~~~~~~~~~~~~~~

The DDR5-4800 grade would run the core at 1.2 GHz (833 ps). The final layout of
``r13-2``, timed at 833 ps with its own parasitics (``make retime RETIME_PERIOD=833``)
and no new layout, fails by 63.5 ps:

===================  ===============  ==================  ================================================
Class                Worst at 833 ps  Failing endpoints   Worst path
===================  ===============  ==================  ================================================
port inputs          -63.5 ps         4,606               ``wr_data[295]`` to an ingress data register
lookup port compare  -60.9 ps         16                  ``lk_req_addr[40]`` to ``u_lookup.waiting[9]``
bank state           -55.5 ps         11                  ``issue_pick_high`` to ``cand_line`` in bank 3
ingress              -45.6 ps         25                  ``port_valid`` to ``candidate_addr[3]``
port outputs         -24.5 ps         2                   ``u_core_reset.stable`` to ``wr_ready``
epoch                -14.7 ps         2                   ``alloc_slot[0]`` of bank 3 to ``alloc_count``
lookup               -2.0 ps          1                   ``port_ready`` to ``lk_req_ready``
tag compare          +37.4 ps         0                   tag macro to the address of ``data1``, bank 1
drain picker         +30.4 ps         0
return hop           +82.8 ps         0
byte merge           +137.5 ps        0
write hop            over +150 ps     0
===================  ===============  ==================  ================================================

The port inputs would need their hold delay and their setup inside 333 ps: the worst path
is the port buffer and four delay cells (277 ps at SS), which a repair against 833 ps
would have to shorten by 64 ps while keeping about 60 ps of hold at FF. The lookup port
compare would need a faster 46-bit match or a capture clock later than the mean, which
the 30 ps rule for port registers limits. The tag compare keeps +37.4 ps, so the SRAM
cycles are not the first limit of the next grade. These figures are a timing of the
909 ps layout, not of a layout made for 833 ps.

On the release 1.7 layout (``r17-3``) the worst class at 833 ps is again the port inputs,
at -52.9 ps (4,667 endpoints), then the lookup port compare at -52.2 ps and the port
outputs at -23.7 ps. The bank state passes with +7.1 ps and the tag compare keeps
+46.5 ps (record of the release 1.7 layout).

Lookup latency
~~~~~~~~~~~~~~

The latency is counted in clock edges from the one at which the port accepts the
address:

=====  ===============================  ====================================
Edge   Loads                            In the cycle after
=====  ===============================  ====================================
0      lookup port register             bank grant
1      bank request register            tag address to the tag macro
2      tag macro read                   newest valid hit picked by epoch age
3      data and mask macros read        data and mask to the return register
4      bank return register             return hop to the north edge
5      lookup response register         output delay to the controller
6      controller samples the response
=====  ===============================  ====================================

The limit is 7 (the specification, section Targets). The workload run measured 6 for
every bank on the routed netlist of ``e4-run3``. On ``release-2``, the run that signs
off release 1.0, it measures 6 on the RTL and on the routed netlist
(``checks/lookup_latency.py``), the largest over 56 uncontended lookups, with some in
every bank. The spare edge is kept for a register stage on the return hop, which the
measured slack has not needed.

Epoch gap
~~~~~~~~~

======  ==========================================================================
Edge    Event
======  ==========================================================================
H       last line of the tail epoch handed over on ``dr_``
H + 40  its acknowledgment loads the ``ack_`` port register (the testbench answers
        40 cycles after the handshake)
H + 41  retirement loads the tail and ``dr_valid`` registers
H + 42  first line of the next epoch handed over from the skid queue
======  ==========================================================================

The gap is 42 cycles against a limit of 45. The workload run measured 42 on the routed
netlist of ``e4-run3``, and on ``release-2`` it measures 42 on the RTL and on the routed
netlist, in the same run on that netlist that measures the lookup latency. It relies on
the next epoch's first line waiting in the skid queue and on the path from the
acknowledgment register through retirement to ``dr_valid`` taking one cycle.

Hold into the SRAMs
~~~~~~~~~~~~~~~~~~~

An SRAM input needs 50 ps of hold, plus the 8 ps uncertainty. Its registers launch near
the bank's mean arrival, so with the SRAM clock L ps ahead a path into it must take at
least 58 - L ps, and at the planned 60 ps no path needs a hold buffer. The lead costs as
much setup on paths into the SRAMs as it gives to paths out of them. The leads of
``freeze-1`` spread from 6.7 to 147.9 ps at SS and 0.4 to 96.2 ps at FF, so the SRAMs
with the shortest leads rely on hold repair. In ``e4-run3`` the SRAM inputs had 202 hold
misses at FF before repair, against 6,016 between registers, and none after.
``freeze-1`` meets hold at both corners.


Hold repair
~~~~~~~~~~~

Release 1.0 repaired hold at the tree stage and after global routing with 10 ps of
margin on estimated wires, and at the ECO with 5 ps on extracted wires. On the release
1.1 layout 27% of the scan-link buffers were there for the margins alone. Release 1.2
repairs hold only from global routing on, whose wires the router keeps: 5 ps on global
routes, and 3 ps on extracted wires at the ECO, whose timing comes within a few ps of
sign-off's. Extraction moves the worst hold paths by up to 8 ps from their global-route
estimate, so the ECO's hold repair is a planned step of every run. Setup repair aims at
0 ps before routing, since detailed routing gave 20 to 45 ps back on release 1.1, and at
5 ps at the ECO. The kit's HB delay cells (LVT), which the other stages leave out with
the fractional sizes, may be used by hold repair, where one stands for two or three
buffers on a path that needs only delay.

Up to release 1.5 the closing ECO stage repaired setup below 15 ps and hold below 8 ps:
release 1.3's sign-off margins of +8.8 and +6.4 ps plus the 4 and 1.4 ps by which sign-off
read below the flow's own extraction. From release 1.6 the flow extracts as sign-off does,
and on ``r16-3`` its worst setup at SS, hold at FF and port input lay within 0.2 ps of
sign-off's, so that allowance is gone and the margins stand for what the release keeps:
release 1.5's +7.8 ps of setup and +10.1 ps of hold, plus 1 ps for the two timers. Setup
needs no repair at the ECO (+24.6 ps on ``r16-4`` with a 15 ps margin), and hold repair to
8 ps ends 2 to 3 ps higher, since each inserted delay cell overshoots: +10.3 ps at FF on
``r16-4``. The settings therefore keep 15 and 8 ps, and a layout whose hold at FF ends
below 11.1 ps on the flow's timing is named in its record with its paths.

Scan
----

Scan replaces every flop but the synchronizers' first stages with a muxed-D scan flop.
There are 64 chains: chains 0 to 62 hold the ``clk`` flops and chain 63 the ``pclk``
flops. No chain mixes clocks or ends on a synchronizer's first stage. Chain i runs from
``scan_in[i]`` to ``scan_out[i]``, stitched by location after the first global
placement. From release 1.2 the chains are ordered again once the clock tree is built
(``flow/scan_order.tcl``): each keeps its first and last flop, and the flops between are
taken in a walk down each clock tree, leaf net by leaf net, and cut into pieces of even
length. A link between two flops of one leaf shares its whole clock path, so the 5%
derate and the skew leave the scan flop its own margin and the link needs no hold
buffer. On run ``r12-1`` the links on one leaf net rose from 9,370 to 21,233 of 22,109
and the scan inputs that missed hold at FF before repair fell from 4,078 to 70. The
pieces returned to their end registers in the north-west, which lengthened the scan wire
by about a quarter on ``r12-3``. From release 1.3 the flops are grouped by leaf and by
the subtree three tree levels above it, sorted by angle around the chain ends and cut
into even pieces, and each chain goes out through every other subtree of its piece by
distance and comes back through the rest, branch by branch. On ``r13-2`` the scan wire,
counted pin to pin from each QN or scan input to the SI or scan output it feeds, is
98.6 mm, against 109.4 mm with the release 1.2 order on the same tree and 90.8 mm as
stitched, and 21,036 of 22,109 links share a leaf net in both orders. Clock gates take their test enable from ``scan_en``, and in ``test_mode``
the reset synchronizers pass the port resets.

=======  ===========  =================  ===========
EPOCHS   Core flops   Per chain of 63    ``pclk``
=======  ===========  =================  ===========
4        20,669       329                81
8        24,909       396                81
16       33,377       530                81
=======  ===========  =================  ===========

On the release 1.7 layout (``r17-3``) the chains hold at most 351 flops and the scan wire
is 90.7 mm. The longest link is 507 um, and it is a chain-end link: every ``clk`` chain starts and ends on an ingress data register at the
west scan pins, so a chain whose piece lies under a subtree of bank 3 reaches it across
the die. It is timed at the 10 ns shift clock and holds at FF like every other link, so
it stays.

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
     - every register, errors, counters, idle close and flush, the ACK_ERROR flag, and
       rejections swept around the ``clk`` edge at which a clearing write acts, taken
       write by write from the interface's rule (APB accesses)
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
netlist of its flow equal to the RTL. The first release 1.3 bench failed its ``apb`` run
at 909 ps, because it carried one count of ``clk`` edges from the start of one APB write
to another, which holds only when a ``pclk`` period holds a whole number of ``clk``
periods (record The APB test of the locked testbench at 909 ps). The bench now takes the
acting edge of each write from the interface's rule and the clock edges of that write,
and ``make apb-runs`` runs the test over four periods and eight seeds (record The APB
edge rule of the testbench).

Our own scripts cover the rest:

- a scan shift simulation through every chain;
- a four-state simulation in which no control output is unknown after reset;
- the SLVT share (at most 25% of cells);
- skew and insertion delay at the port registers;
- the floorplan check, which holds the placed design and the flow's settings to the
  utilization, keep-outs, pin sides and order, macro orientation, chain count and
  length, and routing layers.
