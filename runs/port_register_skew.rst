Port register skew
==================

Runs ``try1-e8`` to ``try3-e8``, netlist ``6dc63f95b2e5`` (``EPOCHS`` 8), and
``e4-run1`` to ``e4-run3``, netlist ``01cccafb6027`` (``EPOCHS`` 4). Offsets are the
clock arrival at each register on a port path, midway between its early and late edge,
less the mean over all registers, at SS after extraction. The plan balances them within
30 ps. Sign-off holds them to 50 ps, 5% of the period.

After the first full run the spread had grown from the tree's estimate. Grouping the
port registers by the clock gate above them showed where:

.. code-block:: text

   gate or branch                   registers  min    max    mean   (ps)
   u_lookup.u_rsp_gate              576        21.7   40.3   28.1
   u_drain.u_port_gate              622        17.1   40.8   24.1
   u_lookup.g_entry[1].u_gate       46         29.2   31.4   30.3
   trunk, 4 levels (wr_ready)       1          -47.5  -47.5  -47.5

The tree builder balances gated branches against free ones only coarsely, and the port
registers of the lookup response, the drain port and the lookup entries sit behind
gates.

Fix, in the clock tree stage after the SRAM branches, on estimates at SS:

- a gate whose port registers arrive over 20 ps late on average takes its clock from one
  level higher in the tree;
- a port register still over 20 ps off moves to a leaf of the same gate within 80 um whose
  arrival lies nearer the mean, at most two new loads a leaf in each of three rounds, and
  a move that slows its clock edge past 55 ps goes back;
- a port register still over 20 ps early gets a clock buffer of its own, and another until
  it lies within 10 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Port registers at SS
     - Beyond 30 ps
     - Setup at SS
   * - ``e4-run1``
     - none
     - -47.5 to +40.8 ps
     - 306
     - +60.5 ps
   * - ``e4-try-gates``
     - gates moved up, leaf moves within 40 um
     - -46.9 to +13.2 ps
     - 1
     - +44.6 ps
   * - ``e4-run2``
     - leaf moves within 80 um
     - -22.7 to +15.3 ps
     - 0
     - +16.9 ps
   * - ``e4-run3``
     - slew guard, clock buffers for early registers
     - -22.8 to +18.2 ps (sign-off 81.1 ps with the scan ports)
     - 0
     - +36.3 ps
   * - ``e4-run4``
     - scan ports counted
     - -18.4 to +33.6 ps
     - 92
     - +38.8 ps

``e4-run2`` met the bound but its largest clock-pin slew was 74.9 ps at SS, on a leaf that
had taken a register from 80 um away, so ``e4-run3`` adds the slew guard and the clock
buffers for early registers. It gave -22.8 to +18.2 ps by our count, and sign-off then found
81.1 ps at the last register of scan chain 15, because it counts the scan ports and we had
left them out (``first_signoff.rst``). With the scan ports in, ``e4-run4`` gave -18.4 to
+33.6 ps at SS: within sign-off's 50 ps, but 92 registers lie over the plan's 30 ps.
