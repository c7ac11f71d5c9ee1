ECO stage guards on bad inputs
==============================

The functional ECO stage (``flow/eco_change.tcl``) adds the cells of a patched netlist to
a copy of the routed release database. Before it routes, it stops on two faults:

- a start cell whose master, place or orientation changed. The start cells are locked
  around legalization, and the stage then compares each cell with the state that it
  recorded when it opened the database.
- a scan chain that the new register would take over the specification's 450 flops. The
  register joins the chain of its clock-leaf neighbour, and the chain lengths come from
  the chain report given in ``ECO_CHAINS_IN``.

Neither guard had been seen to fail. We ran the stage once on the inputs of the release
1.1 change (see the record *ECO: acknowledgment-error flag*) as they are, and once with
each of two bad inputs. The bad inputs are written by
``tests/cases/eco_start_cell_moved.py`` and ``tests/cases/eco_chain_full.py``, which
damage a copy of the file in place.

Inputs and command
------------------

The inputs were copied from the build folder of run ``release-3``, which was kept
read-only beside ``build/`` and is called ``$RELEASE3`` below:

.. list-table::
   :header-rows: 1

   * - Input
     - Copy of
   * - ``results/release.odb``
     - ``$RELEASE3/flow/final/sheathbill_pb.odb``, the release 1.0 final database
   * - ``ECO_BASE_SPEF``
     - ``$RELEASE3/flow/final/sheathbill_pb_slow.spef`` (read in place)
   * - ``ECO_CELLS``
     - ``$RELEASE3/eco/flow/results/eco_cells.tcl``, written by ``flow/eco_cones.py``
   * - ``ECO_CHAINS_IN``
     - ``$RELEASE3/flow/reports/scan_chains.txt``, the chain report of release 1.0

