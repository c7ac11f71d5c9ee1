Port register feeds
===================

Runs ``try1`` to ``try6`` and ``int-1`` to ``int-3`` against ``freeze-1``. ``try1`` is the
freeze netlist ``01cccafb6027``; ``try4`` to ``try6`` are the netlist with the kept reset
bypass, and ``int-1`` to ``int-3`` the netlist that also has the dead logic taken out. Offsets
are the clock arrival at each register on a port path, midway between its early and late
edge, less the mean over all clk registers, read from the routed database with the
corner's parasitics. The plan holds them to 30 ps and sign-off to 50 ps.

On ``freeze-1`` the own clock report gave -51.5 to +62.1 ps at SS, with 1,215 registers
beyond 30 ps. Grouped by interface, the worst were the drain port and the lookup
response, whose registers sit behind clock gates of their own, and the scan chain ends
deep inside the banks:

.. code-block:: text

   interface                   registers   SS min   SS max   FF min   FF max   (ps)
   write                       4989        -21.5    +24.4    -24.8    +8.0
   lookup                      688         -14.6    +47.9    -1.7     +39.0
   drain                       668         -5.8     +62.1    -3.0     +49.4
   acknowledge                 5           -9.7     +26.1    +4.1     +11.7
   scan chain ends, others     66          -51.5    +55.8    -28.5    +42.1

Cause. The tree builder balances a gated branch against the free ones only coarsely,
and how far off it lands changes from run to run: the lookup response gate came out
+32 ps late on one placement and +0.2 ps on the next. The register moves between leaves
and the clock buffers on early registers had been tuned on the trial die and did not
carry over. The scan chains ended wherever the serpentine ended, often on a bank
register whose clock lies far from the mean, and sign-off counts the scan ports among
the ports with budgets.

Fix, by construction in the clock tree stage and the scan stitch:

- Every clk chain starts and ends on an ingress data register near its scan pin. These
  are port registers of the write interface already, under the west scan pins.
- The ungated port registers (58) leave the slices for a port branch from the trunk's
  root. After the tree is built it takes the number of buffer stages, about 20 ps each
  at SS, that brings it nearest the mean.
- Each clock gate that serves mostly port registers takes the feed that brings their
  mean nearest the mean of the other registers, judged at SS and FF together. The
  choices are its own leaf, the four tree nets within 80 um whose arrival predicts the
  best result, and one to three added stages. The SRAM branches are no feed for a gate.
- A feed with a branch then takes the buffer size, BUFx3 to BUFx12, that brings it nearer
  still. This is the step below one stage.

The clock tree stage writes every feed's choices and their offsets to
``cts_port_feeds.txt``.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Port registers at SS
     - At FF
     - Setup at SS
     - Hold at SS / FF
   * - ``freeze-1``
     - none
     - -51.5 to +62.1 ps
     - -28.5 to +49.4 ps
     - +52.9 ps
     - +9.6 ps at FF
   * - ``try1``
     - chain ends, gate feeds from levels and stages, port branch
     - -22.3 to +30.6 ps
     - -23.4 to +19.2 ps
     - +51.8 ps
     - +27.0 / +10.0 ps
   * - ``try4``
     - nearby tree nets, both corners judged, branch sizes; new netlist
     - -14.3 to +31.8 ps
     - -19.4 to +27.6 ps
     - +51.4 ps
     - +23.5 / +9.5 ps
   * - ``try5``
     - SRAM branches barred as gate feeds
     - -12.5 to +29.1 ps
     - -19.5 to +17.2 ps
     - +43.0 ps
     - +25.1 / +10.3 ps
   * - ``try6``
     - as ``try5``, tree skew bound 25 ps instead of 40
     - -14.7 to +29.8 ps
     - -14.2 to +15.1 ps
     - +15.0 ps
     - +29.0 / +9.4 ps

   * - ``int-1``
     - as ``try5``, new netlist
     - -7.5 to +36.9 ps
     - -13.7 to +21.4 ps
     - +43.7 ps
     - +25.3 / +9.6 ps
   * - ``int-2``
     - feeds judged on a legal placement
     - -7.0 to +35.4 ps
     - -12.5 to +19.0 ps
     - +41.4 ps
     - +26.5 / +9.3 ps
   * - ``int-3``
     - clock nets routed on M6 and M7 only
     - -18.4 to +28.0 ps
     - -12.9 to +26.6 ps
     - +50.5 ps
     - +25.3 / +9.5 ps

``try4`` had fed seven ingress gates from SRAM clock branches, which the search took
for tree nets; ``try5`` bars them. The tighter skew bound of ``try6`` took 1,131 tree
buffers against 819, cost 28 ps of setup and gained nothing at the port registers, so
the bound stays at 40 ps. By interface, ``try5`` gives:

.. code-block:: text

   interface                   registers   SS min   SS max   FF min   FF max   (ps)
   write                       4986        -12.5    +25.1    -19.5    +17.2
   lookup                      688         +2.0     +27.3    -7.3     +14.6
   drain                       652         -4.0     +29.1    -8.0     +13.4
   acknowledge                 5           +12.1    +16.5    +0.5     +1.4
   others                      1           +26.7    +26.7    +11.3    +11.3

On ``int-1`` the port branch came out at +35 ps after routing against +10 ps in the tree
stage. The estimate of the tree stage priced clock wires at the average of M4 to M7,
while the router had laid the long wires of the bank trees on the upper layers. The bank
registers then arrived 38 ps earlier than estimated and the port branch, which is mostly
buffers, only 18 ps earlier. Judging the feeds on a legal placement (``int-2``) changed
nothing. With the clock nets held to M6 and M7 for both the estimate and the router
(``int-3``), the estimate and the routed result agree within a few picoseconds, and
every port register lies within 30 ps at SS and FF. Setup improved by 7 ps and the router
left no violation.

The spread that is left comes from inside each gated branch (the ingress gate's address
registers sit 100 um south of its data registers) and from routing, which moved the
groups by up to 8 ps from the tree stage's estimate. These figures are the flow's own;
sign-off's clocks check on the layout that carries this structure is recorded with the
run that signs it off.
