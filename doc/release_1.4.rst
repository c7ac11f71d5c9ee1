Sheathbill-PB release 1.4
=========================

Release 1.4 of ``sheathbill_pb`` is a new base layout of release 1.3 with spare cells for
later metal-only fixes, at the same 909 ps ``clk`` period, function, outline, pins, pin
order, macro places and power grid. It is the commit that adds this note. Its design
files, constraints, flow, own checks and sign-off configuration are those of commit
``be3b11c``, on which run ``release-7`` was made: ``make signoff SIGNOFF_FLAGS=--release``
in a fresh clone with an empty build folder, which synthesized the RTL, laid it out
through the closing ECO stage, wrote the GDS, views and pin-order file, ran the whole
sign-off with the release bars and then the project's own checks on the final layout.

Run ``release-7`` gave ``SIGNOFF PASS`` with the release bars and an empty pending list:
30 checks passed, among them lock, the goals of at most 0.909 ns for the period, 15,000
um2 of standard cells, 185 mW on the workload and 2.5% of IR drop (goals 11 of 11), bench
16 of 16 with 909 ps applied, coverage 100% lines, 100% branches, mutants 27 of 30, 19 of 20,
gate simulation 24 of 24, faults 13 of 13 and record 20 of 20. Every own check passed
on the final layout, the spare reach and base layout checks among them. Release 1.4 is
signed off at 1.1 GHz.

Release 1.3 stays signed off by run ``release-6`` and is rebuilt from its own commit
(release note Sheathbill-PB release 1.3).

Spare cells
-----------

The layout carries 67 clusters of 23 spare cells, 1,541 cells of 194.4 um2 in all (1.5% of
the placed cells), inside the 15,000 um2 goal. Each cluster holds three inverters, three
NAND2, four NOR2, two AND-OR (AOI22), five OR-AND (OAI22), an XOR, a buffer, two scan
flops and a TIELO and a TIEHI cell, in the shares of the cell kinds of the control
logic's cones. The clusters stand over the four bank slices (8, 6, 9 and 7), in the gaps
between them (12) and in the north strip (25), so that every register has a spare of
each kind within 40 um; the farthest lies 31.2 um away. Every input is tied through its
cluster's tie cells, and every output is open. The spare flops are in no scan chain and
are clocked by the nearest leaf of the free ``clk`` tree. No clock gate spare is placed.
The plan's section Spare cells derives these figures, and the integration notes, section
Spare cells, say how a metal-only fix uses them.

What changed
------------

- Flow. A spare stage after global placement places the clusters, fixes them and marks
  them and their tie nets dont-touch, and every later stage compares each spare with its
  record before it saves its database. The clock tree stage takes the spare flops off the
  net for the build and puts each on a free leaf after it. The registers that write a
  macro are fenced to the strip along their macro's pin edge during global placement, so
  that each bank's logic stands in its own slice (record Release 1.4 layout). The port
  register gate feeds may also take a tree net with one buffer stage beside the gate, and
  the closing ECO stage repairs setup below 15 ps and hold below 8 ps on extracted wires
  (5 ps and 3 ps before), so that the margins of release 1.3 at sign-off are kept.
- RTL. The member-gate assertions of ``pb_bank_state`` are checked from the release of
  the core reset on, so the bench passes in the four-state simulator. The synthesized
  netlist is byte for byte that of release 1.3.
- Own checks. ``checks/spare_reach.py`` reports the spares by kind and the distance from
  every register to the nearest spare of each kind, and fails beyond 40 um or on a spare
  not tied as planned. ``checks/base_layout.py`` holds the outline, rows, pins, macros,
  power grid, abstract pins and pin-order file to release 1.3's. Each has planted faults
  among the sign-off faults, and CI runs the spare check on the stitched placement.

Figures
-------

==============================================  ==================  ==================
Figure                                          release 1.3         release 1.4
                                                (``release-6``)     (``release-7``)
