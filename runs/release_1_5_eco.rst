Release 1.5 ECO: the drain hold on spare cells
==============================================

Release 1.5 adds the drain hold (interface specification, section Drain hold on
acknowledgment error) as a metal-only ECO on the release 1.4 database, the final layout
of run ``release-7``. The ECO stage (``make eco-layout``, ``make eco-final``) ran four
times in the development build, a copy of the ``release-7`` build whose final DEF and
netlist carry the sums in ``eco/release_1_4.sha256``. The first three differ only in where the
hold joins the drain's issue decision, and the fourth adds a driver to DRAIN_HELD. Timing below is the ECO stage's own, on
parasitics from OpenROAD's extractor as sign-off runs it; on the release 1.4 layout it
reads setup +8.5 ps and hold +10.1 ps, where sign-off read +8.3 ps and +10.1 ps.

Model and review
----------------

``make model`` ran before the RTL was written. With the enable on, ``epoch_hold`` passed
(876,310 states, 25 s): the buffer still drains once a release comes, no line is issued
while the hold is in force, and every line issued before it is handed over. The two
runs with a hold fix taken out each ended in a counterexample, and the ``epoch`` run
with the enable off has release 1.4's 3,915,838 states. The model has no edges, so the
E+2 and C+2 edges and the same-edge cases rest on the bench.

One review of the change, from the requirements, the interface specification and the
plan alone, gave rows H1 to H15 of the design review. Six changed the specification
(H3 to H6, H9, H13) and two stay open as the change defines the bits (H2, H10).

Mapping
-------

The patched RTL synthesizes to 79,481 cells against release 1.4's 79,335. The map,
``eco/hold_on_error.map``, writes the change in the spare kinds on nets of the released
netlist, which were found by simulation signatures against the patched synthesis:

- HOLD_ON_ERROR, its next state (a CONTROL write enable from ``_038116_`` and the CONTROL
  decode, write data bit 2, the core reset on ``net18124``) and the request with ACK_ERROR
  (``_022057_``), in clusters 30 and 60;
- the hold register beside the drain with its reset (``net17840``), the issue gate and
  DRAIN_HELD from the skid count and the port register, in clusters 26 and 8, with its
  repeater in cluster 53;
- the two read-data terms, added to the D inputs of ``u_apb.response_data[2]`` and
  ``[16]``, in cluster 6.

``flow/eco_spares.py`` simulated the mapped netlist against the patched synthesis on
8,192 vectors: 23,934 end points compared, none differs. Every existing net that the map
joins had its wires below M6, which the script checks; the first map used the STATUS
decode ``_029765_``, the port-full net ``_032331_`` and the scan enable ``net457``, which
have wires on M6 or M7, and was rewritten with their complements and another enable net.

Issue gate
----------

================  ===========================================  =======================
Run               Gate                                         Setup through it, SS
================  ===========================================  =======================
``e15-1``         NAND2 in place of the inverter after the     51.3 ps (147.7 before)
                  decision (``remap37316``)
``e15-2``         NOR2 in place of the inverter after the      66.6 ps (147.7 before)
                  OR3 (``remap37324``)
``e15-3``         NAND2 on the decision's pace input           198.6 ps (237.0 before
                  (``_122955_`` pin C)                         on ~pace[1])
================  ===========================================  =======================

In ``e15-1`` the AOI311xp33 that forms the decision drove the 20 um detour to cluster 26
and its old inverter's pin: 4.9 fF, a 190 ps edge and 95 ps of delay where it had 39 ps.
``e15-2`` moved the detour behind the OR3, which drives it better, but the NOR2's rising
edge into the AND3 still cost 81 ps. In ``e15-3`` the gate takes ~pace[1], which arrives
from its register about 100 ps before the decision's critical input on pin B, so the
decision keeps its wire and its paths to the four banks keep release 1.4's slack.

Record run and the driver of DRAIN_HELD
---------------------------------------

Run ``record-2`` (``signoff run signoff/sheathbill_pb-eco.toml --record --only
design,bench,size,placement,routing,parasitics,slack,power,sdc,constrained,exceptions,clocks,electrical``
on ``e15-3``, 41 min) passed 12 checks and failed the electrical check at SS in both
modes:

