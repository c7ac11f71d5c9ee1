Hold buffers on the release 1.1 layout
======================================

Hold buffers are the largest kind of added cell (34,457 on the release 1.0 layout, plan
section Placed cells), and most of them sit on scan links, although the scan flop looks as
if it needed none. We timed every scan link and every register pin behind a hold buffer on
the release 1.1 layout of run ``release-3``, at FF and SS, with its extracted parasitics
and the functional constraints, to find out why. On that layout 19,683 hold buffers sit on
scan links and 10,380 end on other register pins.

.. code-block:: text

   PLATFORM_DIR=$FLOW_HOME/platforms/asap7 HOLD_PROCESS=FF \
     HOLD_DEF=/var/cache/sheathbill/build_r11/eco/flow/final/sheathbill_pb.def \
     HOLD_SPEF=/var/cache/sheathbill/build_r11/eco/flow/final/sheathbill_pb_fast.spef \
     HOLD_SDC=constraints/func.sdc HOLD_MARGINS="10 5" \
     HOLD_REPORT=/var/cache/sheathbill/r12/hold_cause/links_FF.txt \
     openroad -no_splash -threads 2 -exit flow/hold_links.tcl

The SS run is the same with ``HOLD_PROCESS=SS``, ``sheathbill_pb_slow.spef`` and
``links_SS.txt``. Each took about 8 minutes. ``HOLD_MARGINS`` names the repair margins
of release 1.1 (10 ps at the tree stage and after global route, 5 ps at the ECO), by
which the links are grouped. The table lists every link with its leaf nets, common clock
stages, skew, unshared insertion, hold buffers and their delay, and its slack with and
without them. The session reads the
parasitics before and after the constraints, since the port delays count from the
register nearest the mean arrival, and it reproduces the layout's own worst hold slack
(9.5 ps at FF, 25.2 ps at SS). CRPR is on, as it is by default in OpenSTA
(``sta_crpr_enabled`` 1, mode ``same_pin``).

What the flop allows
--------------------

From the kit's LVT Liberty, over clock and data slews of 10 to 80 ps and QN loads of 0.7
to 5.8 fF:

=============  ============================  =====================  =======================
Corner, cell   SI hold (rising / falling)    CLK to QN              least margin
=============  ============================  =====================  =======================
FF, SDFHx1     -8.0 to -1.1 / -3.0 to 11.1   27.9 to 51.8 ps        16.8 ps
FF, SDFHx2     -8.6 to -0.7 / -1.1 to 11.8   33.2 to 57.5 ps        21.5 ps
FF, SDFHx3     -7.0 to -0.8 / -1.0 to 11.2   38.2 to 58.4 ps        27.1 ps
SS, SDFHx1     -14.8 to -1.9 / -1.6 to 20.2  53.5 to 100.3 ps       33.3 ps
=============  ============================  =====================  =======================

Only a rising SI has a negative hold. The timer takes the worse edge, a falling SI, where
it finds 7 to 8 ps of hold at FF. Without hold buffers, a link
at FF then keeps about 20 ps once the 8 ps of uncertainty is taken off, and this is
what the timer finds on links between flops of one leaf net.

Cause
-----

The chains are stitched along serpentine bands by place, which takes no account of the
clock tree. Three in five neighbours in a chain hang on different leaf nets. Where a link
is buffered, its clock paths part about four stages above the leaves (6.8 common stages
of 11.2), on average about 120 ps above the registers at FF. CRPR gives back only the common part, so the
5% derate counts on both unshared halves. A fit over the 18,989 links between flops at FF
gives a slack without hold buffers of::

   19.8 ps - skew - 0.068 x unshared insertion (launch and capture added)

so a link at zero skew meets 0 ps when its clock paths share all but about 290 ps, and
meets the flow's 10 ps when they share all but about 145 ps. The buffered links have a
median of 218 ps unshared (10% to 90%: 171 to 338 ps) and a skew of -6.1 to +11.7 ps.

