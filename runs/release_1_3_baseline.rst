Release 1.2 layout timed at 909 ps
==================================

Before any change for the DDR5-4400 grade, the routed layout of release 1.2 (run
``release-4``, design files of ``9541d41``) was timed with only the ``clk`` period of the
functional mode changed from 1,000 to 909 ps. No layout was made. Two timers read it:

- sign-off, ``signoff run signoff/sheathbill_pb.toml --only slack,electrical,power,ir``
  in a clone of the project at 909 ps whose build folder held the ``release-4`` build
  (run ``base-909``);
- the flow's own timer at SS on the final database and its extracted parasitics, by path
  class (``make retime RETIME_LAYOUT=<release-4 build>/flow/final RETIME_PERIOD=909
  RETIME_NAME=release4_909``).

Result
------

Sign-off fails only setup at SS in the functional mode:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 502 s
           fail setup/func/SS: -0.061328 ns (at least 0), wr_addr[10] to u_lookup.waiting[2]$_SDFF_PP0_/D;
           25 of 47874 endpoints miss, by 0.9867 ns in all
   PASS  power        4 of 4 items passed, 808 s
   PASS  ir           2 of 2 items passed, 1531 s

Hold is unchanged at +8.3 ps (FF), and the shift mode keeps its 10 ns clock. The flow's
timer reads -61.8 ps for the same path and 34 failing endpoints, where sign-off counts 25.

===================  =======  ========  ======  ===========  ==========  ========
Class                Failing  Worst     Levels  Cells (ps)   Wires (ps)  Distance
===================  =======  ========  ======  ===========  ==========  ========
tag compare          0        +70.3 ps  15      551          26          147 um
byte merge           0        > +150
write hop            0        > +150
return hop           0        +63.1 ps  13      609          41          254 um
lookup port compare  16       -61.8 ps  13      347          19          163 um
port inputs          6        -14.1 ps  4       282          8           88 um
port outputs         3        -9.8 ps   12      346          41          264 um
drain picker         1        -19.4 ps  26      753          31          244 um
ingress              7        -56.6 ps  26      815          9           48 um
epoch                1        -33.2 ps  23      754          29          52 um
bank state           0        +9.8 ps   20      716          19          91 um
lookup and other     0        +23.4 ps
===================  =======  ========  ======  ===========  ==========  ========

The SRAM cycles and both hops keep at least +63 ps, so the tag compare stays in the
macro's read cycle without a change. Every failing class ends in a cone of logic and not
in a long wire.

Causes
------

- Lookup port compare. ``wr_addr[10]`` reaches ``u_lookup.waiting[2]`` through its port
  buffer, which hold repair had changed into an HB1xp67 delay cell (76 ps), the 46-bit
  write match (9 levels) and another HB1xp67 at the flop (30 ps). The input paths need
  about 50 ps of hold at FF, and at 1,000 ps repair took it on the shared port net, where
  setup had room.
- Port inputs. ``wr_data[1]`` to the ingress data registers passes an HB1xp67 port buffer
  (96 ps) and an HB4xp67 (118 ps), the same hold repair.
- Ingress and drain picker. ``u_ingress.port_valid`` to ``candidate_addr[44]`` is 26 levels
  of the ingress arbitration with 815 ps in cells and 48 um of wire, the last 86 ps in
  three hold delay cells.
- Epoch. ``u_epoch.tail[0]`` to ``alloc_count[9]`` is a carry chain of five full adders
  behind a 14-load buffer, mapped for 1,000 ps.
- Port outputs. ``u_core_reset.stable`` to ``dr_mask[59]`` fans out over 264 um to the
  drain port, 12 levels.

Each failing path was synthesized, sized and hold-repaired against 1,000 ps. Synthesis
and every repair stage at 909 ps should map the deep cones for the new clock and keep
hold delay off paths that need their setup slack. This is tried first, by the
unchanged flow at the new period, before any placement bound or RTL change.

Power and IR drop at 909 ps
---------------------------

The workload runs 9,161.5 ns at 909 ps against 9,841.5 ns at 1,000 ps, for the same
cycles.

===========================  ================  ================
Figure (estimates)           1,000 ps          909 ps
===========================  ================  ================
power on the workload, TT    172.3 mW          180.5 mW
of which the macros          152.7 mW          159.2 mW
clock tree                   5.7 mW            6.2 mW
leakage                      3.2 mW            3.2 mW
static drop, VDD             2.31% (16.2 mV)   2.43% (17.0 mV)
static drop, VSS             2.16% (15.1 mV)   2.27% (15.9 mV)
===========================  ================  ================

The drop stays inside 2.5% on both rails with 1.7 mV to spare on VDD, so the grid is
kept. Power and drop rest on the SRAMs' typical views and the 84 mW allowance of the
specification.
