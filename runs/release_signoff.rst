Release sign-off
================

Run ``release-1``: ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
``748dd10`` with an empty build folder and an empty ``HOME``. The layout was the same as
``int-3`` to the last figure of the flow's reports. The whole sign-off took 122 minutes
on four cores, and the own checks another 8.

The verdict was ``SIGNOFF FAIL``: 27 checks passed, among them clocks (port registers
27.5 ps from the mean at most, against 50 ps), crossings, mutants (26 of 30, 18 of 20),
slack, DRC, LVS, equivalence, the RTL proof and gate simulation, and electrical failed:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 1 pins over; worst load_slew52291/A 0.3207 ns (at most 0.32)
         fail slew/shift/SS: 1 pins over; worst load_slew52291/A 0.3207 ns (at most 0.32)

Every own check passed: floorplan, reset X, SLVT share (3.61%), scan shift through all
64 chains, the clock report in both modes at SS, TT and FF, utilization (50.0%) and the
routed lookup latency (6 cycles, limit 7).

Cause. ``load_slew52291`` sits at the far end of ``net471``, 60 um from the BUFx2 that
drives it and 16 scan-enable pins. The router's timer read 71 ps at the driver's output,
even with sign-off's own parasitics loaded, and OpenROAD's timer 310 ps, so the flow's
repair never saw the net. A flow cannot close what its timer does not see, so the ECO
stage now asks OpenROAD's timer for every driver of a pin over 85% of the 320 ps limit
and sizes it up before its repair (commit ``2fecf65``). On the routed database of
``release-1`` five drivers qualified, ``rebuffer471`` among them. After the ECO the same
query found no pin over 281 ps, against 350 ps before.

Setup, hold and the port registers were unchanged by the ECO in the flow's own figures:
setup +50.6 ps and hold +25.2 ps at SS, +9.5 ps at FF, port registers -18.4 to +28.0 ps
at SS and -12.8 to +26.6 ps at FF.

Run ``release-2``: the same, on commit ``2fecf65``, which adds the slew step of the ECO
stage. The ECO sized up the five drivers, and the whole sign-off gave ``SIGNOFF PASS``
with 28 checks passed and an empty pending list; frozen, antenna, rebuilt, levels, faults
and record do not apply to such a run. It took 128 minutes on four cores, beside the run
with the release bars.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed   (port registers 27.5 ps from the mean at most)
   PASS  slack        36 of 36 items passed   (setup +48.8 ps at SS, hold +8.9 ps at FF)
   PASS  mutants      2 of 2 items passed     (26 of 30, 18 of 20)
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS sheathbill_pb: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

Its figures are now the record in ``runs/signoff.csv``. The sign-off results document
gives every check.

Beside it, ``signoff run signoff/sheathbill_pb.toml --release`` ran on the same build
folder of commit ``2fecf65``. It applied the release bars, planted the eight bad inputs of
the own checks (faults 8 of 8 passed: each own check passed on the clean copy and failed
on its planted input) and compared the figures with ``runs/signoff.csv`` (record 20 of 20).
Its verdict was ``SIGNOFF PASS sheathbill_pb: 30 passed; not applicable: frozen, antenna,
rebuilt, levels``. ``make signoff`` then ran the own checks, which all passed, and exited 0.