.. list-table:: Scan links at FF
   :header-rows: 1

   * - Links
     - Count
     - Hold buffers
     - Skew (ps)
     - Unshared (ps)
     - Slack (ps)
     - Slack without (ps)
   * - same leaf, no hold buffer
     - 7,598
     - 0
     - 0.0
     - 4.6
     - 21.3 (least 9.5)
     -
   * - same leaf, buffered
     - 4
     - 4
     - 1.0
     - 4.3
     - 18.8
     - 7.5
   * - different leaves, no hold buffer
     - 2,044
     - 0
     - -6.3
     - 147.1
     - 24.9 (least 9.7)
     -
   * - different leaves, buffered
     - 9,343
     - 19,244
     - 1.4
     - 236.7
     - 24.3
     - -1.1 (least -59.1)
   * - from ``scan_in``
     - 64
     - 435
     -
     -
     - 33.6
     - -43.4

The hypothesis holds for about three quarters of the scan link buffers, with a
correction: the flop's own margin is about 28 ps at FF, not a negative hold, and the
derate on the unshared insertion (11 to 17 ps, 5% of 218 to 338 ps) together with the
8 ps of uncertainty and the real skew uses it up. Skew counts one for one: the buffered
links with a skew of 10 ps or more (1,093 at FF) nearly all miss without their buffers.
The flow's margin accounts for the rest, 5,295 of the 19,683 buffers (27%).
Without their buffers, and taking the worse of FF and SS for each link:

.. list-table:: Buffered scan links by the slack they would have without their hold buffers
   :header-rows: 1

   * - Slack without hold buffers
     - Links
     - Hold buffers
     - Needed for
   * - 10 ps or more
     - 908
     - 945
     - nothing on this layout (bought on estimates)
   * - 5 to 10 ps
     - 1,242
     - 1,413
     - the 10 ps margin of the tree stage and global route
   * - 0 to 5 ps
     - 1,893
     - 2,937
     - either margin
   * - below 0
     - 5,304
     - 13,953
     - hold itself
   * - below 0, from ``scan_in``
     - 64
     - 435
     - hold itself

FF sets the worse figure for 8,828 of the 9,347 buffered links between flops. The
buffers on the 5,304 links that miss were counted as placed, and fewer may do. The
``scan_in`` links miss because their input delay counts from the clock of the register
nearest the mean arrival, which shares no clock path with the first flop, so the derate
falls on the whole insertion.

Register data pins
------------------

The 10,380 hold buffers whose chain ends on a register pin other than SI fall into two
groups (a buffer that serves several pins is counted once, at the pin that needs it
most):

.. list-table:: Register pins behind hold buffers, slack without them at FF (SS)
   :header-rows: 1

   * - Worst path starts at
     - Pins
     - 10 ps or more
     - 5 to 10 ps
     - 0 to 5 ps
     - below 0
   * - an input port
     - 4,704
     - 55 (88) pins, 63 buffers
     - 17 (3), 19
     - 21 (2), 27
     - 4,611 (4,611), 6,517
   * - a register
     - 2,204
     - 1,452 (2,122), 1,909
     - 425 (23), 847
     - 188 (15), 500
     - 139 (44), 498

About 6,500 of them are needed on input port paths, for the same reason as the
``scan_in`` links: the input delay of 0 ps counts from a reference register, so no
clock path is shared and the derate falls on the full insertion of the capturing
register. Between registers only 139 pins (498 buffers) miss without them at FF, and
1,452 pins keep 10 ps or more, so most of the 3,754 buffers there come from the margins
and the estimates at the repair stages. These paths have real skew: 1,390 of the 2,204
have the capturing clock 10 ps or more later at FF (1,361 over 20 ps at SS), and every
pin that misses without its buffers is among them.

Clock tree at SS
----------------

