Sheathbill-PB integration notes
===============================

Sheathbill-PB is the persist buffer of one DDR5 channel. It coalesces the host's
persistent writes by epoch in four SRAM banks and hands each epoch to the DDR5
controller's write port once every line of the epoch before it has been acknowledged.
The expander controller places two instances, one per channel, from one set of views.
What is seen at the ports and registers is given in the interface specification
(Sheathbill-PB interface). These notes add what the chip team needs to place, clock,
power, time and test the block.

Release 1.4 is a new base layout of release 1.3 with the same function, clock, outline,
pins, pin order, macro places and power grid. It adds spare cells for later metal-only
fixes (Spare cells), and the RTL differs from release 1.3 only in simulation assertions,
so the synthesized netlist is the same. The timing models, netlist, SPEF and GDS are new,
and the order within the scan chains differs from release 1.3. Release 1.3 stays
available with its own views, and release 1.2 is the 1.0 GHz part.

Release 1.5 is release 1.4 with the drain hold (interface specification, section Drain
hold on acknowledgment error), made in metal alone on the release 1.4 spare cells: no
cell was added, removed, moved or resized, and the outline, pins, pin order, macro places
and power grid are those of release 1.4. Its changes to these notes are in Release 1.5
below; the rest holds for both releases. The hand-off views of release 1.5 come from run
``release-8`` (commit ``fdd93ce``), and so do its figures there.

Release 1.6 is a new base layout with the drain hold in its RTL, so its function is that of
release 1.5. The outline, pins, pin order, period and every target are unchanged, and the
abstract and the boundary constraints are release 1.5's byte for byte, so the block drops
in where release 1.5 stood. Inside, every macro stands in a new place, turned over, and each
bank's logic sits in its own slice (design plan, sections Bank slices and Hand-off
floorplan). The GDS, netlist, SPEF, timing models and floorplan DEF are new. Its changes to
these notes are in Release 1.6 below, and its hand-off views and figures come from run
``release-9`` (commit ``d7e9351``), whose layout equals that of ``r16-4``.

Release 1.7 mends the idle close (interface specification, section Epochs) and is laid out
again on the release 1.6 floorplan: the outline, pins, pin order, macro places, power grid,
period and targets are release 1.6's, and the abstract and the boundary constraints equal
release 1.6's byte for byte. The GDS, netlist, SPEF and timing models are new, and the
floorplan DEF differs in net names. Its changes to these notes are in Release 1.7 below,
and its hand-off views and figures come from run ``release-10`` (commit ``09bbf1e``),
whose layout equals that of ``r17-3``.

The hand-off views of release 1.4, and every figure below, come from run ``release-7``,
whose layout is that of run ``r14-5``; its sign-off results are given in the sign-off
results (Sheathbill-PB sign-off results). Figures that rest on the typical-only SRAM
views are marked as estimates. The figures of release 1.3 (run ``release-5``, whose
layout ``release-6`` signed off) are kept beside them where they changed.

Placement
---------

The block is 447.12 by 223.56 um, with its long edge north toward the fabric spine. The
south and east sides face the DDR5 PHY keep-out and the die edge. They carry no pins,
and no shape of the block lies outside its outline. Inside, the tag and mask macros stand
2.16 um from the south edge and the east data macro of bank 3 2.16 um from the east
edge. The floorplan, the macro positions and the pin spans are in the design plan,
section Floorplan.

Both instances are placed in R0, with the origin on a multiple of 8.64 um in x and y. A
mirrored instance would reverse the spine's bit order or move the wide pins off the north
edge. With the origin off that grid the pins fall off the chip's tracks, as the run
record Hand-off views and their read-back shows for an origin at 10 um.

=====  ========================================================  =====  ==========
Edge   Ports                                                     Pins   Layers
=====  ========================================================  =====  ==========
north  ``wr_``, ``lk_req_``, ``lk_rsp_``, ``dr_``, ``ack_``      1,884  M5, M7
west   clocks, resets, ``apb_``, scan                              215  M4, M6
=====  ========================================================  =====  ==========

