Global route time
=================

Run ``grt-openroad-e8``, netlist ``6dc63f95b2e5`` (``EPOCHS`` 8), the placed design
before the clock tree.

A global route of the placed design in OpenROAD had taken over 9 minutes. We repeated it
with OpenROAD 26Q2 on one thread, from the placed DEF, and its log shows the cause:

.. code-block:: text

   [INFO GRT-0022] Global adjustment: 0%
   [INFO GRT-0019] Found 0 clock nets.
   [WARNING GRT-0281] Net clk has a large fanout of 12343 terminals.
   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0303] Global routing runtime = 00:12:18

Without constraints the router sees no clock, so ``clk`` with 12,343 pins before the
tree is routed as one signal net, and with no capacity cut on any layer the first routes
crowd M2 and M3 (31% and 38% of their tracks against 2% on M7). The time went into the
rounds that move that overflow away.

- Cutting capacity by layer (0.50 on M2 down to 0.20 on M7) did not help this design:
  the same route had not ended after 15 minutes.
- After the clock tree, with the same cuts, OpenROAD took 6 minutes 26 seconds and ended
  without overflow, because the clock is split into about 900 nets of 40 pins or fewer.
- The flow's own router took 15 seconds on the same post-tree design, with the cuts.

Fix: global routing runs only after the clock tree and its repair, in the flow's router,
with the capacity cuts set in the global route stage. The cuts stay, because they keep
room for the detailed router: it started from 7,367 violations and ended clean in six
passes and 33 seconds. The congestion map of the placement report still routes the
placed design, where it takes the flow's router 10 seconds.

Not checked: OpenROAD's global route on the ``EPOCHS`` 4 netlist.
