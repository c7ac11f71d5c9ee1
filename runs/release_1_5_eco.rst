Release 1.5 ECO: the drain hold on spare cells
==============================================

Release 1.5 adds the drain hold (interface specification, section Drain hold on
acknowledgment error) as a metal-only ECO on the release 1.4 database, the final layout
of run ``release-7``. The ECO stage (``make eco-layout``, ``make eco-final``) ran three
times in the development build, a copy of the ``release-7`` build whose final DEF and
netlist carry the sums in ``eco/release_1_4.sha256``. The runs differ only in where the
hold joins the drain's issue decision. Timing below is the ECO stage's own, on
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

Layout of ``e15-3``
-------------------

- 26 spares: 9 inverters, 6 NAND2, 5 NOR2, 3 AOI22, 1 buffer and 2 flops, from clusters
  6, 8, 26, 30, 53 and 60, each within 27 um of its anchor.
- Scan: HOLD_ON_ERROR joins chain 62 between ``u_ingress.idle_count[12]`` and ``[14]``
  (scan enable ``net568``), the hold register chain 34 between
  ``u_epoch.alloc_count[37]`` and ``u_epoch.sent_count[37]`` (``net34989``). The first
  choice, by distance alone, put HOLD_ON_ERROR after a flop on another clock leaf, whose
  link then missed hold by 6.0 ps at FF; a neighbour on another leaf now counts 20 um
  farther.
- 55 nets changed: 26 new, 21 that gained or lost a pin, and 8 tie nets of the used
  clusters. The router laid them in 15 s with no violation: M2 24 um, M3 25 um, M4 714 um,
  M5 419 um. The request crosses the die in 84 um and 113 um on either side of its
  repeater, DRAIN_HELD in 126 um and 99 um.

================================  ================  ================
Figure (ECO stage, SS and FF)     release 1.4       ``e15-3``
================================  ================  ================
setup, SS                         +8.5 ps           +8.5 ps
hold, SS                          +22.8 ps          +22.7 ps
hold, FF                          +10.1 ps          +10.1 ps
worst port input, setup at SS     +8.48 ps          +8.48 ps
================================  ================  ================

Every changed net keeps more than 50 ps of setup at SS and more than 18 ps of hold at
FF (``eco_touched.txt`` against ``eco_touched_before.txt``). The largest losses are on
nets that gained a load: the acc_valid register's QN (``_022053_``) 93.2 -> 54.2 ps,
which now also drives two NOR2s in cluster 6, and the skid count bits and the
port-full register, whose worst paths are now the DRAIN_HELD path to the read data
(163.0 ps). The request reaches the hold register with 564.5 ps. The worst paths of the
layout are those of release 1.4.

Masks
-----

``make gds-layers`` compared the ``e15-3`` GDS with release 1.4's: no base layer differs,
V5 to M9 are unchanged, and M1, V1, M2, V2, M3, V3, M4, V4 and M5 differ (276, 276,
1,349, 509, 1,486, 341, 1,327, 463 and 720 shapes). The M1 and V1 shapes are via
landings on the spares' and the reconnected cells' pins.

The spare reach check in its ECO form passed on ``e15-3``: 26 spares used, every input of
them on a driven net; the unused spares reach every register within 46.4 um, and 168
registers are now beyond 40 um of an unused spare of some kind (151 of them for the
inverter, around cluster 30 and 6), listed in the check's ``spare_beyond.txt``.

Not run here
------------

The ECO stage's timing is its own; sign-off's is in the record of the release 1.5
sign-off. OpenROAD's router was tried on the first scratch route and stopped with four
violations left after ten minutes (tools notes).
