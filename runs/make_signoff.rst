make signoff from a clean checkout: clean run 1
================================================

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
---------------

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

Steps finished in this session
------------------------------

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
-----------------------------------------------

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
kept their hashes. The route stage finished at about 18:55 with the same
router figures as top back end 14 in all 25 passes and the same route
summary (``reports/route_summary.txt``), and the finish stage started. That
stage had not finished when this record was written, and ``signoff-rcu_top``,
the top's ECO round, ``eco-signoff-rcu_top``, ``eco-check-rcu_top`` and the
floorplan and own checks had not run. So ``make signoff``
from a clean checkout has not yet given its last line, and release 1.0 is
not made. Every back-end stage is kept by the hash of its inputs, so the
next ``make signoff`` in the same clone goes on from the top's last
finished stage; the partitions' sign-offs run again, since they are not
kept.

Next runs on this machine: leave at least 20 GB free for the top's route
and finish stages, and run at most one other top sign-off beside them.