The north pins follow the spine's bit order, least significant bit first, west to east.
The pin-order file of the hand-off gives every signal pin with its edge, layer and
position, and ``make views`` checks the abstract against it. The abstract obstructs M1 to
M7 over the whole outline except a notch at each pin, and it obstructs the M8 straps.
Chip wires therefore go around the block below M9.

Clocks
------

=========  =======  =============================================================
Clock      Period   Use
=========  =======  =============================================================
``clk``    909 ps   core and every port but APB, from DDR5-4400 at 1:2
``pclk``   10 ns    APB front end, asynchronous to ``clk``
both       10 ns    scan shift
=========  =======  =============================================================

The block forwards no clock. Its port budgets count from the clock edge at the block's
registers, not at the clock pin. The integrator must therefore clock the ``clk`` pin
early by about the block's mean insertion delay, so that the port registers see the edge
together with the registers of the spine and of the DDR5 controller. A chip tree that
balances the pin to the insertion delay of the timing model does this. ``pclk`` needs the
same lead, by its insertion in the last row below.

Arrivals are in ps, taken midway between early and late edge by the project's own clock
report after extraction. The mean is taken over the 22,241 ``clk`` registers (the 134
spare flops among them) and the 71 ``pclk`` registers, without macros and clock gates,
and includes the BUFx4 that the constraints put in front of the clock pin. The timing
models leave that driver out.

==========================================  ==============  ==============  ==============
Figure (``release-7``)                        SS              TT              FF
==========================================  ==============  ==============  ==============
``clk`` mean insertion                      465.0           354.1           291.4
``clk`` registers, earliest to latest       397.6 to 494.4  306.3 to 377.4  254.9 to 314.8
port registers from that mean               -16.7 to +9.5   -13.1 to +8.0   -13.5 to +6.9
``pclk`` mean insertion                     129.5           94.7            75.1
``pclk`` port registers from that mean      -2.4 to +2.6    -2.5 to +2.0    -2.5 to +1.5
==========================================  ==============  ==============  ==============

In release 1.3 (``release-5``) the ``clk`` mean insertion was 463.3, 351.9 and 288.8 ps
at SS, TT and FF, with port registers from -12.1 to +16.7 ps of the mean at SS, and the
``pclk`` mean insertion 218.7, 166.0 and 136.2 ps. Every
clock-tree pin is within 75 ps at every corner (64.9 ps at worst, at SS).

The 6,332 ``clk`` port registers lie within the design plan's 30 ps of the mean in both
modes at every corner. Their clocks are set by construction, as the run record Port
register feeds describes.

If the ``clk`` pin is clocked together with the spine instead, hold into the block fails.
The read-back of the release 1.3 views (``release-5``), with the clock propagated over a bare wire to
the pin, gave a hold slack into ``wr_valid`` of -305.2 ps at SS, -233.4 ps at TT and
-194.7 ps at FF, against +187.4, +140.4 and +112.5 ps with a balanced clock (estimates).
Only ``wr_valid`` was timed this way, and the other inputs with a zero minimum delay can
be expected to behave alike.

Port budgets
------------

The boundary SDC of each mode holds these budgets. The minimum delay is 0 on every port.
Every input, clocks included, is taken as driven by a ``BUFx4_ASAP7_75t_L``. The host
write and lookup pins cross the spine, and the drain, acknowledgment, APB and scan pins
meet an abutting block, which sets the output loads.

==========================================  =====  ========  =========  ===========  ======
Ports                                       Clock  Input ps  Output ps  Inside, ps   Load
==========================================  =====  ========  =========  ===========  ======
``wr_``, ``lk_``                            clk    500       500        409          10 fF
``dr_ready``, ``ack_valid``, ``ack_epoch``  clk    350                  559
``dr_`` outputs                             clk              400        509          5 fF
``apb_``                                    pclk   4,000     4,000      6,000        5 fF
``scan_in``, ``scan_out`` [62:0]            clk    363.6     363.6      545.4        5 fF
``scan_in``, ``scan_out`` [63]              pclk   4,000     4,000      6,000        5 fF
==========================================  =====  ========  =========  ===========  ======

