Freeze outline (freeze-1)
=========================

At RTL freeze the outline is derived from 50% utilization of the routed design of run
e4-run3: 16,553 um2 of standard cells, about 374 um2 of taps and 31,505 um2 of macros,
48,432 um2 in all. A 2:1 die with the flow's 2.16 um core margin then measures
447.12 x 223.56 um, with a core of 442.80 x 219.24 um (97,080 um2). Only the die line of
``flow/settings.tcl`` changed. The slices, pins and grid follow the die by query.

The flow's own figures, with the EPOCHS 4 netlist ``01cccafb6027``, before and after:

=========================  ===============  ===============
Figure                     e4-run3 (trial)  freeze-1
=========================  ===============  ===============
die                        420 x 210 um     447.12 x 223.56 um
utilization                56.7%            50.3%
setup at SS                +36.3 ps         +52.9 ps
hold at FF                 +9.0 ps          +9.6 ps
clk insertion at SS        about 452 ps     486.1 ps
port registers at SS       -22.7 to +18.1   -51.5 to +62.1 ps
router violations          0                0
=========================  ===============  ===============

The freeze run was made with the flow scripts that include the three fixes of the first
sign-off (constraints read after parasitics, scan ports among the balanced ports, input
buffers restored). Setup gained from the looser rows. The port-register spread, however,
grew past the plan's 30 ps: 1,215 port registers at SS lie more than 30 ps from the mean.
Its cause has not been found; the wider die stretches the trunk branches by about 27 um,
and the balancing of port registers was tuned on the trial die. The run was repeated from
a clean build folder with the same result to the picosecond. A first pass at this outline,
made with the scripts before the three fixes, gave +67.0 ps setup at SS and port registers
of -24.0 to +42.7 ps; those are the figures quoted in the commit that proposed the freeze,
and they no longer describe what the committed scripts build.

``signoff run signoff/sheathbill_pb.toml --only slack,clocks,electrical`` on this layout
passed slack (36 items: setup, hold and the other checks in both modes at every corner)
and electrical (13 items), which fixes the hold miss and the unbuffered inputs of
e4-run3; the only failures were the pending rows of those two checks, which were then
removed. Not run on this layout: a whole sign-off.
