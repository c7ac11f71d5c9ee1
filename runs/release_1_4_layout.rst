Release 1.4 layout: spare cells and the bank fences
===================================================

Release 1.4 lays out the release 1.3 netlist again, byte for byte the same synthesis
result, with spare cells for later metal-only fixes and with the bank registers placed
back in their own slices. Every run went from synthesis to the final stage at 8 layout
threads. Figures come from the flow's own reports at SS unless marked as sign-off's, and
the bank figures from ``make bank-report`` on each final layout (OpenROAD's timer, within
1 ps of the flow's). Power and IR drop rest on the SRAMs' typical-only views and are
estimates.

Where the bank logic stood
--------------------------

The placement picture of release 1.3 colours the banks correctly: counted pixel by pixel,
each bank's share of colour in each slice equals its share of cell area there. The bank
logic did stand outside its slices. On the release 1.3 final layout (run ``release-6``,
the same as ``r13-2``):

====  =========  ============================  ===============  ==============  ========
Bank  Registers  Bounding box (um)             Centre (um)      Macros (um)     In slice
====  =========  ============================  ===============  ==============  ========
0     3,010      28.5, 2.3 to 263.1, 179.4     125.4, 100.0     41.4, 75.0      12.4%
1     3,010      63.2, 2.3 to 263.2, 180.0     136.7, 75.0      158.7, 75.0     31.9%
2     3,010      180.3, 2.6 to 309.7, 177.5    240.9, 78.7      276.0, 75.0     36.7%
3     3,010      183.5, 2.3 to 417.9, 177.8    308.4, 72.0      393.3, 75.0     1.3%
====  =========  ============================  ===============  ==============  ========

The cause is in the nets. Tracing each register's fan-in and fan-out through logic to the
next register, macro or port, only 1,287 of a bank's 3,010 registers reach one of its
macros, and 1,171 of those also reach a shared unit, whose far ends lie at a mean x of
about 215 um, the middle of the die:

- One ingress bus register drives the merge register of the same bit in all four banks.
  The placer shortened that five-pin net by bunching the four copies (bank 3's
  ``merge_data`` at x 281, next to bank 2's at 279 and 119 um west of bank 3's macros),
  and paid with a two-pin net from each copy to its macro.
- Each return register has five loads, the lookup response and four drain skid entries,
  against one macro pin, so it stood near them (bank 0's ``ret_data`` at x 170).
- ``req_tag`` has about 120 sources in the ingress, the lookup and all four banks.
- The bank state matrix (1,536 registers) has no net to a macro at all, only to its own
  logic and the drain picker, and bank 1's matrix stood west of bank 0's.

Runs
----

- A first run inserted the spares with their flops' clock pins tied low. Scan stitching
  stopped on its endpoint check: 118 unclocked register pins, all spare flop clocks. A
  tied clock would also fail sign-off's constrained check, so from the next run the spare
  flops are clocked by ``clk`` at insertion and moved to a free leaf by the tree stage.
- ``r14-1``. Spares, and a fence over the south part of each bank slice, up to the top
  of the data row, for every macro register and the logic that feeds only them. The
  fenced registers crowded at the fence's north edge, which the shared logic presses
  against: global routing began with 482,875 tracks of overflow (115,387 on ``r13-2``),
  detailed routing took 188 s (25 s), and the wire grew by 30%.
- ``r14-2``. The fences become 12 um strips along each macro's pin edge, for the read and
  the write registers of that macro. The macro nets fell to half, and setup improved, but
  the return registers beside their macros made every five-load return net cross the die,
  and repair added 15,602 buffers: 15,251.7 um2 of cells, over the 15,000 um2 goal.
- ``r14-3``. The strips hold only the registers that write a macro (``merge_data`` by
  data macro, ``merge_be``, ``req_tag``, ``cmp_tag`` and ``mrg_tag``), and the return
  registers stay free. The own clock report failed: the 622 drain port registers arrived
  36.0 ps before the mean at SS, over the plan's 30 ps. Their gate had no feed between
  -16.4 ps (a slice net high in the tree) and +20.9 ps (its own leaf) at the tree stage,
  and routing took the high net 20 ps earlier still.
- ``r14-4``. Each port register gate may also take one of its nearest tree nets with one
  buffer stage beside it. The drain gate took its slice net with a stage at +12.4 ps,
  and after routing the port registers lie from -16.7 to +9.5 ps of the mean at SS. The
  flow's setup fell to +9.8 ps, on a port input (``wr_addr[17]`` into an ingress entry),
  and its hold to +7.5 ps at FF, both close to or below what gave release 1.3's sign-off
  margins.
- ``r14-5``. The closing ECO stage repairs setup below 15 ps and hold below 8 ps on
  extracted wires, 5 and 3 ps before: release 1.3's sign-off margins of +8.8 and +6.4 ps
  plus the 4 and 1.4 ps by which sign-off read below the flow on it. It inserted 483 hold
  buffers and sized 12 cells. This is the release layout.

=================  =========  =========  =========  =========  =========  =========  ============
Figure             ``r13-2``  ``r14-1``  ``r14-2``  ``r14-3``  ``r14-4``  ``r14-5``  limit
=================  =========  =========  =========  =========  =========  =========  ============
setup at SS        +12.8 ps   +17.6 ps   +32.8 ps   +25.8 ps   +9.8 ps    +14.6 ps   0
hold at FF         +7.8 ps    +8.9 ps    +7.5 ps    +8.0 ps    +7.5 ps    +10.4 ps   0
cell area (um2)    14,372.7   14,821.6   15,251.7   14,722.6   14,798.8   14,817.5   15,000
signal wire (mm)   1,691      2,205      1,852      1,758      1,752      1,752
overflow, global   89         2,369      337        124        124        124        0 edges
route (tracks)                                                                       short
router DRC         0          0          0          0          0          0
spare clusters     -          58         61         67         67         67
worst reach (um)   -          38.4       31.7       31.1       31.1       31.2       40
port registers     -12.1 to   -          -          -36.0 to   -16.7 to   -16.7 to   30 ps
from the mean, SS  +16.7 ps                         +8.6 ps    +9.5 ps    +9.5 ps
=================  =========  =========  =========  =========  =========  =========  ============

By bank
-------

Release 1.3 (``release-6``) against release 1.4 (``r14-5``). Macro nets are the signal
nets with a pin on one of the bank's six macros, by routed length. Slack is the worst
setup slack at SS of the bank's paths of each class, one path an endpoint.

====  ==================  ==================  ==================  ==================
Bank  Registers in slice  Macro nets (mm)     Tag compare (ps)    Return hop (ps)
====  ==================  ==================  ==================  ==================
0     12.4% / 35.8%       123.0 / 91.6        +166.0 / +113.4     +193.0 / +131.6
1     31.9% / 53.0%       83.7 / 81.8         +114.2 / +98.3      +153.1 / +147.1
2     36.7% / 41.5%       55.3 / 75.4         +191.1 / +130.6     +217.2 / +132.1
3     1.3% / 29.4%        140.5 / 92.8        +142.5 / +83.3      +157.5 / +169.5
====  ==================  ==================  ==================  ==================

Registers of each bank on ``r14-5`` by the slice, or the gap between two slices, that
holds them (release 1.3 in parentheses):

====  ============  ============  ============  ============  ============  ============  ==========
Bank  slice 0       gap 0|1       slice 1       gap 1|2       slice 2       gap 2|3       slice 3
====  ============  ============  ============  ============  ============  ============  ==========
0     1,078 (372)   1,699 (1,236) 188 (1,213)   10 (109)      35 (80)       0             0
1     0 (827)       788 (828)     1,594 (960)   598 (203)     30 (192)      0             0
2     0             0             15 (332)      1,746 (1,572) 1,249 (1,106) 0             0
3     0             0             16 (42)       32 (120)      232 (1,642)   1,844 (1,167) 886 (39)
====  ============  ============  ============  ============  ============  ============  ==========

The macro nets fell from 402.5 to 341.6 mm in all, most in banks 0 and 3, and no bank
keeps more than 8% of its registers in another bank's slice (bank 3 in slice 2: 232,
where release 1.3 had 1,642, and bank 1 in slice 0: none, where it had 827). The
registers that still lie outside their slice are the bank state and the return
registers, in the gap next to their own slice. The tag compare lost 16 to 61 ps in
every bank: its compare logic is free and now meets the write registers in the data
channels, where its result must reach the data macros' address pins. The return hop
lost 61 and 85 ps in banks 0 and 2, whose return registers now stand further from the
drain skid, and gained 12 ps in bank 3. Every path of both classes keeps more than 80 ps.

Spares
------

The spare stage placed 67 clusters of 23 cells, 1,541 cells of 194.4 um2, in three
rounds: 62 clusters over the placed registers, then 5 where legalization had moved a
kind out of the 32 um aim for 8 registers, and a last round that found none. On the final layout every register has a spare of each kind
within 31.2 um (``make own-spare-reach``: median 13.3 to 14.8 um by kind), every input
is on its planned tie net, the 134 spare flops are on free tree leaves and every output
is open. Each stage from scan stitching on compared every spare with the record of the
spare stage and found it unchanged. ``make spare-guards`` planted seven bad edits on the
saved stages (a spare moved, resized, removed, one input taken off its tie net, a flop's
clock opened, a flop put back on the clock root after the tree, a register unclocked),
and each guard failed as it must. The database also refused every such edit while the
cell or net was dont-touch.

By kind (``make cell-kinds``), the cells of ``r14-5`` against ``r13-2``:

===============================  =================  =================
Kind                             ``r13-2`` (um2)    ``r14-5`` (um2)
===============================  =================  =================
synthesized, resized             +269.1             +301.6
scan flop swaps                  +1,634.3           +1,635.2
clock tree                       +299.0             +302.2
hold buffers                     +361.6             +431.9
setup and electrical repair      +1,080.2           +1,164.8
port buffers                     +160.0             +153.3
spare cells                      -                  +194.4
placed cells                     14,372.7           14,817.5
===============================  =================  =================

Base layout
-----------

The outline, rows, pins, macro places and power grid are those of release 1.3, and so are
the abstract's pins and the pin-order file. ``checks/base_release_1_3.txt`` holds them as
taken from the release 1.3 final DEF, abstract and pin-order file (written by
``checks/base_layout.py --write``), and ``make own-base`` compares the final layout's
against it section by section: every section unchanged on ``r14-5``. ``make pin-order``
wrote ``doc/pin_order.txt`` again from the final DEF, byte for byte the committed file.
