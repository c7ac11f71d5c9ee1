Mutant proofs with patience
===========================

The release run left six mutants that survived every bench run. The command tries to
prove each survivor free of effect and replaces it when the proof succeeds, but on this
block the proof had stopped after 20 s of CPU time without an answer. We ran the mutant
check once more with patience 15 to give the proof time. The base configuration was left
as it is. ``signoff/sheathbill_pb-proof.toml`` includes it and adds only the name and the
patience.

.. code-block:: text

   signoff run signoff/sheathbill_pb-proof.toml --only mutants -j 4 --out build/signoff/mutants_proof

The run (``make mutants-proof``) took 560 s for the check on 4 cores and ended with
``SIGNOFF PARTIAL``, since only the mutants were run. The check passed:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 560 s
   all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
   control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

Every mutant has the same verdict as in the release run, and 12 more were set aside by
rule and redrawn in both runs.

Result
------

Patience did not reach the proofs. The command lines in ``mutants/proofs/`` still limit
the no-effect proof to 20 s of CPU time and the set-aside analysis to 32 s, exactly as in
the release run at patience 1. The last proof started 20 s before the check ended, and the
logs of the undecided proofs are empty:

.. code-block:: text

   prlimit --cpu=20 --core=0 yosys-abc -c 'read_blif proof104.blif; ... dprove -r -m -j -F 2 -V 0 -A 8 -E 500'
   prlimit --cpu=32 --core=0 yosys-abc -c 'read_blif spread104.blif; ... pdr'
     6 : 0 53 29 44 61 13 236       24  1321     22.04 sec

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - No-effect proof
     - Set-aside analysis
     - Verdict
   * - 3 (all)
     - bank 2 merge-register clock gate on an inverted clock
     - difference found at once
     - difference in cycle 0
     - survived
   * - 4 (all)
     - ``u_apb.armed`` takes its complement while the request is seen high
     - stopped at 20 s, no answer
     - difference in cycle 10
     - survived
   * - 23 (all)
     - bank 1 tag row bit 168 written back as 0
     - stopped at 20 s, no answer
     - stopped at 32 s at frame 4
     - survived
   * - 26 (all)
     - ingress write age reset to 4 instead of 0
     - stopped at 20 s, no answer
     - stopped at 32 s, no answer
     - survived
   * - 93 (control)
     - bank 0 tag macro enabled in every cycle
     - stopped at 20 s, no answer
     - stopped at 32 s, no answer
     - survived
   * - 104 (control)
     - ``u_apb.armed`` set while the request is seen high instead of low
     - stopped at 20 s, no answer
     - stopped at 32 s at frame 6
     - survived

=========================  =============  =============
Figure                     Patience 1     Patience 15
=========================  =============  =============
caught, all                26 of 30       26 of 30
caught, control            18 of 20       18 of 20
proved equivalent          1              1
set aside                  1              1
survivors decided          1 of 6         1 of 6
proof CPU limit            20 s           20 s
set-aside CPU limit        32 s           32 s
=========================  =============  =============

The only survivor that the analysis decides is mutant 3, and it is decided against
replacement. The proof has no delays, so the clock gate on the inverted clock shows as a
change in when the merge register loads. The other five stay undecided. They remain on
the survivor list of the testbench with their reasons.

Open
----

- The proofs of mutants 4, 23, 26, 93 and 104 and the set-aside analysis of 23, 26, 93
  and 104 were not decided. Since patience leaves the CPU limits as they are, no second
  run with a larger patience was made.
- We did not try patience in the base configuration, which must stay unchanged.
- The mutant bars are met without these survivors, so nothing is pending.
