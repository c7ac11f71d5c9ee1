Fill cells
==========

Run ``try1-e8``, netlist ``6dc63f95b2e5`` (``EPOCHS`` 8).

With plain fillers alone (2 and 1 sites wide) the rows beside the SRAMs took 1,070,351
filler instances, seven times as many as all other cells together, which the GDS, DRC
and LVS all carry. Decap cells of up to 22 sites brought that to 222,957.

Decap cells hold M1 shapes that the router must see, and decaps placed after routing can
break spacing to the wires. Fix: the fill stage runs after global routing and ahead of
detailed routing, with decaps first and fillers of each threshold flavour for the rest.
The ECO stage takes the fill out before its repairs and puts it back before it routes.
The detailed router then ended with no violation, and the fill stage checks that every
site of every row is taken and that all 12,837 taps are still there.
