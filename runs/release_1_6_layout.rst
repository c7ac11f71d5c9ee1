Release 1.6 layout: bank slices that tile the core
==================================================

Release 1.6 lays out the folded release 1.5 RTL on a new floorplan (the design plan,
section Bank slices): the four slices tile the core, every macro is turned over with its
pins toward one of two 21.91 um channels, neighbouring slices' macros meet back to back,
and each bank's cells are held to their slice during global placement. The synthesized
netlist equals release 1.5's patched synthesis byte for byte. Every stage that times
routed wires now reads OpenROAD's extraction, as sign-off does. Every run went from
synthesis or from the stage that changed to the final stage at 8 layout threads. Figures
are the flow's own at SS, on that extraction, unless marked as sign-off's.

Runs
----

- ``r16-1``. The first placement held 12,304 cells named under the banks and 37,454
  cells of their cones in the four slices. A first try with slices up to the north edge
  stopped at global placement, since the placer closes a region to every other cell and
  the shared units had no rows left, so the slices stop at 166.32 um. Detailed routing then
  stopped: the router found no access point on 6,592 macro pins. Turned over, every
  macro's M4 pins lie midway between the tracks, because the macro heights are whole
  numbers of tracks. Each macro now sits 0.024 um above its 2.16 um step, and the floorplan
  check fails on a macro pin between tracks.
- ``r16-2``. The first complete layout: setup +38.4 ps, hold +10.1 ps at FF, 14,884.9 um2.
  Three own checks failed. The base check found 45 west pins moved by one or two tracks,
  because the west pin span was measured from the data row's top, which the half-track
  shift had raised by 0.024 um; the span is now release 1.5's, fixed in the settings. The
  clock report found 78.9 ps at SS at the input of the pair buffer ``clock_slices_0_1``,
  at the end of a 110.7 um trunk branch from the root, which had no repeater; a branch over
  80 um now gets one at its middle. One register had moved 9 um from its place at the
  spare insertion and lay 40.0 to 41.0 um from four kinds of spare; the clusters are now
  aimed at 30 um, and the mix follows the release 1.5 fix (design plan, section Spare
  cells).
- ``r16-3``. Every own check passed but the clock report, which read 74.3 ps at SS at the
  clock pin of spare flop ``spare_49_flop_1``: the spare flops joined their leaves after
  the tree buffers had been sized for the slew, 85 um from the farthest leaf buffer. A
  whole sign-off run without the release bars (``r16-3-signoff``) passed every check that
  it ran, and its worst setup at SS, hold at FF and port input lay within 0.2 ps of the
  flow's.
- ``r16-4``. The spare flops join before the sizing, which then took seven steps where it
  had taken one. The worst clock pin is 67.9 ps at SS. This is the release layout.

=================================  ===========  =========  =========  =========  =========
Figure                             ``r14-5``    ``r16-2``  ``r16-3``  ``r16-4``  limit
                                   (rel. 1.4)
=================================  ===========  =========  =========  =========  =========
setup at SS                        +14.6 ps     +38.4 ps   +27.7 ps   +24.6 ps   0
hold at FF                         +10.4 ps     +10.1 ps   +10.6 ps   +10.3 ps   0
cell area (um2)                    14,817.5     14,884.9   14,658.4   14,661.9   15,000
signal wire (mm)                   1,752        1,714      1,721      1,720
global route, edges short          0            0          0          0          0
router DRC                         0            0          0          0          0
spare clusters                     67           65         82         82
worst spare reach (um)             31.2         41.0       31.7       31.7       40
worst clock pin at SS              -            78.9 ps    74.3 ps    67.9 ps    75 ps
port registers from the mean, SS   -16.7 to     -13.7 to   -17.1 to   -14.6 to   30 ps
                                   +9.5 ps      +7.6 ps    +12.4 ps   +15.5 ps
=================================  ===========  =========  =========  =========  =========

The release 1.4 figures are on the router's extraction. The hold buffers of the closing
ECO stage fell from 580 on ``r16-2`` to 407 on ``r16-3``, and the cell area with them.

By bank
-------

Release 1.3 (``release-6``), release 1.4 (``r14-5``) and release 1.6 (``r16-4``).
Registers in slice count the registers named under the bank whose cell centre lies in
the bank's own slice. Macro nets are the signal nets with a pin on one of the bank's six
macros, by routed length. Slack is the worst setup slack at SS of the bank's paths of each
class, one path an endpoint (``make bank-report``).

====  ======================  ==================  ======================  ======================
Bank  Registers in slice      Macro nets (mm)     Tag compare (ps)        Return hop (ps)
      (1.4 / 1.6)             (1.4 / 1.6)         (1.3 / 1.6)             (1.3 / 1.6)
====  ======================  ==================  ======================  ======================
0     35.8% / 100.0%          91.6 / 73.1         +166.0 / +138.0         +193.0 / +215.7
1     53.0% / 100.0%          81.8 / 67.7         +114.2 / +159.5         +153.1 / +218.1
2     41.5% / 99.8%           75.4 / 67.8         +191.1 / +137.0         +217.2 / +180.5
3     29.4% / 99.7%           92.8 / 81.5         +142.5 / +163.8         +157.5 / +211.3
====  ======================  ==================  ======================  ======================

The release 1.4 shares are those of its own record, taken with the slices of that
floorplan. The floorplan check holds every bank to 90%, and on ``r16-4`` the 11 registers
outside their slice lie within 2.5 um of its edge. The macro nets fell from 341.6 to
290.1 mm in all.

Three figures fall short of release 1.3's:

