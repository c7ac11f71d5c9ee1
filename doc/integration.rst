Sheathbill-PB integration notes
===============================

Sheathbill-PB is a hard block that buffers the host's persistent writes for one DDR5
channel and hands them to the DDR5 controller's write port in epoch order. The expander
controller places two instances, one per channel, from one set of views. The ports and
registers are specified in the Sheathbill-PB interface document. These notes give what
the chip team needs to place, connect, time and test the block.

Placement
---------

The block hangs off the fabric spine with its north edge toward the spine. Its south and
east sides face the DDR5 PHY keep-out and the die edge, and carry no pins. The DDR5
controller abuts the north edge over the ``dr_`` and ``ack_`` pins, which sit at its east
end.

The outline is a 2:1 rectangle with the long edge north. Until RTL freeze the trial die
is 420 by 210 um, and the final outline is set at freeze and given in the LEF. Both
instances must be placed as drawn (R0). A mirrored instance would reverse the spine's bit
order or move the pins off the north edge.

The block routes signals on M1 to M7 and power on M8 and M9. Its abstract obstructs the
routing layers over the whole block apart from the pins, so chip wires go around it.

Pins
----

All wide interfaces sit on the north edge on M5 and M7, in the spine's bit order, least
significant bit first, west to east. Within each group the ports follow their
declaration order. The exact positions are in the pin-order file of the floorplan and in
the LEF.

=====  ===============  =====  =========================================================
Edge   Group            Pins   Ports, west to east
=====  ===============  =====  =========================================================
north  host write       625    ``wr_valid``, ``wr_ready``, ``wr_addr``, ``wr_data``,
                               ``wr_be``, ``wr_barrier``
north  lookup request   48     ``lk_req_valid``, ``lk_req_ready``, ``lk_req_addr``
north  lookup response  578    ``lk_rsp_valid``, ``lk_rsp_hit``, ``lk_rsp_data``,
                               ``lk_rsp_mask``
north  drain            628    ``dr_valid``, ``dr_ready``, ``dr_addr``, ``dr_data``,
                               ``dr_mask``, ``dr_epoch``
north  acknowledgment   5      ``ack_valid``, ``ack_epoch``
west   clocks, resets   4      ``clk``, ``rst_n``, ``pclk``, ``presetn``
west   APB              81     ``apb_paddr``, ``apb_psel``, ``apb_penable``,
                               ``apb_pwrite``, ``apb_pwdata``, ``apb_prdata``,
                               ``apb_pready``, ``apb_pslverr``
west   scan             130    ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
=====  ===============  =====  =========================================================

The north edge carries 1,884 pins, about one every 0.21 um over the trial die. The
supply pins are on M9 (see Power).

Clocks and resets
-----------------

=============  ========  ================================================================
Port           Rate      Notes
=============  ========  ================================================================
``clk``        1.0 GHz   core clock, from DDR5-4000 at 1:2, for every port but APB
``pclk``       100 MHz   APB clock, asynchronous to ``clk``
both, shift    100 MHz   scan shift, see Scan
=============  ========  ================================================================

The block forwards no clock. Its clock insertion delay is in the Liberty views, and the
chip's tree must allow for it when it balances the block against the spine and the DDR5
controller.

``rst_n`` and ``presetn`` are active low and may be driven asynchronously. Each is
synchronized by two flops of its own domain on assertion and on release, so the block
acts on a reset two edges after the pin falls and leaves it two edges after the pin
rises. Either reset may be asserted alone.

=============  ================================================  ========
Reset          Minimum length                                    At rate
=============  ================================================  ========
``rst_n``      4 ``clk`` periods plus 4 ``pclk`` periods         44 ns
``presetn``    4 ``pclk`` periods plus 4 ``clk`` periods         44 ns
=============  ================================================  ========

A core reset discards every buffered epoch, queued write and pending lookup, and
restarts the epoch numbers at 0. The controller must treat it as a loss of the buffered
epochs. The acknowledgment source must be reset together with the core, because an
acknowledgment from before the reset would name a reused epoch number. The block counts
such an acknowledgment as an error at best.

Controller obligations
----------------------

The DDR5 controller must:

- acknowledge every line handed over on ``dr_`` exactly once, with ``ack_valid`` high
  for one cycle and ``ack_epoch`` equal to the line's ``dr_epoch``, any number of
  cycles later. Extra or wrong acknowledgments are counted in ACK_ERRORS and ignored.