The table gives the functional mode at 909 ps. The external delays are those of release
1.2 in ps, so each ``clk`` port has 91 ps less inside the block than at 1.0 ns. The
functional-mode scan ports take 40% of the period on each side. In shift both clocks run
at 10 ns, the functional ports keep their delays, and every scan port takes 4,000 ps
each side. ``scan_en`` and ``test_mode`` are held constant in each mode and are not
timed, so the tester must settle them before the first shift edge. ``rst_n`` and
``presetn`` are bounded by a ``set_max_delay`` of 1,000 ps and have no hold check.

Resets
------

``rst_n`` and ``presetn`` are active low and can be driven asynchronously. Each is
synchronized by two flops of its own domain on assertion and on release, so the block
acts on a reset two edges after the pin falls and leaves it two edges after the pin
rises. Either reset can be asserted alone. In ``test_mode`` the synchronizers pass the
pins through.

=============  ==============================================  ============================
Reset          Minimum length                                  At 909 ps and 10 ns
=============  ==============================================  ============================
``rst_n``      4 ``clk`` periods, then 4 ``pclk`` periods      43.6 ns
``presetn``    4 ``pclk`` periods, then 4 ``clk`` periods      43.6 ns
=============  ==============================================  ============================

A core reset discards every buffered epoch and restarts the epoch numbers at 0. The
controller must treat it as a loss of the buffered epochs, and the acknowledgment source
must be reset together with the core, because an acknowledgment from before the reset
would name a reused epoch number. The effect of each reset on the ports is given in the
interface specification, section Resets.

APB
---

The APB3 port has a 12-bit byte address and 32-bit data on ``pclk``. The register map,
the reset values and the error responses are in the interface specification, section
Registers. ``apb_pwdata[31:16]`` is not read, because no writable register is wider than
16 bits.

An access acts in the core at one ``clk`` edge, the fourth after its request edge in
simulation, and in silicon one ``clk`` edge earlier or later when the request changes
close to a ``clk`` edge (interface specification, section APB accesses). Firmware needs
no edge: a rejection at the edge at which a clearing write acts stays in ACK_ERROR and
in ACK_ERRORS. The count of ``clk`` edges in a ``pclk`` period is not fixed at 909 ps,
so a model of the block in a system simulation must not assume one.

Release 1.1 added ACK_ERROR in bit 1 of CONTROL, and releases 1.2 to 1.4 keep it. The rest of
the register map is that of release 1.0, in which bit 1 reads 0 and ignores a write.
Release 1.5 adds HOLD_ON_ERROR in bit 2 of CONTROL and DRAIN_HELD in bit 16 of STATUS
(Release 1.5 below).

Scan
----

The block has 64 chains of muxed-D scan flops. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 62 hold the ``clk`` flops and chain 63 the ``pclk`` flops,
and no chain mixes clocks or ends on the first stage of a synchronizer. Clock gates open
with ``scan_en``, the 256 membership row gates of release 1.2 included.

=======  =====  ====================  =============================================
Chains   Clock  Flops each            Starts and ends on
=======  =====  ====================  =============================================
0 to 62  clk    350 or 351 (22,105)   ingress data registers (``u_ingress``)
63       pclk   68                    APB registers
=======  =====  ====================  =============================================

The limit is 450 flops a chain. The ``clk`` chains start and end on ingress data
registers, which lie under the west scan pins and are port registers of the write
interface. From release 1.2 the flops between them follow the clock tree, leaf by leaf,
and from release 1.3 each chain goes out and back through neighbouring parts of the
tree from its end registers, so the order within a chain differs from release 1.2. Of the 64 chains, 55 invert from
scan input to scan output, since the scan flops have QN only. The chain order is in the
delivered netlist.

