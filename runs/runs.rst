Layout runs
===========

Each run names its netlist by the first 12 digits of its SHA-256. ``6dc63f95b2e5`` is
the ``EPOCHS`` 8 netlist, placed by the placement stages as they stood before the clock
tree stages existed. ``01cccafb6027`` is the ``EPOCHS`` 4 netlist, placed again by the
same stages. Runs named "reset bypass" carry the kept reset bypass, and "dead logic removed"
also lacks the two pieces of logic that the proofs show to have no effect.

Setup is the worst slack at SS and hold the worst at SS and FF, from the flow's own
extraction unless marked as sign-off's. Overflow is the count of global route edges short
of tracks; with the capacity cuts of the global route stage every run also left 200 to
400 edges over their reduced capacity. DRC is the router's own check on the final
database. Cell area leaves out fill, taps and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - Setup (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - ``grt-openroad-e8``
     - ``6dc63f95b2e5``
     - global route of the placement in OpenROAD
     - 
     - 
     - 
     - 0
     - 
     - 16,747
   * - ``cts-stock-e8``
     - ``6dc63f95b2e5``
     - clock tree, stock builder
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``cts-subtrees-e8``
     - ``6dc63f95b2e5``
     - clock tree, trunk with separate subtrees
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``cts-trunk-e8``
     - ``6dc63f95b2e5``
     - clock tree, fixed trunk
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``try1-e8``
     - ``6dc63f95b2e5``
     - final
     - +109.6
     - 0
     - +12.0
     - 0
     - 0
     - 19,593
   * - ``try2-e8``
     - ``6dc63f95b2e5``
     - final
     - +81.4
     - 0
     - +12.0
     - 0
     - 0
     - not kept
   * - ``try3-e8``
     - ``6dc63f95b2e5``
     - final, sign-off slack and electrical
     - +76.1 (sign-off +76.7)
     - 0
     - +11.9 (sign-off +11.3)
     - 0
     - 0
     - 19,402
   * - ``e4-run1``
     - ``01cccafb6027``
     - final
     - +60.5
     - 0
     - +12.0
     - 0
     - 0
     - 16,118
   * - ``e4-try-gates``
     - ``01cccafb6027``
     - final
     - +44.6
     - 0
     - +12.0
     - 0
     - 0
     - 16,486
   * - ``e4-run2``
     - ``01cccafb6027``
     - final
     - +16.9
     - 0
     - +9.2
     - 0
     - 0
     - 16,511
   * - ``e4-run3``
     - ``01cccafb6027``
     - final, whole sign-off
     - +36.3 (sign-off +31.2)
     - 0
     - +9.0 (sign-off -20.9)
     - 0
     - 0
     - 16,553
   * - ``e4-run4``
     - ``01cccafb6027``
     - final
     - +38.8
     - 0
     - +9.5
     - 0
     - 0
     - 16,610
   * - ``place-e4-1``
     - ``01cccafb6027``
     - detailed placement, trial die, ideal clocks
     - +85.6
     - 0
     - 
     - 0
     - 
     - 13,680
   * - ``freeze-1``
     - ``01cccafb6027``
     - final at the freeze outline of 447.12 x 223.56 um
     - +52.9
     - 0
     - +9.6
     - 0
     - 0
     - 16,885
   * - ``baseline``
     - ``01cccafb6027``
     - freeze-1, whole sign-off with --record
     - +52.9 (sign-off +50.0)
     - 0
     - +9.6 (sign-off +8.9)
     - 0
     - 0
     - 16,885
   * - ``try1``
     - ``01cccafb6027``
     - final, port register feeds
     - +51.8
     - 0
     - +10.0
     - 0
     - 0
     - 
   * - ``try5``
     - reset bypass
     - final
     - +43.0
     - 0
     - +10.3
     - 0
     - 0
     - 
   * - ``try6``
     - reset bypass
     - final, tree skew bound 25 ps
     - +15.0
     - 0
     - +9.4
     - 0
     - 0
     - 
   * - ``int-1``
     - dead logic removed
     - final
     - +43.7
     - 0
     - +9.6
     - 0
     - 0
     - 
   * - ``int-2``
     - dead logic removed
     - final, feeds on legal placement
     - +41.4
     - 0
     - +9.3
     - 0
     - 0
     - 
   * - ``int-3``
     - dead logic removed
     - final, clock nets on M6 and M7
     - +50.5
     - 0
     - +9.5
     - 0
     - 0
     - 
   * - ``release-1``
     - dead logic removed
     - make signoff from a fresh clone, whole sign-off
     - +50.5 (sign-off +48.3)
     - 0
     - +9.5 (sign-off +8.9)
     - 0
     - 0
     - 16,632
   * - ``release-2``
     - dead logic removed
     - make signoff from a fresh clone, whole sign-off, SIGNOFF PASS
     - +50.6 (sign-off +48.8)
     - 0
     - +9.5 (sign-off +8.9)
     - 0
     - 0
     - 16,632
   * - ``release-3``
     - ``a36f848``, release 1.1 ECO
     - make signoff from a fresh clone: release 1.0 rebuilt, ECO, whole sign-off of the
       ECO database, SIGNOFF PASS
     - +50.7 (sign-off +48.8)
     - 0
     - +9.5 (sign-off +8.9)
     - 0
     - 0
     - 16,633
   * - ``r12-1``
     - release 1.1 folded into the RTL
     - final stage, own checks: clock report failed (75.1 ps, one port register at 30.0 ps)
     - +25.2
     - 0
     - +8.7
     - 0
     - 0
     - 14,811
   * - ``r12-2``
     - release 1.1 folded into the RTL
     - final stage, own clock report passed
     - +27.2
     - 0
     - +8.5
     - 0
     - 0
     - 14,836
   * - ``r12-3``
     - release 1.1 folded into the RTL
     - final stage
     - +32.1
     - 0
     - +8.5
     - 0
     - 0
     - 14,964
   * - ``r12-4``
     - gated membership rows
     - final stage, sign-off slack, electrical and power passed; own clock report failed (77.2 ps, port registers at +31.5 ps)
     - +5.7
     - 0
     - +8.6
     - 0
     - 0
     - 14,671
   * - ``r12-5``
     - gated membership rows
     - final stage, own clock report passed
     - +30.5
     - 0
     - +8.6
     - 0
     - 0
     - 14,576
   * - ``final-12``
     - ``a4db4e7``, release 1.2
     - make signoff from a fresh clone with --record and --release together: layout built,
       the sign-off command refused the pair (SIGNOFF ERROR); own utilization check failed
     - +30.5
     - 0
     - +8.6
     - 0
     - 0
     - 14,576
   * - ``release-4``
     - ``9541d41``, release 1.2
     - make signoff from a fresh clone with the release bars, SIGNOFF PASS
     - +30.5 (sign-off +29.7)
     - 0
     - +8.6 (sign-off +8.3)
     - 0
     - 0
     - 14,576
   * - ``base-909``
     - ``9541d41``, release 1.2 layout of ``release-4``
     - timed at 909 ps with no new layout (sign-off slack, power, IR drop and the flow's
       timer by path class): setup fails in 25 endpoints, power 180.5 mW, IR 2.43%
     - -61.8 (sign-off -61.3)
     - -986.7 (sign-off)
     - +8.3 (sign-off)
     -
     - 0
     - 14,576
   * - ``r13-1``
     - 909 ps, from the working tree ahead of ``486177f``, whose constraints differ only in
       comments
     - final stage; sign-off slack, power and IR drop on it: setup +10.2 ps, 180.1 mW,
       2.43%
     - +7.8
     - 0
     - +8.7
     - 0
     - 0
     - 14,360
   * - ``r13-2``
     - ``621b3f8``, scan order of release 1.3
     - final stage, views, pictures and every own check; sign-off slack, power and IR drop
       on it: setup +8.8 ps, hold +6.4 ps, 180.2 mW, 2.43%
     - +12.8 (sign-off +8.8)
     - 0
     - +7.8 (sign-off +6.4)
     - 0
     - 0
     - 14,373
   * - ``release-5``
     - ``142a879``, release 1.3
     - make signoff from a fresh clone with --record, SIGNOFF OPEN (bench, coverage,
       mutants and gatesim open on the APB run at 909 ps); every own check passed; DEF
       equal to ``r13-2``
     - +12.8 (sign-off +8.8)
     - 0
     - +7.8 (sign-off +6.4)
     - 0
     - 0
     - 14,373
   * - ``release-5-bars``
     - ``142a879``, release 1.3
     - sign-off with the release bars on the build of ``release-5``, SIGNOFF FAIL on the
       four open checks alone; faults 8 of 8, record 20 of 20
     - sign-off +8.8
     - 0
     - sign-off +6.4
     - 0
     - 0
     - 14,373
   * - ``release-6``
     - ``72b1d50``, release 1.3 with the APB edge rule
     - make signoff from a fresh clone with --release, SIGNOFF PASS; every own check
       passed; DEF equal to ``r13-2``
     - sign-off +8.8
     - 0
     - sign-off +6.4
     - 0
     - 0
     - 14,373
   * - ``r14-1``
     - ``5a425ea`` netlist, spares and slice fences
     - final stage; spares in 58 clusters, worst reach 38.4 um; congested at the fences'
       north edge (482,875 tracks of first-route overflow), 2,205 mm of wire
     - +17.6
     - 0
     - +8.9
     - 0
     - 0
     - 14,822
   * - ``r14-2``
     - same netlist, pin-edge strips for read and write registers
     - final stage; 61 clusters, worst reach 31.7 um; macro nets halved, cell area over
       the 15,000 um2 goal
     - +32.8
     - 0
     - +7.5
     - 0
     - 0
     - 15,252
   * - ``r14-3``
     - same netlist, strips for the write registers only
     - final stage, views, own checks (the clock report failed: the drain port registers
       arrive 36.0 ps early at SS, over 30 ps); sign-off partial run: slack, electrical,
       power, IR drop (2.42%), LVS and the logic checks passed
     - +25.8
     - 0
     - +8.0
     - 0
     - 0
     - 14,723
   * - ``r14-4``
     - same netlist, gate feeds with a buffer stage on a tree net
     - final stage, views; drain port registers -16.7 to +9.5 ps of the mean at SS
     - +9.8
     - 0
     - +7.5
     - 0
     - 0
     - 14,799
   * - ``r14-5``
     - same netlist, ECO margins of 15 ps setup and 8 ps hold
     - final stage, views, pictures and every own check; release layout
     - +14.6 (sign-off +8.3)
     - 0
     - +10.4 (sign-off +10.1)
     - 0
     - 0
     - 14,818
   * - ``record-1``
     - ``372cd79``, layout of ``r14-5``
     - sign-off with --record on 11 checks (size, placement, routing, parasitics, slack,
       power, sdc, constrained, exceptions, clocks, electrical): all passed, 181.6 mW,
       port registers 18.0 ps; renewed ``runs/signoff.csv``
     - sign-off +8.3
     - 0
     - sign-off +10.1
     - 0
     - 0
     - 14,818
   * - ``release-7``
     - ``be3b11c``, release 1.4
     - make signoff from a fresh clone with --release, SIGNOFF PASS (30 checks, faults 13
       of 13, record 20 of 20, 2 h 28 min); every own check passed; DEF equal to ``r14-5``
     - sign-off +8.3
     - 0
     - sign-off +10.1
     - 0
     - 0
     - 14,818
   * - ``e15-1``
     - ECO on the ``release-7`` database, patched synthesis of ``d6a75f7``
     - ECO stage to final: hold gate in place of the inverter after the issue decision
     - +8.5 (issue path 51.3, was 147.7)
     - 0
     - +10.1
     - 0
     - 0
     - 14,818
   * - ``e15-2``
     - same
     - ECO stage to final: hold gate in place of the inverter after the OR3
     - +8.5 (issue path 66.6)
     - 0
     - +10.1
     - 0
     - 0
     - 14,818
   * - ``e15-3``
     - same
     - ECO stage to views: hold gate on the decision's pace input, 26 spares, 55 nets
     - +8.5 (pace input 198.6)
     - 0
     - +10.1
     - 0
     - 0
     - 14,818
   * - ``record-2``
     - ``848962b``, ECO layout of ``e15-3``
     - sign-off with --record on 13 checks of the ECO configuration: electrical failed
       (spare_53_inv_1/A 400 ps at SS), the others passed; renewed ``runs/signoff.csv``
     - sign-off +7.8
     - 0
     - sign-off +10.1
     - 0
     - 0
     - 14,818
   * - ``e15-4``
     - ``d1ea9df``
     - ECO stage to views, a buffer driving DRAIN_HELD: 27 spares, 56 nets, no slew over;
       release layout
     - +8.5
     - 0
     - +10.1
     - 0
     - 0
     - 14,818
   * - ``release-8``
     - ``fdd93ce``, release 1.5
     - make signoff from a fresh clone with --release: base DEF and netlist equal to
       ``release-7``'s, ECO configuration SIGNOFF PASS (31 checks, faults 16 of 16, record 20
       of 20, 89 min); every own check passed; ECO DEF equal to ``e15-4``
     - sign-off +7.8
     - 0
     - sign-off +10.1
     - 0
     - 0
     - 14,818
   * - ``r16-1``
     - ``aa1fd5879192``, the folded RTL
     - release 1.6 floorplan, slices as regions: stopped at detailed routing, no access point on
       6,592 macro pins (turned over, between the M4 tracks)
     - 
     - 
     - 
     - 0
     - 
     - 
   * - ``r16-2``
     - ``aa1fd5879192``
     - whole layout on sign-off's extraction: 45 west pins off release 1.5's, trunk branch
       78.9 ps, one register 41.0 um from a spare
     - +38.4
     - 0
     - +10.1
     - 0
     - 0
     - 14,885
   * - ``r16-3``
     - ``aa1fd5879192``, layout scripts of ``731767c``
     - whole layout; a spare flop's clock pin 74.3 ps at SS; sign-off without the release bars
       (``r16-3-signoff``) passed every check that it ran but the record (setup moved 19.6 ps)
     - +27.7
     - 0
     - +10.6
     - 0
     - 0
     - 14,658
   * - ``r16-4``
     - ``aa1fd5879192``, layout scripts of ``8efdd05``
     - spare flops on their leaves before the tree is sized: worst clock pin 67.9 ps; faults 17 of
       17 without the release bars; ``record-3`` renewed ``runs/signoff.csv`` on it; release
       layout
     - +24.6 (sign-off +24.7)
     - 0
     - +10.3 (sign-off +10.4)
     - 0
     - 0
     - 14,662
   * - ``record-3``
     - ``aa1fd5879192``, layout of ``r16-4``
     - sign-off with --record on slack, power, size, routing and placement: renewed nine
       figures of ``runs/signoff.csv``
     - sign-off +24.7
     - 0
     - sign-off +10.4
     - 0
     - 0
     - 14,662
   * - ``release-9``
     - ``d7e9351``, release 1.6
     - make signoff from a fresh clone with --release: SIGNOFF PASS (30 checks, faults 17 of
       17, record 20 of 20, 108 min); every own check passed; DEF and netlist equal to
       ``r16-4``
     - sign-off +24.7
     - 0
     - sign-off +10.4
     - 0
     - 0
     - 14,662
   * - ``r17-1``
     - ``78a5f3fa0e2b``, the idle-close RTL, layout scripts of ``65a36e7`` (release
       1.6's)
     - final: every own check passed, but power 181.67 mW over the 181.6 mW goal; the core
       reset's pclk first stage 200.3 um from its second stage, 1,280 clock-tree cells and
       6,989 hold buffers
     - +23.9
     - 0
     - +10.4
     - 0
     - 0
     - 14,948
   * - ``r17-1`` with ``clock_skew`` 67
     - ``78a5f3fa0e2b``
     - ECO stage, stopped: the same clock tree as ``r17-1`` to the buffer
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``r17-2``
     - ``78a5f3fa0e2b``
     - final: synchronizer first stages moved beside their second stages in the repair
       stage; power 181.33 mW; sign-off's slack, electrical and clocks passed
     - +30.9
     - 0
     - +10.5
     - 0
     - 0
     - 14,631
   * - ``r17-3``
     - ``78a5f3fa0e2b``, layout scripts of ``0195407``
     - final: the move in the scan stitching stage; power 180.53 mW; release layout, rebuilt
       byte for byte from the committed files
     - +23.5
     - 0
     - +10.4
     - 0
     - 0
     - 14,611
   * - ``release-10``
     - ``09bbf1e``, release 1.7
     - make signoff from a fresh clone with --release: SIGNOFF PASS (30 checks, faults 18 of
       18, record 20 of 20, 58 min); every own check passed; DEF and netlist equal to
       ``r17-3``
     - sign-off +24.7
     - 0
     - sign-off +10.4
     - 0
     - 0
     - 14,611

Records of the runs that decided something:

- ``release_1_7_signoff.rst``: the run with the release bars of release 1.7 and the flow against sign-off
- ``release_1_7_layout.rst``: runs ``r17-1`` to ``r17-3``, the synchronizer rule, the bank figures, scan, spares and the headroom at 833 ps
- ``release_1_7_function.rst``: the locked APB run on the old and the new idle count, and the APB, mutant-proof and four-state reruns
- ``release_1_6_signoff.rst``: the run with the release bars of release 1.6, the record run and the flow against sign-off
- ``release_1_6_layout.rst``: runs ``r16-1`` to ``r16-4``, the bank slices, the bank figures, clock, scan, spares and the headroom at 833 ps
- ``release_1_6_function.rst``: the model, APB, mutant-proof and four-state reruns on the folded RTL, and the lost acknowledgment in the model
- ``release_1_5_signoff.rst``: the run with the release bars of release 1.5 and the timing against release 1.4
- ``release_1_5_eco.rst``: runs ``e15-1`` to ``e15-4`` and ``record-2``, the metal-only ECO of release 1.5
- ``release_1_4_layout.rst``: runs ``r14-1`` to ``r14-5``, spare cells, bank fences and the bank figures
- ``release_1_4_signoff.rst``: the record run and the run with the release bars of release 1.4, the margins and the four-state bench
- ``release_1_3_baseline.rst``: the release 1.2 layout timed at 909 ps, by path class, with power and IR drop
- ``release_1_3_layout.rst``: runs ``r13-1`` and ``r13-2``, the 909 ps clock by class and the scan order
- ``bench_apb_909.rst``: why the locked bench's APB run fails at 909 ps, and the pending rows behind it
- ``release_1_3_signoff.rst``: the record run and the run with the release bars of release 1.3
- ``hold_cause_release_1_1.rst``: why nearly every scan link of release 1.1 carried a hold buffer
- ``release_1_2_layout.rst``: runs ``r12-1`` to ``r12-5``, the scan order, tree slew, hold repair and gated rows
- ``eco_guards.rst``: the ECO stage's own guards seen to fail on bad inputs
- ``release_1_2_signoff.rst``: the whole ``make signoff`` from a fresh clone that release 1.2 rests on
- ``eco_ack_error.rst``: the release 1.1 ECO, its cells, places, chain and frozen figures
- ``mutants_proof.rst``: the mutant check with patience 15, which decided no survivor
- ``views_reset_arcs.rst``: no reset arc in the timing models, and the reset bound

- ``global_route_time.rst``: why OpenROAD's global route of the placement took 12 minutes
- ``clock_trunk.rst``: the trunk along the north strip and how the builder balances it
- ``sram_clock_feed.rst``: the SRAM clock branches and their lead on the bank registers
- ``fill_before_route.rst``: decap fill, placed ahead of detailed routing
- ``port_register_skew.rst``: clock gates and leaves moved for the port registers
- ``first_signoff.rst``: the whole sign-off run on ``e4-run3``
- ``baseline_signoff.rst``: the whole sign-off of the freeze layout that the closure starts from
- ``port_register_feeds.rst``: the port registers' clocks set by construction
- ``release_signoff.rst``: the whole ``make signoff`` from a fresh clone that release 1.0 rests on
- ``views_readback.rst``: the hand-off views read back into a small top
- ``own_check_faults.rst``: each own check seen to fail on a planted bad input
- ``freeze_outline.rst``: the design laid out again at the outline derived at RTL freeze and the fixes of ``e4-run4``
