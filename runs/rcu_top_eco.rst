rcu_top at 1,000 ps: ECO round 1
================================

The top's second stepping runs at 1,000 ps and starts from its signed-off
1,040 ps layout (top back end 14 with the finish stage of commit ceec702, top
sign-off 8), which stays as it is. The round is ``eco/rcu_top_1.tcl``; make
runs it with ``make eco-rcu_top`` into ``build/eco/rcu_top``, on the
partitions' 1,000 ps timing models in ``build/eco/views``. The revision is
signed off with ``signoff/rcu_top_1000.toml``: the locked top limits with a
1.000 ns period, 30 ps of setup uncertainty and the port budgets scaled with
the period, and a ``[frozen]`` table that compares the result with the 1,040
ps database. Over all rounds at most 1,150 cells may be added or moved (3% of
the 38,355 cells of top back end 14), and SLVT may reach 25% of the cells.

This round ran with the commands of the make recipe (``eco/eco.mk``), started
by hand, since make would first have run the partitions' rounds again (their
inputs' dates had moved, their content had not). Slack is in ps.

Starting point
--------------

The round's start run is the 1,000 ps configuration with ``--only timing`` on
the unchanged database (``build/eco/rcu_top/round1_start.log``)::

   fail setup/func/SS: -0.032895 ns (at least 0), u_table.ready[6]/QN to u_arbiter.issue_pos_x[4]/D; 47 of 20526 endpoints miss, by 0.6598 ns in all
   fail output_setup/func/SS: -0.008452 ns (at least 0), u_bank1/scan_out[2] to scan_out[6]; 1 of 141 endpoints miss, by 0.008452 ns in all
   figures: period_ns=1 setup_slack_ns=-0.032895 hold_slack_ns=0.004783

The misses are in the ray loop's issue stages (the ray table's ready flags
into the arbiter's pick, the step unit's length and move arithmetic), on the
result queue's gate enables and fill count from ``result_ready``, and on one
partition scan output. They were not grouped further than this.

The round
---------

Threshold swaps as on the partitions (``eco_faster_paths 5 5``), then, for
what the swaps cannot reach, ``repair_timing`` with size-up moves alone::

   eco: rcu_top round 1 start: setup at SS -32.89 ps (TNS -677.21 ps, 48 endpoints), hold at FF 6.94 ps
   eco: threshold swaps RVT to LVT 91, LVT to SLVT 28, 4 undone for hold (floor 4.78 ps)
   eco: no cell left to swap on the path to u_queue.u_result_gate.u_icg/ENA (-10.41 ps)
   eco: no cell left to swap on the path to u_queue.filled[4]/D (-4.91 ps)
   [INFO RSZ-0051] Resized 8 instances: 8 up, 0 up match, 0 down, 0 VT
   eco: rcu_top round 1 edited, on sign-off's parasitics: setup at SS 2.69 ps (TNS 0.00 ps, 0 endpoints), hold at FF 5.10 ps
   eco: round 1: 115 cells swapped, 6 resized, 0 added, 1 moved, 0 removed
   eco: added and moved since 1,040 ps: 1 of a budget of 1150 (0.00% of 38355 cells, limit 3%)
   eco: SLVT 1545 of 38355 cells (4.0%, cap 25%)

The 12 nets of the resized cells were routed again; the router's violations
went 113, then down to 1 and 0 (about 50 minutes over the whole die at 4
threads, while top sign-off 8 shared the machine).

Result
------

``signoff run signoff/rcu_top_1000.toml --only timing`` on the round's
database (``build/signoff_rcu_top_1000_timing.log``, 12 minutes)::

   figures: period_ns=1 setup_slack_ns=0.005081 hold_slack_ns=0.00418 timed_endpoints=41334 ...
   SIGNOFF PARTIAL rcu_top_1000 (not signed off): 8 passed; not run: lock, design, bench, ...

Parasitics, electrical, slack, corners, clocks (port-register skew and
clock slew), exceptions, constrained and sdc pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1,040 ps layout at 1,000 ps
     - after round 1
   * - setup at SS, func
     - -32.9 (48 endpoints)
     - +5.1
   * - hold at SS / TT / FF
     - +4.8 / +9.5 / +6.3
     - +5.1 / +8.4 / +4.2
   * - cells swapped, resized, added, moved
     -
     - 115, 6, 0, 1 (1 of 1,150 against 3%)
   * - SLVT share
     - 4.0%
     - 4.0%