=====================================  ========  =========================================================
Figure                                 SS        Where
=====================================  ========  =========================================================
``clk`` insertion                      496.2 ps  413.4 to 535.5 ps over 22,107 registers, 9 to 16 stages
``pclk`` insertion                     127.4 ps  126.0 to 136.4 ps over 71 registers, 2 stages
worst slew at a buffer input           129.3 ps  ``clkbuf_leaf_9__025518_/A``, 134 of 930 pins over 75 ps
worst slew at a clock gate input       94.6 ps   ``u_ingress.g_entry[6].u_gate.u_icg/CLK``, 9 of 25 over 75 ps
worst slew at a register clock pin     50.2 ps   ``u_ingress.bus_data[20]$_DFF_P_/CLK``
worst slew at an SRAM clock pin        30.3 ps   ``g_bank[1].u_bank.u_data0.u_ram/clk``
``clk`` port net                       23.5 ps   one load (``clock_feed_0``), 39.6 um
``pclk`` port net                      52.7 ps   one load (``clkbuf_0_pclk``), 112.7 um
=====================================  ========  =========================================================

Of the 19 nets over 75 ps, 18 are driven by a BUFx12 over spans of 107 to 290 um, and
one by the merge gate of bank 0 (80.2 ps, one load over 38 um). The worst are the root nets of
gated subtrees (``clknet_0__025518_``, 19 loads over 220 um, and
``clknet_0_clock_slice_0_clk``, 13 loads over 289 um), the tree builder's first levels in
slice 1 (``clknet_4_1__f_clock_slice_1_clk``, 24 loads over 107 um, 120.1 ps) and the
four slice nets of the trunk (1 to 5 loads over 185 to 208 um, 78 to 108 ps), and
``clknet_0_pclk`` (96.8 ps, 10 loads over 243 um). The port nets each have a single load.
The BUFx4 that the constraints put on every input gives 23.5 ps on ``clk`` and 52.7 ps on
``pclk`` over its 113 um, both under the tree's own worst.

Worst hold paths
----------------

The three worst paths at FF are scan links with no hold buffer, QN straight to SI, between
leaves that part near the leaf level (slacks 9.5, 9.7 and 9.7 ps); at SS they are the
same kind (25.2, 26.0 and 26.2 ps). The worst of them:

.. code-block:: text

   Startpoint: u_apb.response_data[17]$_DFFE_PP_
   Endpoint: u_apb.response_data[0]$_DFFE_PP_
      Cap   Slew  Delay   Time   Description
                  258.9  258.9   clock network delay (propagated)
            19.9    0.0  258.9 ^ u_apb.response_data[17]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)
      1.8   15.4   26.9  285.8 v u_apb.response_data[17]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)
            15.4    0.2  286.0 v u_apb.response_data[0]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_SL)
                  295.3  295.3   clock network delay (propagated)
                    8.0  303.3   clock uncertainty
                  -34.7  268.6   clock reconvergence pessimism
                    7.9  276.4   library hold time
                           9.5   slack (MET)

What follows
------------

Stitching each chain leaf by leaf, and within a leaf by place, would remove the
unshared insertion from most links. The 10 ps hold margin on placement estimates costs
about 5,300 scan link buffers and most of the 3,754 between registers. Neither change
was made or tried in this run.

Not run or checked
------------------

- The slack without hold buffers is the slack on extracted wires plus the change that the
  removal makes on placement estimates of every net, before and after the edit. It was
  not routed or extracted. The clock nets are not edited, so their estimates cancel.
- Only the functional mode was timed. In shift mode ``scan_en`` is high and the same SI
  checks apply with the same tree, so the scan link figures should hold, but this was not
  run. TT was not run.
- The 599 hold buffers into the SRAMs and the 2,687 on logic and port buffers were not
  analysed.
- Links with fewer hold buffers than placed were not tried, so the buffers that the
  missing links need are an upper bound.