- Tag compare, bank 0 (-28.0 ps) and bank 2 (-54.1 ps). The worst path of bank 0 runs from
  the tag macro's read data to ``data0``'s address (11 levels, 356 ps in cells, 49 ps in
  wires over 132 um), across the tag macro to the far data macro. It captures at
  ``data0``'s clock, which leads the tag macro's by 29.5 ps at SS, so the path loses that
  much clock. Bank 2's worst path ends at ``u_state.alloc_high[2]`` (13 levels, 470 ps in
  cells, 121 um), and its paths to ``data0`` lose 24.8 ps of clock in the same way. Release
  1.3's worst paths in these banks ended at ``data1`` and at the tag macro's own write
  enable. The SRAM feeds pick each macro's tree level for a lead near 60 ps, and the tag
  macros of banks 0 and 2, whose clock pins now lie at the south edge of the die, got
  38 ps. Banks 1 and 3 gain 45 and 21 ps.
- Return hop, bank 2 (-36.7 ps). The worst path runs from the return register
  ``ret_drain`` to the enable of a drain skid entry's clock gate (7 levels, 365 ps in cells,
  38 ps in wires over 144 um). Its start fans out to every skid entry of the drain, and
  release 1.3's worst path in this bank was a data bit instead. Every other bank gains 22
  to 65 ps.

Every path of both classes keeps more than 135 ps.

SRAM clock leads
----------------

The lead of each SRAM's clock pin on the mean arrival at its bank's registers at SS, from
the final stage's clock report. Release 1.4's figures are on the router's extraction.

====  ==========================  ==========================  ==============================
Bank  Spread of the six (1.4)     Spread of the six (1.6)     Tag against the farthest data
                                                              macro (1.4 / 1.6)
====  ==========================  ==========================  ==============================
0     45.0 ps (20.8 to 65.8)      35.6 ps (34.7 to 70.3)      16.0 / 32.1 ps
1     41.0 ps (20.7 to 61.7)      34.9 ps (30.9 to 65.8)      29.1 / 8.0 ps
2     22.2 ps (53.7 to 75.9)      48.0 ps (22.7 to 70.7)      15.2 / 32.3 ps
3     50.2 ps (42.7 to 92.9)      31.3 ps (42.4 to 73.7)      38.9 / 29.1 ps
====  ==========================  ==========================  ==============================

At freeze the tag macro and ``data3`` of bank 3 differed by 79 ps; on ``r16-4`` they differ
by 29.1 ps.

Clock and scan
--------------

The trunk has 13 buffers (11 in release 1.5), the two added at the middle of the branches
from the root. Release 1.5's worst clock pin, 70.1 ps at SS on sign-off's parasitics, was
the input of the same pair buffer at the end of an unrepeated branch. The tree is
shallower: the mean ``clk`` insertion is 441.3 ps at SS and 278.9 ps at FF, against
473.9 ps and 299.4 ps in release 1.5 on sign-off's parasitics (463.3 ps at SS in release
1.3 on the router's), and the derates take 56.6 ps from the worst setup path at SS (``make ocv-loss``: ``wr_data[458]`` into an
ingress entry, +24.7 ps derated, +81.3 ps without), against 60.4 ps on release 1.5's worst
path (``wr_data[141]``, +7.8 and +68.1 ps). The port registers lie from -14.6 to +15.5 ps of
the mean at SS.

The 64 chains hold at most 351 flops. The longest scan link is 492 um, against 504 um in
release 1.4. It is a chain-end link: every ``clk`` chain starts and ends on an ingress data
register at the west scan pins (so the scan ports' registers are port registers), and a
chain that takes a group of flops under one subtree of bank 3 reaches it from there. The
link is timed in shift mode at 10 ns and holds at FF like every other link, so it stays.

Headroom at 833 ps
------------------

``make retime RETIME_PERIOD=833`` on ``r16-4``, by path class at SS:

=====================  =========  ==========  ===========================================
Class                  Failing    Worst (ps)  Worst path
=====================  =========  ==========  ===========================================
port inputs            4,696      -51.1       ``wr_data[458]`` into an ingress entry
port outputs           132        -43.7       ``u_core_reset.stable`` to ``dr_addr[39]``
lookup port compare    16         -43.1       ``wr_addr[5]`` to ``u_lookup.waiting[12]``
ingress                15         -15.9       ``port_valid`` to ``candidate_addr[1]``
bank state             1          -1.2        bank 0 ``issue_low[7]`` to ``cand_line[2]``
drain picker           0          +5.2
epoch                  0          +13.4
lookup                 0          +15.1
other                  0          +40.5
tag compare            0          +61.5
return hop             0          +104.7
byte merge, write hop  0          over +150
=====================  =========  ==========  ===========================================

Release 1.3 had -63.5 ps at 833 ps, port-input hold chains first. The port classes still
lead, since their budgets are fixed in ps and the whole cut falls on the time inside.

What was not checked
--------------------

- The path slack by bank is the flow's timer on sign-off's parasitics, one corner, and not
  sign-off's own report.
- Spare reach is measured in a straight line between cell centres, across macros (review
  row P10).
- Three spare clusters were centred over or beside macros, and legalization spread their
  cells: clusters 56 and 81 over 39.4 and 37.6 um in x on both sides of the macro pair
  ``data3`` of bank 1 and ``data0`` of bank 2, and cluster 70 over 15.5 by 13.0 um. The
  median cluster spans 6.8 um. The reach counts each spare by itself, so every register
  still has each kind within 31.7 um, but a fix that takes several cells from one of these
  clusters would need longer wires. The cluster search does not keep centres off the
  macros.
