ECO: acknowledgment-error flag (release 1.1)
============================================

Release 1.1 adds ACK_ERROR, bit 1 of CONTROL, a sticky flag that every rejected
acknowledgment sets and that a CONTROL write with bit 1 high clears (interface
specification, section Registers). It was made as a functional ECO on the routed database
of release 1.0, so that no start cell moved and the release 1.0 sources, constraints and
flow stay as they were. The figures below come from run ``release-3``: ``make signoff
SIGNOFF_FLAGS=--record`` in a fresh clone of commit ``a36f848`` with an empty build folder,
which rebuilt the release 1.0 database, applied the ECO and signed off the ECO database.

What the change needs
---------------------

The patch in ``eco/`` adds one register, ``u_regs.ack_error``, and makes the CONTROL read
return it in bit 1. Synthesis of the patched sources (75,644 cells by sign-off's count, against 75,650
for release 1.0, because the restructured read path came out smaller) is the equivalence
reference of the ECO.

``flow/eco_cones.py`` compares that netlist with the routed one. It simulates both on the
same 8,192 random vectors of the inputs, registers and macro outputs, in chunks of
several biases so that wide compares are hit, and finds:

- one new register, whose next state needs a NOR3 and an O2A1O1I;
- one changed end point, the D input of ``u_apb.response_data[1]``, the only end point in
  the fan-out of the new register;
- 32 nets of the cones that the routed netlist already has, matched by signature with at
  least 32 ones and 32 zeros, the driver nearest the end point first.

The new read path of bit 1 has eleven cells. Building it releases nine cells of the old
path, which lose every load. Seven of them have the function of a new cell and are wired
into the new path where they stand (five OAI22, one OAI221 and an inverter). The NOR5 and
the buffer that no new cell could use are removed.

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
   * - new register (scan flop SDFHx1)
     - 1
   * - new logic (NAND3, NOR4, NOR2, AOI211, NOR3, O2A1O1I)
     - 6
   * - released cells wired into the new path
     - 7
   * - released cells removed
     - 2 (``_091561_`` NOR5, ``rebuffer22864``)
   * - start cells moved
     - 0

Placement, clock and scan
-------------------------

The stage removes the fillers, places each new cell at the middle of the placed pins that
it joins, locks every start cell and legalizes. The neighbourhood of the APB registers in
the north-west is at the floorplan's 50% utilization, so free sites lay within a few
micrometres of each target and no start cell had to move. The fillers then come back
around the new cells.

==============================  ==================  ===============================
Cell                            Place (um)          Joins
==============================  ==================  ===============================
``u_regs.ack_error``            17.982, 190.350     its next state, the read path
``eco_ack_error_cell_0``        17.820, 195.480     decode of the APB held address
``eco_ack_error_cell_7``        19.980, 187.650     counter read mux of bit 1
``eco_ack_error_cell_8``        17.766, 191.970     counter read mux of bit 1
``eco_ack_error_cell_9``        44.064, 181.170     read select, pulled east by its
                                                    select input
``eco_ack_error_cell_11``       14.364, 196.560     next state of the flag
``eco_ack_error_cell_12``       18.306, 191.430     next state of the flag
==============================  ==================  ===============================

The flag is clocked from ``clknet_leaf_6_clock_slice_0_clk``, the free-running leaf of
its nearest register, ``u_regs.counters[109]``, 1.9 um away. It joins scan chain 49
between that register and ``u_regs.counters[97]``, which it fed directly, so the chain
grows to 351 flops (limit 450) and the scan shift simulation passes through every chain.
The 61 nets with a new or changed pin lost their wires and were routed again in one
incremental global route and detailed route, with no violation left.

Frozen figures
--------------

Sign-off's frozen check keeps ports, pins, pin order, outline and placement, with the two
removed cells excepted. Its goals are derived from the difference above: 7 added cells
with 2 more allowed for hold buffers, 2 removed with no margin, none moved or resized,
and 61 changed nets with a third more room, because the router rips up and lays again
some neighbours of the nets that it reroutes.

==================  ============  ============
Figure              Goal          release-3
==================  ============  ============
cells_added         at most 9     7
cells_removed       at most 2     2
cells_resized       0             0
cells_moved         0             0
nets_rerouted       at most 100   77
==================  ============  ============

Timing and electrical
---------------------

========================================  ===============  ===============
Figure                                    release 1.0      release 1.1
                                          (``release-2``)  (``release-3``)
========================================  ===============  ===============
setup, SS, sign-off                       +48.8 ps         +48.8 ps
hold, FF, sign-off                        +8.9 ps          +8.9 ps
setup / hold of the ECO stage's timer     +50.7 / +9.5 ps  +50.7 / +9.5 ps
electrical (slew, capacitance, fanout)    pass             pass
placed cells                              125,492          125,497
cell area                                 16,632.3 um2     16,632.9 um2
========================================  ===============  ===============

The new paths are far from critical, so the worst paths of release 1.0 stay the worst.
Sign-off passed every check of the ECO configuration (29 passed; antenna, rebuilt and
levels not applicable, faults planted only at a release, record written), and the own
checks passed on the ECO database. The run with the release bars on the same build passed
31 checks, with the eight planted faults of the own checks caught on copies of the ECO
database and the record within its bounds. The release 1.1 views read back with 2,610 arcs to
outputs at each corner and none from ``rst_n`` or ``presetn``.

Checks of the ECO and what they leave open
------------------------------------------

- Equivalence of the ECO database with the patched synthesis, and of its netlist with
  the patched RTL, is sign-off's; the signature matches of the stage rest on it.
- The comparison finds a changed end point by its signature unless the end point lies in
  the fan-out of a new register. A change whose effect shows only in rare input states can
  be missed that way: with the two netlists swapped, the changed read path was not found,
  and the script failed only because a register was missing (``eco_cones: FAIL 1
  registers of the routed netlist are missing from the new one``). A missed change would
  fail sign-off's equivalence rather than pass.
- The stage's own guards (no start cell moved, chain length) were not tried on a bad
  input; sign-off's frozen check covers the placement.