In functional use ``scan_en`` and ``test_mode`` are low. To shift, both are high, both
clocks run at 100 MHz and the tester holds both resets released.

Spare cells
-----------

From release 1.4 the block carries 67 clusters of spare cells for a later fix in metal
alone. Every cluster holds the same 23 cells, and every register of the block has a
spare of each kind within 40 um (Manhattan, between cell centres). The clusters stand
over the four bank slices (8, 6, 9 and 7), in the gaps between them (12) and in the
north strip (25). Each cluster's place is listed in Sheathbill-PB spare clusters, in
``doc/``.

==========  ==================  ==========  ============================================
Kind        Cell                A cluster   Inputs
==========  ==================  ==========  ============================================
inverter    ``INVx2``           3           TIELO
NAND2       ``NAND2x1``         3           TIELO
NOR2        ``NOR2x1``          4           TIEHI
AND-OR      ``AOI22x1``         2           TIELO
OR-AND      ``OAI22x1``         5           TIEHI
XOR         ``XOR2x1``          1           TIELO
buffer      ``BUFx4``           1           TIELO
scan flop   ``SDFHx1``          2           D, SE and SI on TIELO, CLK on a clock leaf
tie cells   ``TIELOx1``,        1 each      drive the cluster's two tie nets
            ``TIEHIx1``
==========  ==================  ==========  ============================================

All cells are of the LVT flavour (``_ASAP7_75t_L``). The instances are named
``spare_<cluster>_<kind>_<n>`` and ``spare_<cluster>_tielow`` and ``_tiehigh``, and the
tie nets ``spare_<cluster>_low`` and ``_high``. Every output is open. Spares are fixed
and dont-touch in the delivered database, and they are ordinary cells of their rows, on
the rails of the grid.

A spare flop is clocked by the nearest leaf of the free ``clk`` tree, where no clock gate
lies above it, and is in no scan chain, so with its inputs tied it holds a constant and
draws only its clock pin's load. The chains and the chain order are those of the
netlist, without the spare flops.

A metal-only fix uses them as follows:

- Take spares from the cluster nearest to the registers that the fix changes, within
  40 um.
- Cut the spare's used inputs off the tie net, connect them to the driving nets, and
  connect its output to the loads. Unused inputs stay on their tie net, and an input that
  must be held at the other level takes the cluster's other tie net.
- A spare flop keeps its clock leaf. Its D input is cut from the tie net, and it joins the
  nearest scan chain in metal: SI from the chain's previous flop, its QN to the next
  flop's SI and SE from the chain's enable net. The chain gains one flop and one
  inversion.
- No cell is added, moved or removed and the fill stays, so only the metal and via
  layers change, which sign-off's frozen base layers then check.

Release 1.7
-----------

Firmware sees one change: an IDLE_CYCLES written below the idle time already counted closes
the open epoch within a few cycles, as it would after that many idle cycles, where release
1.6 waited until its 16-bit count wrapped. The register map is unchanged.

=========================================  ==============  ==============  ==============
Figure (``release-10``)                      SS              TT              FF
=========================================  ==============  ==============  ==============
``clk`` mean insertion                     457.8           349.0           287.4
``clk`` registers, earliest to latest      433.3 to 495.1  330.7 to 379.3  272.1 to 313.4
port registers from that mean              -20.4 to +19.5  -15.2 to +9.3   -12.3 to +6.6
``pclk`` mean insertion                    67.2            49.8            39.6
=========================================  ==============  ==============  ==============

The arrivals are on sign-off's parasitics, and the mean counts the 22,245 ``clk`` registers
with the 136 spare flops. The worst clock-tree pin reads 63.5 ps at SS. The two flops of
each synchronizer stand side by side, so the ``pclk`` tree stays next to the APB registers.

