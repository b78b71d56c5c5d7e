Release runs
============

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
