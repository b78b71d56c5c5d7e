Release runs
============

Release 1.0: commit 8fe0b41
---------------------------

After clean run 2 of ``make signoff`` (``runs/make_signoff.rst``) had given
``signoff: 14 passed, 0 failed``, ``signoff run signoff/LEVEL.toml --release
-j 3`` (partitions) or ``-j 4`` (top) ran in the same clean clone of commit
8fe0b41, on the databases that the clean runs built, each into its own
``--out`` folder (``build/signoff_LEVEL_release``). The partitions' four
runs started at 19:24, once their sign-offs in clean run 2 had finished;
the top's 1,040 ps run started at 20:15, beside the top's ECO round, and
its 1,000 ps run at 21:29, after the top's 1,040 ps sign-off in the make.
Both top runs ran at ``nice 10`` under the make's own runs. None of them
writes a database or a view. Under the release bars an open item fails, and
``record`` compares each run's main figures with ``runs/signoff.csv``
(within 2%), here the rows that clean run 2 wrote.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
   * - ``rcu_bank``
     - SIGNOFF PASS, 29 passed (record 16 of 16, lock 2 of 2)
   * - ``rcu_sample``
     - SIGNOFF PASS, 28 passed (record 16 of 16, lock 2 of 2)
   * - ``rcu_bank_1000``
     - SIGNOFF PASS, 30 passed (record 17 of 17, lock 1 of 1, frozen 6
       of 6)
   * - ``rcu_sample_1000``
     - SIGNOFF PASS, 29 passed (record 17 of 17, lock 1 of 1, frozen 6
       of 6)
   * - ``rcu_top``
     - SIGNOFF PASS, 30 passed (record 17 of 17, lock 2 of 2, levels 2 of
       2; DRC done 5,515 s after the start)
   * - ``rcu_top_1000``
     - SIGNOFF PASS, 31 passed (record 18 of 18, lock 1 of 1, frozen 6
       of 6, levels 2 of 2; DRC done 5,661 s after the start)

Not applicable, as in the runs below: ``antenna``, ``rebuilt``, ``faults``,
``levels`` at the partitions, ``macros`` at the sampling partition and
``frozen`` at 1,040 ps.

Hand-off views of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make BACK_UPSTREAM=0 THREADS=4 handoff`` in the same clone (22:13 to
22:52, beside the top's 1,000 ps release run) built the hand-off views of
both revisions of all three levels from the databases of the clean runs
into ``build/handoff/LEVEL`` and ``build/handoff_1000/LEVEL``: GDS, LEF,
Liberty at SS, TT and FF (one session per corner), the netlist with and
without supply pins, SPEF and the SDC of both modes. Each SDC read back on
the netlist and SPEF at every corner, 36 of 36 ``reads cleanly`` lines; at
SS in ``func``:

.. code-block:: text

   handoff-check: rcu_bank func at SS reads cleanly, worst slack 13.7 ps setup, 19.9 ps hold
   handoff-check: rcu_sample func at SS reads cleanly, worst slack 11.8 ps setup, 18.6 ps hold
   handoff-check: rcu_top func at SS reads cleanly, worst slack 5.9 ps setup, 4.8 ps hold
   handoff-check: rcu_bank func at SS reads cleanly, worst slack 5.7 ps setup, 19.9 ps hold
   handoff-check: rcu_sample func at SS reads cleanly, worst slack 5.2 ps setup, 12.6 ps hold
   handoff-check: rcu_top func at SS reads cleanly, worst slack 5.1 ps setup, 5.1 ps hold

The last three lines are the 1,000 ps revision.

Two more DRC draws on the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's ``drc`` check runs the deck on 183 of the die's 912 windows of
10 um, drawn by the run. To look at more of the die, ``signoff run
signoff/rcu_top.toml --only drc --seed 2`` and ``--seed 3`` (``-j 7`` each,
23:16 to 00:09, own ``--out`` folders) ran on the release 1.0 GDS of the
1,040 ps top. Both pass (3 of 3 items); 63,584 and 62,228 markers lie in the
15 rules that stock blocks break too and are not judged. We did not read
which windows the three draws share, so together they cover at least 183
and at most 549 of the 912 windows. The 1,000 ps top's GDS was not drawn
again; its ECO round resized, swapped or moved 122 cells of that layout.

Release runs on the working tree's build
----------------------------------------

``signoff run signoff/LEVEL.toml --release`` applies the release bars: an
open item fails, and ``record`` compares the run's main figures with
``runs/signoff.csv`` (within 2%). These runs were made from the working tree
at commit ebd2d88 on the databases that make built stage by stage and that
the recorded sign-offs judged, each into its own ``--out`` folder
(``build/signoff_LEVEL_release``). They are not release 1.0, which needs
``make signoff`` from a clean checkout to pass first (``runs/make_signoff.rst``).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Database
     - Verdict
   * - ``rcu_bank``
     - bank sign-off 8
     - SIGNOFF PASS, 29 passed (record 16 of 16, lock 2 of 2)
   * - ``rcu_sample``
     - sampling sign-off 8
     - SIGNOFF PASS, 28 passed (record 16 of 16, lock 2 of 2)
   * - ``rcu_bank_1000``
     - bank 1,000 ps round 1
     - SIGNOFF PASS, 30 passed (record 17 of 17)
   * - ``rcu_sample_1000``
     - sampling 1,000 ps round 1
     - SIGNOFF PASS, 29 passed (record 17 of 17)
   * - ``rcu_top``
     - top back end 14 with the finish stage of ceec702 (top sign-off 8)
     - SIGNOFF PASS, 30 passed (record 17 of 17, levels 2 of 2)
   * - ``rcu_top_1000``
     - top 1,000 ps round 1 (top 1,000 ps sign-off 2)
     - SIGNOFF PASS, 31 passed (record 18 of 18, levels 2 of 2, frozen
       6 of 6)

Not applicable in each: ``antenna`` (the kit has no antenna rules),
``rebuilt`` (no committed view is listed), ``faults`` (no planted fault is
listed), ``levels`` at the partitions (they hold no hardened block),
``macros`` at the sampling partition (it holds no macro), and
``frozen`` at 1,040 ps.

The two top runs ran side by side with 6 cores each, about 80 minutes each.
With the top's route stage of clean run 1 of ``make signoff`` (16 GB) on the
machine as well, memory ran out and the kernel stopped that route stage
(``runs/make_signoff.rst``).