The release carries 68 spare clusters of 23 cells, 1,564 cells in all: 12, 12, 12 and 11
over the four bank slices and 21 in the north strip (Sheathbill-PB spare clusters, in
``doc/``), with the mix of release 1.6 below, and every register has a spare of each kind
within 29.3 um. A metal-only fix changes the layers that Release 1.6 below names.

Release 1.6
-----------

The abstract (``sheathbill_pb.lef``) and the boundary constraints of both modes are byte for
byte those of release 1.5, and the pin-order file is unchanged, which the own base check
holds on every layout. The macros stand in the places of the design plan's hand-off
floorplan: in each bank slice, ``data0`` at the slice's west edge, ``data1`` and ``data2``
back to back in its middle, ``data3`` at its east edge, all on the data row at 58.344 um,
and the mask and tag macros at 2.184 um, every one turned over (S or FS in the DEF). The
views that changed are the GDS, the netlist, the SPEF, the three timing models and the
floorplan DEF.

=========================================  ==============  ==============  ==============
Figure (``release-9``)                       SS              TT              FF
=========================================  ==============  ==============  ==============
``clk`` mean insertion                     441.3           337.6           278.9
``clk`` registers, earliest to latest      419.5 to 468.1  317.9 to 358.8  260.1 to 301.9
port registers from that mean              -14.6 to +15.5  -15.1 to +13.0  -15.6 to +11.3
=========================================  ==============  ==============  ==============

The arrivals are on sign-off's parasitics, and the mean counts the 22,273 ``clk`` registers
with the 164 spare flops. The worst clock-tree pin reads 67.9 ps at SS.