``make``'s grid check of the revision (``scripts/check_eco_grid.tcl``) finds
0 differences in 70,616 supply shapes and 5 macros from the 1,040 ps
database, and the target check passes on the round's database (SLVT 4.0%, no
top M7 shape near a reserved track).

Full sign-off
-------------

Both runs were ``signoff run signoff/rcu_top_1000.toml --record`` on the
round's database (the commands of ``make eco-signoff-rcu_top``, run by hand
for the reason above), at commit ebd2d88.

Top 1,000 ps sign-off 1 (8 cores, 1 h 42 min, while the clean run of
``make signoff`` shared the machine) gave SIGNOFF FAIL on one check::

   FAIL  levels       0 of 2 items passed, 0 s
           fail rcu_bank: no run of its own has judged this GDS; see 'signoff help levels'
           fail rcu_sample: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL rcu_top_1000 (not signed off): 29 passed; failed: levels; ...

The partitions' 1,000 ps GDS files had been written again when make ran
their rounds a second time (their inputs' dates had moved): the DEF is the
same, but a GDS carries its dates in its header, so it was no longer the file
that their own 1,000 ps sign-offs had judged. Without a judged run the top
also counted no power for them (13.1 mW). Their sign-offs were run again on
the current files (``rcu_bank_1000`` 29 passed and ``rcu_sample_1000`` 28
passed, SIGNOFF PASS, the same figures as recorded), and then the top's.

Top 1,000 ps sign-off 2 (7 cores, 81 minutes, recorded) gives **SIGNOFF
PASS**::

   PASS  frozen       6 of 6 items passed, 437 s
   PASS  slack        30 of 30 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 4884 s
   PASS  levels       2 of 2 items passed, 0 s
   figures: ... power_mw=124.41 period_ns=1 setup_slack_ns=0.005081 hold_slack_ns=0.00418 ... eco_cells=1
   SIGNOFF PASS rcu_top_1000: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - Top 1,000 ps sign-off 2
   * - setup at SS, func
     - +5.1 ps, ``u_step.scale_digits[13]`` to ``u_step.decide_product[11]``
   * - hold at SS / TT / FF, func
     - +5.1 / +8.4 / +4.2 ps; shift mode the same at SS and FF
   * - port-register skew, clk, at SS / TT / FF
     - 39.7 / 24.8 / 27.4 ps (at most 50)
   * - clock slew at TT
     - 54.5 ps (at most 60), 0 of 8,706 pins over
   * - frozen
     - ports, pins, pin order, outline, logic and clock tree unchanged; 121
       cells resized (threshold swaps count here), 1 moved, 0 added, 37
       nets routed again
   * - IR drop
     - 0.94% on VDD, 1.06% on VSS (at most 1.3%)
   * - routing, LVS
     - 0 shorts, 0 opens, 0 router violations
   * - DRC
     - clean on 183 of 912 windows; 65,230 markers in 15 rules that stock
       blocks break too, not judged
   * - power
     - 124.4 mW, each bank copy with the 24.86 mW and the sampling partition
       with the 11.9 mW of its own 1,000 ps run

Hand-off views of the revision: ``make BACK_UPSTREAM=0 handoff-1000-rcu_top``
writes them from the round's database into ``build/handoff_1000/rcu_top``,
with the partitions' 1,000 ps timing models, and reads each SDC back on the
netlist::

   handoff-check: rcu_top func at SS reads cleanly, worst slack 5.1 ps setup, 5.1 ps hold
   handoff-check: rcu_top func at TT reads cleanly, worst slack 104.9 ps setup, 8.4 ps hold
   handoff-check: rcu_top func at FF reads cleanly, worst slack 166.7 ps setup, 4.2 ps hold
   handoff-check: rcu_top shift at SS reads cleanly, worst slack 576.1 ps setup, 23.6 ps hold

The func slacks equal the timing run's and those of top 1,000 ps sign-off 2.
