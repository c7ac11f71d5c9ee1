SRAM clock feed
===============

Runs ``try1-e8`` to ``try3-e8``, netlist ``6dc63f95b2e5`` (``EPOCHS`` 8), and
``e4-run3``, netlist ``01cccafb6027`` (``EPOCHS`` 4). Leads are the mean arrival at the
bank's registers less the arrival at the SRAM clock pin, at SS.

The SRAMs need 50 ps of hold at every pin, and the plan clocks them about 60 ps ahead of
their bank's registers so that few hold buffers are needed. Their clock pins leave the
net before the tree is built, since the builder would otherwise give them a tree of their
own, and join the register tree afterwards.

.. list-table::
   :header-rows: 1

   * - Hook-up
     - Lead at SS
     - Largest SRAM clock slew
     - Effect on the registers
   * - pin on the net one level above the nearest leaf
     - -39 to +74 ps
     - 205 ps
     - the 25 fF pins slowed the tree nets, latest register 621 ps against 531
   * - own buffer, fixed 2, 3 or 4 levels up
     - about 0, 20 to 40, -89 to +181 ps
     - not measured
     - 4 levels up put the latest register at 718 ps
   * - own buffer beside its feed, level chosen by measured lead (``try1-e8``)
     - 30 to 70 ps for most
     - 173 ps after extraction
     - none seen
   * - chain of buffers from the feed to the pin, level chosen by measured lead
       (``try3-e8``)
     - 8 to 93 ps, median about 45
     - 30 ps after extraction
     - none seen

Fix: each SRAM gets a branch of its own, a chain of buffers no more than 60 um apart from
one of the tree buffers between its nearest leaf and the trunk to a buffer beside its
clock pin. All five feed levels are tried for all SRAMs at once and each keeps the level
whose lead comes closest to 60 ps. A feed never crosses a clock gate, since an SRAM clock
must not be gated.

In ``e4-run3``, after extraction, the leads were 41 to 139 ps at SS (median 62) and 21
to 93 ps at FF, and the largest SRAM clock slew was 31 ps. Before hold repair the SRAM
inputs held 202 hold misses at FF and none at SS, against 6,016 between registers. The
tree's levels near the SRAMs lie 30 to 40 ps apart, and extraction moves the leads by
some more, so four SRAMs sit near 110 to 140 ps. Their setup still met, since the worst
setup path of the run ends at a port.
