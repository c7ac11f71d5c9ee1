Clock trunk
===========

Runs ``cts-stock-e8``, ``cts-subtrees-e8`` and ``cts-trunk-e8``, netlist
``6dc63f95b2e5`` (``EPOCHS`` 8), on the same placed design. Latencies are the mean of
the early and late arrival at each register clock pin, at SS on placement estimates.

The plan asks for a trunk from the west-edge clock pin along the north strip with one
branch per bank slice. We tried three ways of building it.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Mean latency
     - Register spread
     - Port registers from the mean
   * - ``cts-stock-e8``
     - tree builder alone, from the clock port
     - 404 ps
     - 391 to 428 ps
     - -12.7 to +15.1 ps
   * - ``cts-subtrees-e8``
     - hand trunk, builder given only the slice nets and the gated nets
     - not measured
     - 366 ps of skew by the timer, derates included
     - not measured
   * - ``cts-trunk-e8``
     - hand trunk fixed and kept, builder grows the whole clock below it
     - 543 ps
     - 502 to 568 ps
     - -7.3 to +19.4 ps

The stock tree is rooted near the middle of the die, not along the north strip. With the
slice nets listed, the builder made a separate tree under each slice net and under each
clock gate and did not balance them against each other, so the gated branches came out
over 300 ps late. A later pass of the builder's balancing changed nothing.

Fix: the trunk buffers are placed by script (a repeater at the west edge, one halfway,
the root at the middle of the north strip, one buffer per pair of slices and one per
slice), legalized, fixed and kept out of the builder's reach. The builder then builds the
whole clock below the slice nets and balances slices and gated branches together. The
trunk costs about 140 ps of latency over the stock tree, which is common to every
register pair and to the port budgets, since those count from the mean arrival.
