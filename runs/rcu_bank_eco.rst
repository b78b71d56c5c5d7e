rcu_bank at 1,000 ps: ECO round 1
==================================

The bank's second stepping runs at 1,000 ps instead of 1,040 ps. It is made by
ECO rounds on the signed-off 1,040 ps layout (bank sign-off 8), which itself
stays as it is. The rounds are ``eco/rcu_bank_N.tcl``, run in order by
``make eco-rcu_bank`` into ``build/eco/rcu_bank``. Sign-off of the revision is
``signoff/rcu_bank_1000.toml``, whose limits are the locked bank limits with a
1.000 ns period and 30 ps of setup uncertainty, and whose ``[frozen]`` table
compares the result with the 1,040 ps database. A round may add or move at
most 262 cells over all rounds together (3% of the 8,745 cells of sign-off 8),
and SLVT may reach 25% of the cells. Slack is in ps.

Starting point
--------------

The 1,000 ps configuration was first run with ``--only timing`` on the
unchanged database (1,000 ps timing run 0)::

   FAIL  slack        35 of 36 items passed, 74 s
           fail setup/func/SS: -0.025015 ns (at least 0), s7_x_sum[3]/QN to s8_x_term[16]/D; 15 of 2049 endpoints miss, by 0.09882 ns in all
   figures: period_ns=1 setup_slack_ns=-0.025015 hold_slack_ns=0.005079

Reg-to-reg paths lose 38.8 ps against 1,040 ps (the period less the smaller
uncertainty), port paths only 10.8 ps, since their budgets are 70% of the
cycle. Only SS fails (TT +95.5, FF +142.9). The fifteen failing endpoints
fall into five groups, all long arithmetic paths:

.. list-table::
   :header-rows: 1

   * - group
     - start, end
     - endpoints
     - worst
   * - gradient x term
     - ``s7_x_sum`` to ``s8_x_term``
     - 1
     - -25.0
   * - gradient outputs
     - ``s8_x_term``, ``s8_sample`` to ``grd_x``, ``grd_y``, ``grd_z``
     - 7
     - -15.9
   * - response sx
     - ``s7_difference`` to ``rsp_sx``
     - 4
     - -7.1
   * - row-weight products
     - ``s5_row_weight_z`` to ``s6_product_low``, ``s6_product_high``
     - 2
     - -4.0
   * - memory read
     - ``u_voxel_even_high.u_ram`` to ``s7_x_sum``
     - 1
     - -3.3

The x term is already SLVT in 31 of its 33 gates, but every path starts and
ends at an RVT ``SDFHx1``, whose clock-to-output takes 98 ps at SS, and the
other groups still have RVT and LVT gates (17 of the 22 gates on the worst
row-weight path are RVT). Hold at FF has 5.1 ps to spare, on a memory write-data input.

Round 1
-------

The round swaps threshold flavours along the failing paths and nothing else.
The worst path that still has a cell to swap gets its slowest stage one
flavour faster, until every endpoint has 5 ps; a swap that takes hold under
5 ps is undone. On sign-off's parasitics of the start::

   eco: rcu_bank round 1 start: setup at SS -25.01 ps (TNS -98.82 ps, 15 endpoints), hold at FF 5.08 ps
   eco: threshold swaps RVT to LVT 64, LVT to SLVT 1, 0 undone for hold (floor 5 ps)
   eco: rcu_bank round 1 edited, on sign-off's parasitics: setup at SS 5.65 ps (TNS 0.00 ps, 0 endpoints), hold at FF 5.08 ps
   eco: added and moved since 1,040 ps: 0 of a budget of 262 (0.00% of 8745 cells, limit 3%)
   eco: SLVT 990 of 8745 cells (11.3%, cap 25%)

Since the launch flop is the slowest stage on every path, 60 of the 64
changed cells are flops: 59 ``SDFHx1`` to LVT and ``s7_x_sum[3]`` to SLVT
(98.0 to 55.4 ps, and its path from -25.0 to +20.5 ps, in an OpenROAD session
on the parasitics of sign-off 2 below). The other four are
gates (``XNOR2x2``, ``OR3x1``, ``OA211x2``, ``BUFx2``) to LVT.

The first build of the round opened the incremental global route before the
swaps, as the finish stage does. The global router then took every net of a
swapped cell for changed and, at ``-end_incremental``, took its wires away,
although a swap keeps the cell's outline, pins and wires. The round routed
nothing more, and the full sign-off of that database (1,000 ps sign-off 1)
found the nets open::

   fail SS: 203 of 9514 loaded nets have no or partial parasitics (unrouted or open?): _00005_, _00006_, ...
   fail opens: 203 of 9529 nets open: _00607_ (_07130_/A2 on M1 at 113.211 32.283 um does not reach _06766_/A), ...
   SIGNOFF FAIL rcu_bank_1000 (not signed off): 23 passed; failed: routing, power, ir, lvs, parasitics, slack, record

