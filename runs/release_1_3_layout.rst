Release 1.3 layout: the 909 ps clock and the scan order
=======================================================

Runs ``r13-1`` and ``r13-2`` laid out the release 1.2 RTL at the 909 ps core clock, each
from synthesis to the final stage at 8 layout threads. The record of the release 1.2
layout timed at 909 ps gives the starting point: 25 endpoints failing by up to 61.3 ps in
sign-off, all in cones of logic or behind hold delay cells that had been sized for
1,000 ps, and none in the SRAM cycles or the hops.

Figures come from the flow's own reports (the stage slack summaries and the path class
tables that each timed stage now writes, at SS), except where marked as sign-off's
(``signoff run ... --only slack,electrical,power,ir``) on the final layout of the run.
Power and IR drop rest on the SRAMs' typical-only views and are estimates.

Changes
-------

- ``r13-1``. The ``clk`` period of the functional constraints and the views' constraints
  is 909 ps. Nothing else changed, so synthesis, placement, the tree, every repair and
  the closing ECO work against the new period with their release 1.2 settings.
- ``r13-2``. The scan order stage takes the chains out and back through neighbouring
  clock subtrees (see Scan below). The tree stage and the link and clock reports were
  made into procedures, which left their outputs byte for byte the same on the release
  1.2 placement.

Synthesis at 909 ps gave 79,335 cells against 76,306 at 1,000 ps, with the same 22,178
registers and 124 um2 more cell area. The estimate that synthesis prints was the same
74 ps short, on the APB reset path that the constraints bound by ``set_max_delay``.

By class
--------

Worst setup slack of each class at SS, in ps. The placement column has ideal clocks and
placement estimates, the global route column is after the repairs of that stage, and the
routed columns have extracted wires. Failing endpoints are in parentheses.

===================  ==============  =============  ==============  ============  ============  ============
Class                ``release-4``   ``r13-1``      ``r13-1``       ``r13-1``     ``r13-2``     ``r13-2``
                     at 909 ps       placed         global route    final         global route  final
===================  ==============  =============  ==============  ============  ============  ============
tag compare          +70.3           +52.7          +99.0           +119.0        +95.3         +113.4
byte merge           > +150          > +150         > +150          > +150        > +150        > +150
write hop            > +150          > +150         > +150          > +150        > +150        > +150
return hop           +63.1           +148.3         +110.1          > +150        +86.7         > +150
lookup port compare  -61.8 (16)      +10.8          -0.4 (3)        +27.9         -5.5 (16)     +15.4
port inputs          -14.1 (6)       +84.9          +0.9            +7.8          +0.5          +12.8
port outputs         -9.8 (3)        +52.3          +29.2           +32.4         +57.7         +51.8
drain picker         -19.4 (1)       +75.9          +30.1           +97.0         +81.4         +106.4
ingress              -56.6 (7)       +57.8          +5.9            +49.7         +3.4          +30.4
lookup               +23.4           +89.8          +26.6           +79.4         +38.3         +74.0
epoch                -33.2 (1)       +59.9          +10.5           +41.9         +21.2         +61.3
bank state           +9.8            +58.0          +9.9            +37.4         +7.3          +20.5
===================  ==============  =============  ==============  ============  ============  ============

Every class that failed on the release 1.2 layout passes at placement with the new
period, so no placement bound, SLVT cone or RTL change was needed:

- The lookup port compare is 12 levels and 262 ps of cells on ``r13-1`` against 13 levels
  and 347 ps. Its port buffer is a BUFx6f and not a delay cell, and one HB1xp67 (43 ps)
  is left on the path against two (106 ps), since hold repair now works against the
  409 ps budget.
- The ingress arbitration is 20 levels and 692 ps of cells against 26 and 815 ps, and the
  epoch count 21 levels against 23, as synthesized for the new clock.
- The port inputs are the closest class at the end of both runs. Each ``wr_data`` and
  ``wr_be`` bit reaches the data registers of eight ingress entries through the port
  buffer and a chain of delay cells that hold repair sizes to the setup that is left.
  The launch at the mean arrival and the capture on a gated branch share no clock path,
  so the 5% derates each way and the 8 ps hold uncertainty call for about 60 ps at FF.

The lookup port compare is the weakest class before detailed routing in both runs, and
routing gives it back 30 to 40 ps. The closing ECO found setup above its 5 ps margin on
the routed databases of both runs, so it repaired only hold and slew (79 hold buffers and
31 resized drivers on ``r13-2``).

Results
-------

=============================================  ================  ================  ================
Figure                                         ``release-4``     ``r13-1``         ``r13-2``
                                               (1,000 ps)        (909 ps)          (909 ps)
=============================================  ================  ================  ================
setup at SS, final stage                       +30.5 ps          +7.8 ps           +12.8 ps
setup at SS, sign-off                          +29.7 ps          +10.2 ps          +8.8 ps
hold at FF, final stage / sign-off             +8.6 / +8.3 ps    +8.7 / +8.5 ps    +7.8 / +6.4 ps
standard cell area                             14,576.2 um2      14,359.8 um2      14,372.7 um2
placed cells (final netlist)                   100,331           98,980            99,095
SLVT share (own check)                         2.02%             not run           6.07%
power on the workload at TT, sign-off          172.3 mW          180.1 mW          see below
static IR drop, worse rail, sign-off           2.31%             2.43%             see below
=============================================  ================  ================  ================

The layout of ``r13-2`` is the one that release 1.3 rebuilds from its commit. Its power
and IR drop are those of the release run (sign-off results).

Scan
----

The release 1.2 order cut one walk down each clock tree into even pieces between the
chain ends, so every chain went from its start register under the scan pins to its piece
and back. Release 1.3 groups the flops by leaf and by the subtree three tree levels
above it, sorts the subtrees by angle around the centre of the chain ends, cuts the list
into even pieces and takes each piece out through every other subtree by distance and
back through the rest. On the tree of ``r13-2``, from the stage's own count of scan wire
pin to pin (QN or scan input to the SI or scan output it feeds), and from the release 1.2
stage run on the same ``cts`` database:

=====================================  ==============  ===============  ==============
Figure                                 stitched order  release 1.2      release 1.3
=====================================  ==============  ===============  ==============
scan wire, pin to pin                  90.8 mm         109.4 mm         98.6 mm
links on one leaf net (of 22,109)      7,480           21,036           21,036
longest link                           499 um          456 um           504 um
longest chain                          351             351              351
=====================================  ==============  ===============  ==============

On the release 1.2 tree the same change took the scan wire from 111.1 to 100.0 mm, the
longest end link from 512 to 433 um and the end links over 300 um from 34 to 15, and
left 305 hold buffers on scan inputs after global route against 251. Subtrees one and
two levels above the leaf gave shorter wire (97.3 and 99.2 mm) but more scan inputs
missing hold at FF before repair (123 and 82 against 78), and the leaf alone 94.9 mm
with 946 hold buffers. The longest link is not shortened: a piece that lies wholly in a
far subtree still has to reach it. The pin-to-pin count reads about 15% above the
routed figures of the release 1.2 record, so the columns compare only with each other.

What was not done
-----------------

- No placement region, SLVT assignment, SRAM clock lead change or RTL change was tried,
  since none of the failing classes needed one at placement.
- The scan wire after detailed routing was not measured net by net, since a QN net also
  carries the flop's functional loads.
- ``r13-1`` was not taken through the own checks; ``r13-2`` was (see the release record).