- merge into each pending read every ``dr_`` line of the same address that it accepted
  between the lookup's request and its response, with the response's masked bytes
  taking precedence. A line handed over in that window can be missing from the
  response.
- drive ``dr_ready`` from a register, or from logic that does not wait for this cycle's
  ``dr_valid``, so that it reaches the block's pin within 350 ps of the clock edge.
  ``dr_valid`` and the drain data can settle as late as 600 ps after the edge. Inside
  the block ``dr_ready`` drives the output register enables directly in the same cycle.

The block holds ``dr_valid`` and the line steady until ``dr_ready`` takes it, and sends
on average at most one line every two cycles. The epoch gap is the acknowledgment latency
plus at most 5 cycles. Lookup responses come back in request order, 6 cycles after the
request without contention, and have no backpressure.

Port timing
-----------

Budgets count from the mean clock arrival at the block's port registers. Every input is
assumed to be driven by a ``BUFx4`` of the kit. The minimum delay is 0 on every port.

===================================  ========  ========  ========  ==========
Ports                                Input ps  Output    Inside    Load fF
                                               ps        ps
===================================  ========  ========  ========  ==========
``wr_``, ``lk_req_``, ``lk_rsp_``    500       500       500       10
``dr_``, ``ack_``                    350       400       650 in,   5
                                                         600 out
``apb_`` (``pclk``)                  4,000     4,000     6,000     5
``scan_in``, ``scan_out``            40% of    40% of    60%       5
                                     period    period
===================================  ========  ========  ========  ==========

The host write and lookup ports cross the spine, and the drain and acknowledgment ports
meet the abutting DDR5 controller. The SDC in the hand-off holds these figures.

Power
-----

The block has one ``VDD`` and one ``VSS`` net, with its supply pins on M9. The chip grid
connects to those pins. The block's static IR drop is held to 2.5% per rail at the
typical corner, 17.5 mV at 0.7 V, measured from its M9 pins. The drop of the chip grid
down to those pins adds to it, so the chip budget must leave the block this share.

The macros are taken at 4.0 mW for each data macro and 2.5 mW for each other macro, 84
mW in all, because the SRAMs have no characterized power. The cell power comes from the
workload run's activity. The power and the drop are measured by the sign-off run of the
routed block, which has not run yet, and both are estimates while they rest on these
figures.

Scan
----

There are 64 scan chains. Chains 0 to 62 hold the ``clk`` flops and chain 63 the
``pclk`` flops. Each has at most 450 flops and runs from ``scan_in[i]`` to
``scan_out[i]``. The chain order can be read from the final netlist.

=============  ===========  =============  ===============================================
Mode           ``scan_en``  ``test_mode``  Notes
=============  ===========  =============  ===============================================
functional     0            0              scan ports unused
shift          1            1              both clocks at 100 MHz, resets held released
=============  ===========  =============  ===============================================

In ``test_mode`` the reset synchronizers pass the reset pins straight through, so the
tester controls reset. Clock gates open with ``scan_en``.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Contents
     - Target
   * - GDS
     - routed block with the kit's cells merged
     - ``make gds``
   * - LEF
     - abstract with outline, pins, obstructions and the M9 supply pins
     - ``make views``
   * - Liberty
     - timing model at the SS, TT and FF corners, each written on its own
     - ``make views``
   * - netlist
     - final Verilog netlist with the scan chains stitched
     - ``make views``
   * - SPEF
     - parasitics extracted from the routed block
     - ``make views``
   * - SDC
     - constraints of the functional and shift modes
     - ``make views``

``make views`` builds the routed block where it is out of date and writes the LEF, the
Liberty views, the netlist, the SPEF and the SDC. The Liberty views are written without
the input driving cell, which would otherwise be folded into every arc. ``make gds``
writes the merged GDS. ``make signoff`` rebuilds everything from a clean checkout to GDS
and runs the sign-off command and the project's own scripts. It ends with SIGNOFF PASS,
or lists each miss with its figure in signoff/pending.

Note the following about the views:

- The SRAMs have only a typical timing view, derated by 10%, so every timing figure at
  their pins is an estimate.
- The kit has no layout for the SRAMs. The GDS holds them as empty cells of their names
  (``fakeram_256x128``, ``fakeram_256x64``, ``fakeram7_64x256``), and the real memories
  must be merged before chip-level DRC and LVS.