Swaps are now made before the incremental route is opened, and a round routes
every net that has lost its wires and fails if any is left without. The same
run failed ``power`` as well, because the bench ran its clock at the
1,040 ps of the design file; the configuration now passes the workload
``+period_ns=1.0``. The rebuilt round changes no wire (its DEF's nets equal
the 1,040 ps DEF's), and the fill is placed again around the swapped cells.

Sign-off
--------

``signoff run signoff/rcu_bank_1000.toml -j 6`` on the round's database
(1,000 ps sign-off 2)::

   PASS  frozen       6 of 6 items passed, 68 s
   PASS  slack        36 of 36 items passed, 73 s
   PASS  goals        2 of 2 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for rcu_bank_1000: run once with --record, and commit it
   figures: ... power_mw=24.859 period_ns=1 setup_slack_ns=0.0057 hold_slack_ns=0.005079 ... eco_cells=0
   SIGNOFF FAIL rcu_bank_1000 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Every check of the layout, timing and function passes. The worst setup path
is now ``s8_sample[4]`` to ``grd_z[13]`` (+5.7 ps), and the x term has +6.5 ps
(from ``s7_x_sum[4]``).

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off 8 (1,040 ps)
     - timing run 0 (1,000 ps)
     - sign-off 2 (1,000 ps)
   * - setup SS, TT, FF
     - +13.7, +106.3, +153.7
     - -25.0, +95.5, +142.9
     - +5.7, +96.8, +143.1
   * - hold SS, TT, FF
     - +19.9, +13.5, +5.1
     - +19.9, +13.5, +5.1
     - +19.9, +11.7, +5.1
   * - setup TNS at SS, failing endpoints
     - 0, 0
     - -98.8, 15
     - 0, 0
   * - cells swapped (flavour), resized (size)
     -
     -
     - 64, 0
   * - cells added, moved (of 262)
     -
     -
     - 0, 0
   * - RVT, LVT, SLVT cells (of 8,745)
     - 6,264, 1,492, 989
     -
     - 6,200, 1,555, 990
   * - SLVT share
     - 11.3%
     - 11.3%
     - 11.3%
   * - power, static drop
     - 24.2 mW, 0.40%
     -
     - 24.9 mW, 0.41%

The frozen figures of sign-off 2 count 64 cells resized (signoff counts a
flavour swap as a resize), 0 added, 0 moved and 0 nets rerouted, and the goal
``eco_cells`` (cells added plus moved) is 0 against 262. The own checks of the
revision (``make eco-check-rcu_bank``) found the supply grid and the macros as
in the 1,040 ps layout, and the SLVT share under its cap::

   check-eco-grid: RESULT rcu_bank: 25635 supply shapes and 5 macros, 0 differences from build/rcu_bank/final.odb
   check-targets: RESULT rcu_bank from final.odb: 8745 cells, RVT 70.9%, LVT 17.8%, SLVT 11.3% (cap 25%, aim under 12%)

The grid check failed, as it must, on a copy of the 1,040 ps layout with one
M6 strap of VDD moved by a track (``make eco-check-selftest``)::

   check-eco-grid: FAIL supply shape of the start missing: VDD M6 1080 89313 158760 89601
   check-eco-grid: FAIL supply shape not in the start: VDD M6 1080 89377 158760 89665

Open
----

- ``record`` failed in 1,000 ps sign-off 2 until the revision's figures were
  in ``runs/signoff.csv``; they were recorded in a later run with the same
  figures (commit 3df6f33).
- Shift mode keeps the 1,040 ps revision's SDC (10 ns), so only the function
  mode's constraints are new.
- The round times with OpenROAD on sign-off's parasitics of its start, and the
  sign-off run agreed with it within 0.1 ps, since no wire changed. A round
  that resizes or adds cells will route again and should expect a larger gap.
- The partition views of this layout (``make eco-views-rcu_bank``) were
  written for the top's round but not yet read by it.

Sign-off again, and the release run
-----------------------------------

Make ran this round a second time before the top's round, since its
inputs' dates had moved. The DEF it wrote is the same,
but a GDS carries its dates in its header, so the top's ``levels`` check no
longer found a run of this level on the new file (top 1,000 ps sign-off 1,
``runs/rcu_top_eco.rst``). ``signoff run signoff/rcu_bank_1000.toml --record``
on the current files, at commit ebd2d88 (bank 1,000 ps sign-off 3),
gives SIGNOFF PASS, 29 passed, with +5.7 ps setup and +5.1 ps hold at SS and FF as before, and its
figures equal the recorded rows. The release run, ``signoff run
signoff/rcu_bank_1000.toml --release`` on the same files, gives SIGNOFF PASS,
30 passed, ``record`` and ``lock`` among them.