==============================================  ==================  ==================
``clk`` period (goal at most 0.909 ns)          0.909 ns            0.909 ns
setup at SS, sign-off                           +8.8 ps             +8.3 ps
hold at FF, sign-off                            +6.4 ps             +10.1 ps
port registers from the mean, sign-off          13.3 ps             18.0 ps
standard cell area, sign-off (goal 15,000 um2)  14,372.7 um2        14,817.5 um2
spare cells, of it                              none                1,541, 194.4 um2
worst spare reach (own check, at most 40 um)    -                   31.2 um
power on the workload at TT (goal 185 mW)       180.3 mW            181.6 mW
static IR drop, worse rail (goal 2.5%)          2.43%               2.42%
SLVT share (own check, at most 25%)             6.07%               7.84%
hold buffers (``make cell-kinds``)              5,120               6,307
placed cells, sign-off                          99,095              104,184
signal wire, sign-off                           1,689 mm            1,751 mm
macro nets, routed, four banks                  402.5 mm            341.6 mm
worst clock-tree pin slew at SS (own report)    63.8 ps             64.9 ps
bench runs passed                               16 of 16            16 of 16, 909 ps applied
bench runs in four states (``bench-sim-all``)   0 of 12             12 of 12
line and branch coverage                        100%, 100%          100% lines, 100% branches
mutants caught, all and control                 27 of 30, 19 of 20  27 of 30, 19 of 20
==============================================  ==================  ==================


Power and IR drop rest on the SRAMs' typical-only views and on the specification's fixed
macro power, and are estimates.

What it holds
-------------

- The RTL of release 1.3 with the member-gate assertions changed, the testbench of
  release 1.3 (its top file, reference model, scoreboard and models equal the locked
  ones), and the constraints, flow and sign-off configuration of release 1.4.
- Hand-off views of the release 1.4 layout, which ``make views`` builds in
  ``build/flow/views``. The abstract's pins and the pin-order file are those of release
  1.3. The timing models, the power and the IR drop rest on the SRAMs' typical-only views
  and are estimates.
- The integration notes, the spare cluster table and the sign-off results of run
  ``release-7``, in ``doc/``, with those of release 1.3 kept.

Open items
----------

- The setup margin at SS is +8.3 ps, 0.5 ps below release 1.3's. The worst path is again
  a write data input into an ingress entry register (``wr_data[141]`` into
  ``u_ingress.g_entry[1]``, against ``wr_data[295]`` into ``g_entry[5]``). Its data
  arrives 10.1 ps earlier against the capture clock than in release 1.3, but the data
  edge at the flop is slower and its setup time grew from 23.2 to 33.9 ps (record
  Release 1.4 sign-off). The flow reads that class 6 ps above sign-off, so the closing
  ECO's 15 ps margin did not reach it.
- The tag compare lost 16 to 61 ps by bank to the write register fences, and the return
  hop up to 85 ps, all above +80 ps. The bank state and the return registers stand
  partly in the gaps beside their slices.
- The spare flops are clocked and kept out of the scan chains, so a fix that uses one
  leaves that flop outside the chains. No metal-only fix has been made with the spares
  yet.
- The SRAM views are typical-only, so timing through the macros, the power, the IR drop
  and the timing models are estimates.
- The bench checks the APB edge rule through ACK_ERRORS and ACK_ERROR only, and as
  simulation gives it.
- Four mutant survivors remain (testbench notes, Mutants).


What was not run
----------------

- ``make apb-runs``, ``make apb-faults``, ``make mutants-proof``, ``make proofs`` and
  ``make model`` ran on release 1.3's RTL and bench, and only the member-gate assertions
  have changed since. ``make proofs`` ran again on the changed assertions and passed; the
  others were not run again.
- The frozen base layers check of sign-off has nothing to judge until a metal-only fix is
  made, and was not run.
- The bank state was not fenced, since it has no net to a macro (record Release 1.4
  layout).