The stage ran from an export of commit ``320db07`` (``flow/`` and ``constraints/``). The
hashes of its scripts and constraints equal those in the stamp of the ``release-3`` ECO
stage. Each case had a folder under ``build/eco_guards/`` (``$BUILD`` is the checkout's
``build/``). The router was started as ``run_stage`` in ``tools/layout.mk`` starts it,
with 4 threads and the variables that the ``Makefile`` exports (``ROUTER`` stands for the
router's command):

.. code-block:: text

   cd EXPORT
   FLOW_HOME=/opt/orfs/flow PLATFORM_DIR=/opt/orfs/flow/platforms/asap7 \
   DESIGN_NAME=sheathbill_pb SDC_FILE=constraints/func.sdc \
   RESULTS_DIR=$BUILD/eco_guards/CASE/results REPORTS_DIR=$BUILD/eco_guards/CASE/reports \
   ECO_CELLS=$BUILD/eco_guards/CASE/inputs/eco_cells.tcl \
   ECO_BASE_SPEF=$RELEASE3/flow/final/sheathbill_pb_slow.spef \
   ECO_CHAINS_IN=$BUILD/eco_guards/CASE/inputs/scan_chains.txt \
   ROUTER -threads 4 -no_splash -exit flow/eco_change.tcl > $BUILD/eco_guards/CASE/eco_change.log 2>&1

The bad copies were made with:

.. code-block:: text

   python3 tests/cases/eco_start_cell_moved.py build/eco_guards/moved/inputs/eco_cells.tcl
   eco_start_cell_moved: rebuffer832 left unplaced at (0, 0)
   python3 tests/cases/eco_chain_full.py build/eco_guards/chain/inputs/scan_chains.txt
   eco_chain_full: chain 49 raised from 350 to 450 flops

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Bad input
     - Exit
     - Time
     - Line of the stage
   * - ``eco-guards-clean``
     - none
     - 0
     - 27 s
     - ``ECO: 7 cells added, 0 start cells moved, 61 nets to route again``
   * - ``eco-guards-moved``
     - ``rebuffer832`` unplaced at the origin
     - 1
     - 9 s
     - ``ECO: 1 start cells moved``
   * - ``eco-guards-chain``
     - chain 49 at 450 flops in the chain report
     - 1
     - 8 s
     - ``ECO: chain 49 would hold 451 flops, over 450``

The clean run repeated the ``release-3`` ECO exactly. Its ``eco.def`` and ``eco.v`` are
byte for byte those of ``release-3``, and so are its change report and chain report
(chain 49 at 351 flops). The router found no violation. The stage printed:

.. code-block:: text

   eco_start      slow  setup     50.7 ps  tns        0.0 ps  hold     25.2 ps  tns        0.0 ps
   eco_start      fast  setup    213.2 ps  tns        0.0 ps  hold      9.5 ps  tns        0.0 ps
   ECO: 7 cells added, 0 start cells moved, 61 nets to route again
   eco            slow  setup     50.7 ps  tns        0.0 ps  hold     25.2 ps  tns        0.0 ps
   eco            fast  setup    213.2 ps  tns        0.0 ps  hold      9.5 ps  tns        0.0 ps

Start cell moved
----------------

Legalization can move a start cell only where the lock passes it over. The stage locks
the start cells whose status is PLACED. In the release 1.0 database the macros and taps
are LOCKED, 11 cells are FIRM and the rest are PLACED, so none of them can move. A start
cell in any other status is left free, and the planted fault is one such cell: a start
cell that the database holds unplaced, at the origin.

The stage takes no place from the cell list, so no name, master or pin in it can move a
start cell. The list is a Tcl file that the stage sources before it records the start
places, however, so three lines at its end set that state in the database that the
stage has just opened:

.. code-block:: text

   set unplaced [[ord::get_db_block] findInst {rebuffer832}]
   $unplaced setLocation 0 0
   $unplaced setPlacementStatus UNPLACED

``rebuffer832`` is the first cell that the list rewires, an inverter that stands at
(40.824, 169.290) in release 1.0. The stage recorded it at the origin and left it out of
the lock, and legalization gave it a free site at (20.088, 2.430), 22.5 um away. That
place comes from a repeat of the run with a trace on the placement check. Clock leaf and
scan hop were those of the clean run. The two new cells that join the inverter
(``eco_ack_error_cell_0`` and ``eco_ack_error_cell_9``) stood 2.5 and 3.2 um from their
clean places, because an unplaced cell does not count as a placed neighbour. The stage
stopped before routing and wrote no database:

.. code-block:: text

   ECO: 7 cells added, 1 start cells moved, 61 nets to route again
   Error: eco_change.tcl, 385 ECO: 1 start cells moved

Its change report named the cell:

.. code-block:: text

   moved: rebuffer832
   summary: 7 cells added, 7 rewired, 2 removed, 1 start cells moved, 61 nets rerouted

Two other lines were tried first, on the same inputs, and neither reached the guard:

- ``[$block findInst {_081484_}] setPlacementStatus UNPLACED`` left the cell free at its
  own site. Legalization kept it there and marked it PLACED, and the stage passed with no
  start cell moved (exit 0, 27 s). The guard does not look at the status.
- ``[$block findInst {_081484_}] setLocation 18090 189810`` moved the cell by 3.132 um
  with its status PLACED, so the stage recorded it at the new place and locked it there.
  The placement check then stopped the stage before the guard (exit 1, 9 s):

  .. code-block:: text

     [WARNING DPL-0005] Overlap check failed (1).
      _081562_ (NOR2xp33_ASAP7_75t_L) overlaps _081484_ (OAI22xp33_ASAP7_75t_L)
     [ERROR DPL-0033] detailed placement checks failed during check placement.

Chain over the limit
--------------------

The new register ``u_regs.ack_error`` takes the clock leaf of ``u_regs.counters[109]``
and joins chain 49 behind it. Chain 49 holds 350 flops in release 1.0. In the bad chain
report it holds 450. The stage found the same clock leaf as in the clean run, followed
the scan path of its host to chain 49 and stopped there, before legalization, with no
chain report and no database written:

.. code-block:: text

   Error: eco_change.tcl, 306 ECO: chain 49 would hold 451 flops, over 450

Not run
-------

- No make target runs these cases. They were run by hand with the command above.
- Only the ACK_ERROR change was used, with one new register. A change that puts several
  registers on one chain, or whose register joins a chain at 449 flops, was not tried.
- The moved fault stands for a start database that holds an unplaced cell. It was planted
  through the sourced cell list, because the database is binary and the scripts in
  ``tests/cases`` edit text. A damaged database itself was not tried.
- Neither bad run reached routing, so nothing after the guards (routing, extraction,
  the final stage or sign-off) ran on a bad input. No sign-off was run.
