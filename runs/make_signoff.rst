make signoff from a clean checkout: clean runs 1 and 2
========================================================

Clean run 1
-----------

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit ebd2d88
with an empty build folder (a new folder under ``/var/cache``) and an empty
HOME, started with ``env -i``. Commit ebd2d88 runs the level steps in one
make with four jobs side by side (7 cores a sign-off run), so the partitions'
sign-offs and ECO rounds ran while the top was built. In the clone, signoff
found nothing to compare the project's lock files with, so every sign-off of
this run reads ``lock`` as not applicable; the same committed lock files pass
``lock`` in the runs made from the working tree (the release runs in
``runs/README.rst`` and top 1,000 ps sign-off 2).

What it rebuilt
~~~~~~~~~~~~~~~

Synthesis gave the same netlist at every level as the working tree's build
(``cmp`` of ``synth.v``). Every partition stage ran again, since their stage
hashes had changed with the shared scripts (see ``runs/README.rst``). The
results are byte-identical to the databases that bank sign-off 8, sampling
sign-off 8 and the partitions' 1,000 ps sign-offs judged:

- ``cmp`` of ``final.def``: both partitions at 1,040 ps and after their
  1,000 ps rounds equal the working tree's, and so do their Liberty views
  at SS, TT and FF; the GDS files differ in their header's dates;
- the placement and tree summaries of both partitions and the top's
  placement and scan chain reports are equal;
- the partitions' ECO rounds printed the same figures as before: bank 64
  swapped, setup +5.65 ps after the round; sampling 273 swapped, SLVT 10.2%.

Steps finished in run 1
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
   * - ``signoff-rcu_bank``
     - SIGNOFF PASS rcu_bank, 27 passed (lock, frozen, antenna, rebuilt,
       levels, faults, record not applicable)
   * - ``signoff-rcu_sample``
     - SIGNOFF PASS rcu_sample, 26 passed
   * - ``eco-signoff-rcu_bank``
     - SIGNOFF PASS rcu_bank_1000, 28 passed
   * - ``eco-signoff-rcu_sample``
     - SIGNOFF PASS rcu_sample_1000, 27 passed
   * - ``eco-check-rcu_bank``, ``eco-check-rcu_sample``,
       ``eco-check-selftest``
     - passed

The figures that these runs wrote to the clone's ``runs/signoff.csv`` equal
the committed rows of the four partition runs.

Stopped: out of memory in the top's route stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's route stage started at about 15:17 and gave the same router
figures as top back end 14 (16,164 violations after the first pass, 2,729
after the first optimization pass). At 16:30, in its second optimization
pass, the kernel's out-of-memory killer stopped it (``Out of memory: Killed
process ... (openroad.bin) ... anon-rss:16053956kB``), and make ended with
exit 2 after the partitions' steps above. The cause was our own load: the
two release runs of the top (``runs/release.rst``) had been started beside
it from the working tree, about 9 GB each with their DRC processes, on a
machine of 47 GB. Nothing in ``make signoff`` itself ran the two top
sign-offs beside the top's route: they run only after the top's finish
stage.

The top's back end was started again at 17:43 in the same clone (``make
backend-rcu_top``), from its route stage, since the stages before it had
kept their hashes. The route stage finished at 18:40 (its stamp) with the same
router figures as top back end 14 in all 25 passes and the same route
summary (``reports/route_summary.txt``), and the finish stage started. The
session's stop ended that finish stage, so run 1 gave no last line. Every
back-end stage is kept by the hash of its inputs, so the next ``make
signoff`` in the same clone goes on from the top's last finished stage;
the partitions' sign-offs run again, since they are not kept.

Next runs on this machine: leave at least 20 GB free for the top's route
and finish stages, and run at most one other top sign-off beside them.

Clean run 2: SIGNOFF PASS at every level, ``signoff: 14 passed, 0 failed``
--------------------------------------------------------------------------