The release carries 82 spare clusters of 23 cells, 1,886 cells in all: 14, 16, 19 and 14
over the four bank slices and 24 in the north strip (Sheathbill-PB spare clusters, in
``doc/``). Each cluster holds five inverters, three NAND2, three NOR2, two AOI22, three
OAI22, one XOR2, two BUFx4 and two scan flops, with its two tie cells, and every register
has a spare of each kind within 31.7 um. A metal-only fix on this base would change M1 and
V1 (the landings on the cells' M1 pins), M2, V2 and M3, and V3, M4, V4 and M5 for links that
leave a cluster's reach or cross a slice, as release 1.5's did. M6 and up and every base
layer stay.

Release 1.5
-----------

Release 1.5 changes the register map in two bits, both 0 after reset, so firmware written
for release 1.4 sees release 1.4's block as long as it writes 0 to CONTROL bit 2:

============  ======  =============  ====================================================
Register      Bit     Name           Use
============  ======  =============  ====================================================
CONTROL       2       HOLD_ON_ERROR  read-write; while it and ACK_ERROR are 1 the drain
                                     takes no new line
STATUS        16      DRAIN_HELD     read-only; the hold is in force and every line taken
                                     from the banks has been handed over
============  ======  =============  ====================================================

Every CONTROL write sets HOLD_ON_ERROR to its bit 2, so a write that requests a flush or
clears ACK_ERROR must repeat the bit. During a hold, acknowledgments are still counted and
the host's writes and lookups go on until the sets fill; the controller sees no handshake
from the read of DRAIN_HELD at 1 until the release. The edges are in the interface
specification.

The change uses 27 spare cells of clusters 6, 8, 26, 30, 53 and 60 (the design plan,
section Release 1.5 ECO), which now count as used and serve no later fix. The unused
spares leave 168 registers beyond 40 um of a spare of some kind, the farthest 46.4 um
from an inverter. Chains 34 and 62 hold 352 flops each, one more than in release 1.4,
and invert once more from scan input to scan output.

The masks below V0 are those of release 1.4. Compared layer by layer, the release 1.5 GDS
differs from release 1.4's on M1, V1, M2, V2, M3, V3, M4, V4 and M5 only, and V5 to M9
are unchanged, so a release 1.5 part needs nine new metal and via masks:

=====  ==================  ==========  ==================
Layer  Shapes that differ  Layer       Shapes that differ
=====  ==================  ==========  ==================
M1     270                 V1          270
M2     1,355               V2          516
M3     1,525               V3          357
M4     1,344               V4          459
M5     713                 V5 to M9 0
=====  ==================  ==========  ==================

The M1 and V1 shapes are the via landings on the cells' M1 pins where a connection now
reaches a spare or leaves a tie net. The views are rebuilt from the release 1.5 database:
the timing models, netlist, SPEF and GDS change, and the abstract's pins and the
pin-order file are those of release 1.4.

Metal-only fixes on the release 1.7 base
----------------------------------------

Release 1.7 is a new base layout, and it carries spare cells from the same spare stage as
release 1.4. A later function fix can therefore be made in metal alone on the release 1.7
database, as release 1.5 was made on release 1.4's. No such fix is open. These notes say
how one would be made with the ECO stage of ``eco.mk``.

The fix keeps the release 1.7 RTL, testbench, constraints and layout scripts as they
are, so that the base stages rebuild the release 1.7 database exactly. It adds these
files, where NAME is the fix's name:

===================================  =====================================================
File                                 Contents
===================================  =====================================================
``eco/NAME.patch``                   the RTL and testbench change against the release 1.7
                                     sources, which make applies to a copy
``eco/NAME.map``                     the change written in spare cells, on the nets of the
                                     release 1.7 final netlist
``eco/release_1_7.sha256``           the sums of the release 1.7 final DEF and netlist
``signoff/sheathbill_pb-NAME.toml``  the ECO sign-off configuration
===================================  =====================================================

Spare map
~~~~~~~~~

The map has the format of release 1.5's ``eco/release_1_5/hold_on_error.map``. Each line is
one of three kinds, and ``#`` starts a comment. We group the cells by function under
comments in capitals, as that map does.

=====================================  =====================================================
Line                                   Meaning
=====================================  =====================================================
``register REG CELL``                  the register REG of the patched synthesis is the
                                       map's flop CELL
``cell CELL KIND ANCHOR PIN=NET ...``  one spare of KIND (``inv``, ``nand2``, ``nor2``,
                                       ``aoi22``, ``oai22``, ``xor2``, ``buf`` or ``flop``),
                                       the unused one nearest to ANCHOR, with a net on each
                                       pin named
``pin INST PIN NET``                   a pin of an existing cell moves to NET, or is left
                                       open with ``-``
=====================================  =====================================================

An anchor is a list of instances, whose mean place is taken, or a place ``x,y`` in um.
Net names are those of the release 1.7 netlist, and a name that a map cell drives (on
``Y`` or ``QN``) and that the netlist lacks is a new net, named with ``ECO_PREFIX``
(``eco_NAME`` by default). A net that already has wires on ``ECO_KEEP_LAYERS`` (M6 and M7)
is refused. The mapping script shows by simulation that the mapped netlist gives every
register's next state and every output of the patched synthesis. A used flop joins the
nearest scan chain link with room under the 450-flop limit, and the new chain report is
written beside the spare report.

Base sums
~~~~~~~~~

The sums are written once, from the final layout of the release 1.7 sign-off run, in
that run's build folder:

.. code-block:: text

   make eco-base-sums ECO_BASE=eco/release_1_7.sha256

Every ECO layout target rebuilds the base and compares its final DEF and netlist with
these sums first. It stops when either differs, because the change would then not fit
the released masks.

Make targets
~~~~~~~~~~~~

Every target below needs ``ECO_NAME=NAME``, and every one from ``eco-layout`` on also
needs ``ECO_BASE=eco/release_1_7.sha256``. Each fails with a message when one is
missing. They run in this order:

========================  ===============================================================
Target                    Result
========================  ===============================================================
``eco-src``               the patched copy of the sources in ``build/eco/src``, with a
                          design file that names the copy
``eco-synth``             the copy synthesized by the unchanged script, the reference of
                          the equivalence check
``eco-layout``            the spare choice (``eco_spares.txt``), the edits on a copy of
                          the release database, the changed nets routed on
                          ``ECO_LAYERS`` (M2 to M5) with every other wire held, and the
                          final database, netlist and parasitics in
                          ``build/eco/flow/final``
``eco-touched-before``    the changed nets timed on the release layout, beside the final
                          stage's own report of them (``eco_touched.txt``)
``eco-final``             the GDS, views and pictures of the ECO layout, with an enlarged
                          window when ``ECO_PICTURE_WINDOW`` is given
``eco-own``               the own checks on the ECO layout, with the spare reach in its
                          ECO form and the GDS layer comparison
``eco-signoff``           ``eco-synth`` and ``eco-final``, then the ECO sign-off
                          configuration and ``eco-own``
========================  ===============================================================

The final stage stops on any pin over its slew or capacitance limit, because a small
spare that drives a net across the die can exceed both. At the fix's commit,
``make signoff`` must run ``eco-signoff`` after the base sign-off, so that one run signs
off both.

ECO sign-off configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~

The configuration is a copy of ``signoff/sheathbill_pb.toml`` with the same limits, and
release 1.5's configuration is the example (``eco/release_1_5/sheathbill_pb-eco.toml``,
which runs at ``fdd93ce``). The copy differs in these entries:

- ``design`` names ``$eco_dir/src/design.json``, and ``[files]`` the ECO synthesis,
  final DEF and GDS in ``build/eco``.
- ``[frozen]`` starts from ``build/flow/final/sheathbill_pb.def``, keeps ``ports``,
  ``pins``, ``pin_order``, ``outline``, ``base_layers`` and ``clock_tree``, and holds the
  ``layers`` V5 to Pad, which must follow ``ECO_LAYERS`` if the fix routes higher. Its
  reason states that only spare connections and the changed nets' wires differ. The clock
  tree can be kept because every spare flop is already on a clock leaf.
- The goals ``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` have
  a maximum of 0, and ``nets_rerouted`` a maximum of the count of changed nets in
  ``build/eco/flow/results/eco_nets.txt``. No other net can be rerouted, because every
  other net is held while the router lays the changed ones.
- Each own check fault runs its command with ``FLOW_DIR=build/eco/flow``,
  ``SYNTH_DIR=build/eco/synth`` and ``OWN_DIR=build/eco/own_checks``. The RTL fault
  patches are written again against the patched copy. Release 1.5 also planted a used
  spare flop put back on its tie net (floorplan check) and a moved base cell (frozen),
  whose generators are kept in ``eco/release_1_5/`` and must be given the fix's own cell
  names.

GDS layer comparison
~~~~~~~~~~~~~~~~~~~~

``eco-own`` compares the ECO GDS with the rebuilt release 1.7 GDS layer by layer
(``make gds-layers``). Every base layer (below M1, with the local interconnect and V0)
and every layer of ``ECO_KEEP_LAYERS``, M8 and M9 must be unchanged. The table of shapes
that differ on each layer is written to ``build/eco/own_checks/gds_layers.txt``. It gives
the new masks that a part with the fix needs, as the release 1.5 table above does. The spare
reach in its ECO form and this comparison are also planted as faults in the base
sign-off, so both stay tested while no fix is open.

Power
-----

The block has one ``VDD`` and one ``VSS`` net. Its supply pins are the M9 straps, 21 of
each net, 1.6 um wide at a 21.6 um pitch, running north to south over y 2.151 to
221.409 um. The ``VSS`` straps start at x 7.36 um and each ``VDD`` strap lies 3.2 um east
of its ``VSS`` strap. The chip grid must connect to every strap.

The static drop in the block is held to 2.5% per rail at the typical corner (17.5 mV at
0.7 V), measured from the M9 pins with ideal supplies there. The drop of the chip grid
down to those pins adds to it, so the chip's IR budget must leave this 2.5% share to the
block.

================================  ===============  ===============
Figure                            ``release-7``    ``release-5``
                                  (release 1.4)    (release 1.3)
================================  ===============  ===============
static drop, ``VDD``              2.42% (16.9 mV)  2.43% (17.0 mV)
static drop, ``VSS``              2.26% (15.8 mV)  2.27% (15.9 mV)
power loaded on the grid, TT      181.6 mW         180.2 mW
of which the 24 SRAM macros       159.0 mW         159.2 mW
================================  ===============  ===============

The spares add 194 um2 of cells that do not switch, and the workload's power rises by
1.4 mW, most of it in the logic (+0.8 mW) and the clock tree (+0.5 mW). The grid is that of release
1.2, and the drop stays inside its 2.5% on both rails.

All four figures are estimates. The SRAMs have no characterized power, so each data
macro is taken at 4.0 mW and each other macro at 2.5 mW, and the analysis adds these to
the power of the macros' own timing views. The cell power comes from the activity of the
workload run.

Controller obligations
----------------------

The DDR5 controller must meet these rules:

- Each line taken on ``dr_`` is acknowledged once, with ``ack_valid`` high for one cycle
  and ``ack_epoch`` equal to the line's ``dr_epoch``, any number of cycles later.
- Into each pending read the controller merges every ``dr_`` line of that address that it
  accepted from the edge that accepts the lookup to the edge at which its response is
  seen, both included, with the response's masked bytes taking precedence, because such a
  line can be missing from the response.
- ``dr_ready`` comes from a register, or from logic that does not wait for this cycle's
  ``dr_valid``, because inside the block it drives the drain output enables in the same
  cycle.
- The acknowledgment source is reset together with the block's core.

Lookup latency, drain rate and the epoch gap are given in the interface specification,
sections Lookups and Drain.

Hand-off views
--------------

``make views`` writes these views from the routed block, checks the abstract against the
pin-order file, and reads the abstract and each model back into a small top.

==================  ======================================  ===============================
View                File                                    Contents
==================  ======================================  ===============================
GDS                 ``sheathbill_pb.gds``                   routed block, kit cells merged
LEF abstract        ``sheathbill_pb.lef``                   outline, pins, obstructions,
                                                            M9 supply pins
Liberty, SS/TT/FF   ``sheathbill_pb_ss.lib``, ``_tt``,      timing model of each corner,
                    ``_ff``                                 marked as an estimate
netlist             ``sheathbill_pb.v``                     final netlist with scan
SPEF                ``sheathbill_pb_slow.spef``, ``_fast``  parasitics of each extraction
                                                            corner
SDC                 ``sheathbill_pb_func.sdc``, ``_shift``  boundary constraints, in ps
floorplan           ``sheathbill_pb_floorplan.def``         floorplan stage with pins,
                                                            macros, taps and grid
==================  ======================================  ===============================

The integrator should note the following about the views of ``release-7``:

- Every timing model is an estimate, because the 24 SRAMs have only an uncharacterized
  typical view, which serves every corner with a 10% derate.
- The arcs carry no derate. The boundary SDC keeps the 5% derate for the top.
- Each model has 2,610 arcs that end at an output, and none of them starts at ``rst_n``
  or ``presetn``. The models are written with ``test_mode`` held at 0, which disables the
  reset bypass of both synchronizers, and the read-back fails on any arc from a reset to
  an output.
- Path exceptions given with ``-through`` or ``-to`` are not carried into the models,
  which can be too tight there.
- The models leave out the input drivers, and the boundary SDC states them.
- The kit has one set of extraction rules, so the two SPEF files are the same and the TT
  model uses them.
- The GDS holds the SRAMs as empty cells of their names (``fakeram_256x128``,
  ``fakeram_256x64``, ``fakeram7_64x256``). The real memories must be merged before
  chip-level DRC and LVS.
- Not checked on the views are the models against flat timing of a top with the block's
  netlist and SPEF, a read-back of the shift SDC and of the GDS, and sign-off.