.. code-block:: text

   slew/func/SS   1 pins over; worst spare_53_inv_1/A 0.4004 ns (at most 0.32)

The NAND2x1 that forms DRAIN_HELD in cluster 8 drove the 126 um to the repeater in
cluster 53. The ECO stage had timed that net with +163 ps and read no slew, so its final
stage now reads the Liberty slew and capacitance limits at every corner on the same
parasitics and stops on any pin over. On ``e15-3`` it stopped with that one pin
(``eco: 1 pins over their slew limit``). In ``e15-4`` the spare buffer of cluster 26 drives
the wire, and no pin is over. ``record-2`` renewed the ECO configuration's figures in
``runs/signoff.csv``; the buffer moves none of them by more than a tenth of a percent.

The same run put setup at SS at +7.8 ps, against +8.3 ps for release 1.4, on the same
path (``wr_data[141]`` into ``u_ingress.g_entry[1].data[141]``) with the same cells,
loads and delays. Sign-off's port delays count from the register nearest the mean clock
arrival, which moved from ``u_ingress.g_entry[1].data[343]`` (507.2 ps) to
``g_bank[3].u_bank.ret_data[27]`` (507.7 ps) once the two used spare flops count among
the timed registers. The ECO stage times the path at +8.48 ps on sign-off's parasitics
(its SPEF equals sign-off's but for the date line); its reference register is chosen
over both corners.

Layout of ``e15-4``
-------------------

- 27 spares: 9 inverters, 6 NAND2, 5 NOR2, 3 AOI22, 2 buffers and 2 flops, from clusters
  6, 8, 26, 30, 53 and 60, each within 27 um of its anchor.
- Scan: HOLD_ON_ERROR joins chain 62 between ``u_ingress.idle_count[12]`` and ``[14]``
  (scan enable ``net568``), the hold register chain 34 between
  ``u_epoch.alloc_count[37]`` and ``u_epoch.sent_count[37]`` (``net34989``). The first
  choice, by distance alone, put HOLD_ON_ERROR after a flop on another clock leaf, whose
  link then missed hold by 6.0 ps at FF; a neighbour on another leaf now counts 20 um
  farther.
- 56 nets changed: 27 new, 20 that gained or lost a pin, and the 9 tie nets of the used
  clusters. The router laid them in 15 s with no violation: M2 25 um, M3 28 um, M4 709 um,
  M5 430 um. The request crosses the die in 84 um and 113 um on either side of its
  repeater, DRAIN_HELD in 126 um and 99 um after its driver.

================================  ================  ================
Figure (ECO stage, SS and FF)     release 1.4       ``e15-4``
================================  ================  ================
setup, SS                         +8.5 ps           +8.5 ps
hold, SS                          +22.8 ps          +22.7 ps
hold, FF                          +10.1 ps          +10.1 ps
worst port input, setup at SS     +8.48 ps          +8.48 ps
================================  ================  ================

Every changed net keeps more than 50 ps of setup at SS and more than 18 ps of hold at
FF (``eco_touched.txt`` against ``eco_touched_before.txt``). The largest loss is on a net
that gained a load: the acc_valid register's QN (``_022053_``) 93.2 -> 54.6 ps, which
now also drives two NOR2s in cluster 6. The request reaches the hold register with
564.5 ps and DRAIN_HELD the read data with 256.3 ps. The worst paths of the layout are
those of release 1.4.

Masks
-----

``make gds-layers`` compared the ``e15-4`` GDS with release 1.4's: no base layer differs,
V5 to M9 are unchanged, and M1, V1, M2, V2, M3, V3, M4, V4 and M5 differ (270, 270,
1,355, 516, 1,525, 357, 1,344, 459 and 713 shapes). The M1 and V1 shapes are via
landings on the spares' and the reconnected cells' pins.

The spare reach check in its ECO form passed on ``e15-4``: 27 spares used, every input of
them on a driven net; the unused spares reach every register within 46.4 um, and 168
registers are now beyond 40 um of an unused spare of some kind (151 of them for the
inverter, around clusters 30 and 6), listed in the check's ``spare_beyond.txt``.

Not run here
------------

The ECO stage's timing is its own; sign-off's is in the record of the release 1.5
sign-off. OpenROAD's router was tried on the first scratch route and stopped with four
violations left after ten minutes (tools notes).