The same clone, brought to commit 8fe0b41 with ``git pull`` (the commits
after ebd2d88 change the Makefile's ordering of the top's sign-offs and
records only) and moved beside the project's lock, so that ``lock`` is
judged. ``make signoff SIGNOFF_FLAGS=--record`` ran from 19:08 to 22:09
with ``env -i`` and a new empty HOME, on the build folder of run 1. Every
stage that run 1 had finished was kept by its input hashes (``inputs
unchanged``, from synthesis to the top's route stage); everything after
it ran: the top's finish stage, the top's ECO round, and all six sign-offs,
the ECO checks, the floorplan check and the own checks with their
self-tests.

What it built again, compared with the databases of the recorded sign-offs
(``cmp``):

- the top's ``final.def`` (finish stage, 19:56) is byte-identical to the one
  that top sign-off 8 judged;
- the top's 1,000 ps round printed the same figures as before (115 cells
  swapped, 6 resized, 0 added, 1 moved, 1 of a budget of 1,150, SLVT 4.0%),
  and its ``round1.def`` and ``final.def`` are byte-identical to the ones
  that top 1,000 ps sign-off 2 judged.

The make's own last lines:

.. code-block:: text

   SIGNOFF PASS rcu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rcu_bank_1000: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rcu_sample: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rcu_sample_1000: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rcu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: eco-check-rcu_top passed
   SIGNOFF PASS rcu_top_1000: 30 passed; not applicable: antenna, rebuilt, faults, record
   check-targets: RESULT placed cells, four banks, sampling partition and top 104305 against a plan of 110000 (-5.2%)
   flat-timing: 0 of 4 corner and mode runs failed
   own-checks: 4 passed, 0 failed
   own-checks-selftest: 4 passed, 0 failed
   signoff: 14 passed, 0 failed

``record`` is not applicable in these runs because ``--record`` writes the
figures instead of comparing them. The file that they wrote is
byte-identical to the committed ``runs/signoff.csv`` (``cmp``), so the
committed rows are the figures of this run. ``lock`` passes at every level
(2 of 2 items at 1,040 ps, 1 of 1 at 1,000 ps), ``frozen`` 6 of 6 at each
1,000 ps level and ``levels`` 2 of 2 at the top at both revisions.

.. list-table:: Figures of clean run 2 (setup at SS, hold at the worst corner, in ps)
   :header-rows: 1

   * - Configuration
     - Setup
     - Hold
     - Power, mW
     - Sign-off time
   * - ``rcu_bank``
     - +13.7
     - +5.1
     - 24.21
     - 19:08 to 19:17
   * - ``rcu_bank_1000``
     - +5.7
     - +5.1
     - 24.86
     - 19:08 to 19:17
   * - ``rcu_sample``
     - +11.8
     - +4.6
     - 11.44
     - 19:08 to 19:21
   * - ``rcu_sample_1000``
     - +5.2
     - +4.6
     - 11.90
     - 19:08 to 19:22
   * - ``rcu_top``
     - +5.9
     - +4.8
     - 120.89
     - 19:57 to 20:53
   * - ``rcu_top_1000``
     - +5.1
     - +4.2
     - 124.41
     - 21:00 to 21:55

Own checks in the same run, on the final databases: the floorplan check
passes at all three levels (1,170, 1,421 and 1,549 checks); the scan flush
passes on 4, 12 and 52 chains; the reset run passes in all five runs; flat
timing passes in all four corner and mode runs (+5.9 ps setup and +4.8 ps
hold at SS in ``func``, +14.2 ps on the worst path across the partitions'
pins); the target check passes (SLVT 11.3%, 10.1% and 4.0%, no top M7
shape near a reserved track, 104,305 placed cells). Each check's self-test
fails on its planted bad input, as it must.

Run 1 and run 2 together are one build from an empty folder in a clean
checkout: run 1 built synthesis to the top's route stage, run 2 built the
rest; no stage was taken from the working tree's build. This is the run
that release 1.0 names (``README.rst``). A single uninterrupted run from
an empty folder has not been made; by the stage times of the two runs it
takes about six and a half hours on this machine: 12:55 to 15:17 in run 1
up to the top's clock tree, 17:43 to 18:40 for the top's route stage when
it ran again, and 19:08 to 22:09 for run 2.
