Hand-off views and their read-back
==================================

The views were built by ``make views`` from the routed freeze layout (``eco.odb`` and
the final DEF, netlist and parasitics), with no earlier stage rebuilt. The views folder
holds the GDS, the abstract, a timing model for each of SS, TT and FF, the netlist with
scan, the SPEF of each extraction corner, the boundary SDC of ``func`` and ``shift``,
and the DEF of the floorplan stage. The whole target took 2 min 29 s on 4 threads, and a
second call did nothing.

Abstract
--------

We first looked at what the router's abstract writer gives on this block:

.. code-block:: text

   option                   rects   M5 covered   M7 covered   M9 obstruction
   (default)                53,099  65.4%        50.4%        over the supply pins
   -bloat_factor 2          1.3 M   less         less         over the supply pins
   -bloat_occupied_layers   13      100%         100%         whole die, pins included

The default leaves free tracks between the grown shapes, so a top could route through
the block, and the fully closed form covers every signal and supply pin. The views
script therefore keeps the written pins and M8 straps and writes its own obstructions:
M1 to M7 closed over the whole outline except a notch at each pin, and nothing on M9
but the supply pins.

The first notch was one pitch of its layer wider than the pin on every side. The router
of the small top then found no access point for the block's pins on M4 and M7:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_block/clk (sheathbill_pb).
   (with M4 left open) [ERROR DRT-0073] No access point for u_block/lk_rsp_valid (sheathbill_pb).

The layers have a wide-metal spacing of 72 nm, and the router takes the obstruction as
wide metal. With two pitches a side the top routed clean:

===========================  ==================  ==================
Notch clearance              one pitch           two pitches
===========================  ==================  ==================
M4 to M7 covered             99.975 to 99.998%   99.938 to 99.995%
pins under an obstruction    0                   0
router access points         none on M4 and M7   all
routing violations           (stopped)           0
===========================  ==================  ==================

The block must be placed with its origin on a multiple of 8.64 um. At 10 um the pins
fell off the top's tracks (DRT-0418 and DRT-0419).

Read-back
---------

``checks/view_readback.tcl`` runs in OpenROAD once for each corner. It reads the
technology LEF, the LVT cells and the abstract, places one block at (8.64, 8.64) um in a
480 by 270 um die with two registers above its pins, and times ``launch_reg`` into
``wr_valid`` and ``lk_rsp_valid`` into ``capture_reg`` at 1 ns. At SS it also routes the
three nets. Key lines at SS:

.. code-block:: text

   into the block, ideal clock
     46.0    0.7   64.8 ^ u_block/wr_valid (sheathbill_pb)
                1000.0 ^ u_block/clk (sheathbill_pb)
         -317.2  682.8   macro clock tree delay
          230.3  913.2   library setup time
                 848.4   slack (MET)
   out of the block, ideal clock
     21.6  130.0  130.0 ^ u_block/lk_rsp_valid (sheathbill_pb)
                 852.2   slack (MET)
   out of the block, propagated clock
     21.6  673.6  673.6 ^ u_block/lk_rsp_valid (sheathbill_pb)
                 308.6   slack (MET)
   readback: 0 routing violations after detailed route

With an ideal clock, OpenSTA moves the block's arcs by its clock tree delay, as a
balanced top tree would. With the clock propagated over the bare wire the arcs count
from the clock pin, and clock to ``lk_rsp_valid`` is 673.6 ps. In the block itself the
same path takes 728.9 ps into the 10 fF load of the block's constraints. The model's
table gives about 694 ps at 10 fF, and 694 ps with the 5% late derate is 729 ps, so the
model carries the arcs without the derate. The boundary SDC keeps the 5% derate for the
top.

=====  ========================  ========================  ==========================
Model  Clock tree delay, rise    Setup slack in, out       Hold slack in, out (ideal)
=====  ========================  ========================  ==========================
SS     317.2 to 543.6 ps         848.4, 852.2 ps           244.8, 325.3 ps
TT     239.6 to 419.6 ps         900.8, 905.8 ps           189.1, 243.0 ps
FF     195.7 to 349.4 ps         929.4, 928.6 ps           152.2, 190.7 ps
=====  ========================  ========================  ==========================

The clock tree delays are the earliest and latest register of ``clk``. The routed block
gives a mean insertion of 486 ps at SS (the design plan, section Clock tree).

Checks seen to fail
-------------------

The pin-order check was run on a copy of the abstract with the shapes of ``wr_addr[0]``
and ``wr_addr[1]`` swapped. It exits with status 1:

.. code-block:: text

   FAIL: wr_addr[0] is on M7 in the abstract, not M5
   FAIL: wr_addr[0] is at (4.880, 223.510) in the abstract, not (4.620, 223.510)
   FAIL: north edge order differs from the abstract at index 2: file ['wr_addr[0]', 'wr_addr[1]'], abstract ['wr_addr[1]', 'wr_addr[0]']
   pin order check: 5 faults

The read-back was run on the abstract written with ``-bloat_occupied_layers``. It exits
with status 1:

.. code-block:: text

   FAIL: obstruction on M9 covers the supply pins
   FAIL: pin ack_epoch[0] on M5 lies under an obstruction
   readback: abstract 447.12 by 223.56 um, 2099 signal pins, 2099 under an obstruction

Note that the router still routed the three nets into that abstract without a
violation, so the check of pins under an obstruction is what catches it.

Open
----

- Hold into the block fails with the clock propagated over the bare wire (-298.8 ps at
  SS, -197.2 ps at FF), because the model's hold margin at ``wr_valid`` carries the
  block's insertion. The top's tree must lead the block's clock pin by about that
  insertion, as the ideal-clock figures assume.
- The models of this run hold 1,254 combinational arcs from ``rst_n`` to ``dr_valid``
  and the ``dr_`` data outputs. They come from the reset bypass as synthesis had built it
  then, an AO222 whose consensus term no case value on ``test_mode`` cuts. The release
  models hold none, and the read-back now fails on any (record Reset arcs in the timing
  models).
- Path exceptions given with ``-through`` or ``-to`` are not carried into the models,
  so they may be too tight.
- Every model rests on the SRAMs' typical view and is an estimate.
- Not compared: the models against flat timing of a top with the block's own netlist
  and SPEF. The shift SDC and the GDS were not read back. Sign-off was not run on the
  views.
