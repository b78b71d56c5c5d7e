rcu_sample at 1,000 ps: ECO round 1
====================================

The sampling partition's second stepping runs at 1,000 ps. Like the bank's, it
is made by ECO rounds on the signed-off 1,040 ps layout (sampling sign-off 8),
which is left as it is. The rounds are ``eco/rcu_sample_N.tcl``, run in order
by ``make eco-rcu_sample`` into ``build/eco/rcu_sample``. The revision is signed
off with ``signoff/rcu_sample_1000.toml``, whose limits are the locked sampling
limits with a 1.000 ns period and 30 ps of setup uncertainty, and whose
``[frozen]`` table compares the result with the 1,040 ps database. Over all
rounds together at most 929 cells may be added or moved (3% of the 30,970
cells of sign-off 8), and SLVT may reach 25% of the cells. Slack is in ps.

Starting point
--------------

The round's start run is the 1,000 ps configuration with ``--only timing`` on
the unchanged database (1,000 ps timing run 0)::

   FAIL  slack        29 of 30 items passed, 255 s
           fail setup/func/SS: -0.027032 ns (at least 0), u_normal.unit[20]/QN to u_normal.half_upper[45]/D; 124 of 9384 endpoints miss, by 1.005 ns in all
   figures: period_ns=1 setup_slack_ns=-0.027032 hold_slack_ns=0.004592

As on the bank, register-to-register paths lose 38.8 ps against 1,040 ps and
port paths 10.8 ps, since their budgets are 70% of the cycle. Only SS fails
(TT +80.3, FF +102.6). We read the 124 failing endpoints in an OpenROAD
session on the parasitics of timing run 0 (it gave the same -27.03 ps) and
grouped them by the unit whose arithmetic they cross:

.. list-table::
   :header-rows: 1

   * - group
     - start, end
     - endpoints
     - worst
     - SLVT gates
   * - normal, vector length
     - ``u_normal.unit``, ``pair_carry``, ``half_upper`` to ``half_upper``,
       ``half_lower``, ``half_sum_high``, ``square_xq``, ``square_yq``
     - 22
     - -27.0
     - 55%
   * - interpolation
     - ``u_interp.weight_even_y``, ``y_south`` to ``y_south``, ``y_north``,
       ``smp_value``
     - 7
     - -26.7
     - 88%
   * - gather
     - ``grd_x_q``, ``grd_y_q``, ``grd_z_q``, ``gradient_y`` and the refine's
       ``valid_q`` to ``u_gather.sum_*``, ``gradient_*``, ``range_nvalid``
     - 15
     - -26.6
     - 44%
   * - normal, reciprocal
     - ``u_normal.u_reciprocal.pipe`` (``triple_q``, ``divisor_q``,
       ``quotient_q``, ``payload_q``) to ``remainder_q``, ``product_high``,
       ``product_low``
     - 30
     - -16.3
     - 40%
   * - refine, fraction divider
     - ``u_refine.u_fraction`` (``prepare_*``, ``triple_q``, ``remainder_q``,
       ``divisor_q``, ``quotient_q``), ``tag_prev_*_q`` to ``remainder_q``,
       ``product_*``, ``operand_*``, ``advance_step``
     - 39
     - -15.8
     - 23%
   * - normal, inverse square root
     - ``u_normal.u_isqrt.pipe`` (``root_q``, ``radicand_q``) to
       ``triple_q``, ``remainder_q``
     - 11
     - -14.2
     - 48%

The last column is the SLVT share of the gates on the group's failing paths.
The groups differ in how far their gates have been pushed, but every one of
the 124 paths starts and ends at an RVT ``SDFHx1``. Its clock-to-output of 86
to 160 ps at SS is the slowest stage on each path, against 8 to 76 ps for a
gate (31 ps in the median). On the worst path, ``u_normal.unit[20]`` takes
100.1 ps and the capture flop's setup another 33.0 ps. Hold at FF has 4.6 ps
to spare, on a scan link within the reciprocal (``pipe[0].payload_q[5]`` to
``pipe[4].payload_q[41]/SI``), the same as at 1,040 ps.

Round 1
-------

The round uses the bank's threshold swaps unchanged: the worst path that still
has a cell to swap gets its slowest stage one flavour faster, until every
endpoint has 5 ps, and a swap that takes hold under the start's own 4.6 ps is
undone. Nothing is moved, resized or rerouted. On sign-off's parasitics of
the start::

   eco: rcu_sample round 1 start: setup at SS -27.03 ps (TNS -1004.77 ps, 124 endpoints), hold at FF 4.59 ps
   eco: threshold swaps RVT to LVT 273, LVT to SLVT 12, 2 undone for hold (floor 4.59 ps)
   eco: rcu_sample round 1 edited, on sign-off's parasitics: setup at SS 5.22 ps (TNS 0.00 ps, 0 endpoints), hold at FF 4.59 ps
   eco: 0 nets lose their wires
   eco: added and moved since 1,040 ps: 0 of a budget of 929 (0.00% of 30970 cells, limit 3%)
   eco: SLVT 3151 of 30970 cells (10.2%, cap 25%)

Of the 273 changed cells, 269 are ``SDFHx1`` flops, 257 of them now LVT and 12
SLVT (six ``u_normal.unit`` bits, five in ``u_interp`` and ``grd_z_q[20]``).
The other four are gates taken to LVT: an ``XNOR2x2``, an ``XOR2x2``, the port
buffer of ``tag_cur_s[5]`` and one hold buffer (``hold5045``), whose swap kept
hold above the floor. By group the flops are:

.. list-table::
   :header-rows: 1

   * - group
     - flops swapped
   * - interpolation, with 14 ``rsp_sx_q`` registers that feed its y sums
     - 76
   * - normal, vector length
     - 58
   * - normal, reciprocal
     - 51
   * - refine, fraction divider
     - 32
   * - gather
     - 31
   * - normal, inverse square root
     - 21

``u_normal.unit[20]`` went to SLVT, from 100.1 to 56.7 ps, and its path to
``half_upper[45]`` from -27.0 to +19.6 ps (in an OpenROAD session on the
parasitics of sign-off 1 below).

In a trial of the same swaps in a scratch session, the line after the swaps
read ``TNS -1197.98 ps, 0 endpoints`` with a worst slack of +5.22 ps. The
timer's running total of negative slack had drifted over the many swaps, and
it read 0.00 once arrivals and delays were invalidated. The round script
therefore invalidates them before ``eco_end`` reports. Worst slack and hold
did not move.

Sign-off
--------

``signoff run signoff/rcu_sample_1000.toml -j 4 --record`` on the round's
database (1,000 ps sign-off 1)::

   PASS  frozen       6 of 6 items passed, 176 s
   PASS  slack        30 of 30 items passed, 468 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=11.899 period_ns=1 setup_slack_ns=0.005212 hold_slack_ns=0.004592 ... eco_cells=0
   SIGNOFF PASS rcu_sample_1000: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

Every check passes. The worst setup path at SS is now an input,
``tag_prev_t[3]`` to ``tag_prev_t_q[3]`` (+5.2 ps), which the round left alone
because it already had 5 ps. The next are ``u_interp.weight_even_y[5]`` to
``y_south[15]`` (+5.2 ps) and two of the refine's products (+5.3 and +5.4 ps).
OpenROAD had given +5.22 ps on the start's parasitics, since no wire changed.

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off 8 (1,040 ps)
     - timing run 0 (1,000 ps)
     - sign-off 1 (1,000 ps)
   * - setup SS, TT, FF
     - +11.8, +91.1, +113.4
     - -27.0, +80.3, +102.6
     - +5.2, +84.6, +107.1
   * - output setup SS, TT, FF
     - +19.6, +68.6, +93.2
     - +8.8, +57.8, +82.4
     - +8.6, +58.2, +82.4
   * - hold SS, TT, FF
     - +18.6, +15.0, +4.6
     - +18.6, +15.0, +4.6
     - +12.7, +10.8, +4.6
   * - setup TNS at SS, failing endpoints
     - 0, 0
     - -1,004.8, 124
     - 0, 0
   * - cells swapped (flavour), resized (size)
     -
     -
     - 273, 0
   * - cells added, moved (of 929)
     -
     -
     - 0, 0
   * - RVT, LVT, SLVT cells (of 30,970)
     - 23,861, 3,970, 3,139
     -
     - 23,588, 4,231, 3,151
   * - SLVT share
     - 10.1%
     - 10.1%
     - 10.2%
   * - power, static drop
     - 11.4 mW, 0.29%
     -
     - 11.9 mW, 0.31%

The frozen figures of sign-off 1 count 273 cells resized (a flavour swap
counts as a resize there), 0 added, 0 moved, 0 removed and 0 nets rerouted,
and the goal ``eco_cells`` is 0 against 929. Most of the 0.46 mW of extra
power comes from the workload's clock at 1 ns: the workload's energy rose only
from 478.7 to 480.9 nJ, and leakage from 0.044 to 0.045 mW. Hold at SS and TT
fell by 4 to 6 ps, on paths that a swapped flop launches earlier or captures
with a longer hold time. FF hold stays at its 1,040 ps value.

The own checks of the revision (``make eco-check-rcu_sample``) found the supply
grid as in the 1,040 ps layout and the SLVT share under its cap::

   check-eco-grid: RESULT rcu_sample: 21033 supply shapes and 0 macros, 0 differences from build/rcu_sample/final.odb
   check-targets: RESULT rcu_sample from final.odb: 30970 cells, RVT 76.2%, LVT 13.7%, SLVT 10.2% (cap 25%, aim under 12%)

The partition views of this layout (``make eco-views-rcu_sample``) were
written for SS, TT and FF and gathered in ``build/eco/views`` next to the
bank's.

Open
----

- The sampling partition holds no macro, so the grid check compares only
  supply shapes here. Its self-test (a moved strap must fail) runs on the
  bank's layout and was not repeated for this level.
- Shift mode keeps its 1,040 ps SDC (10 ns), so only the function mode's
  constraints are new.
- The worst setup is now a port path (+5.2 ps), and output setup at SS has
  +8.6 ps. Both rest on the top giving the partition 70% of the cycle.
- The views have not yet been read by the top's round.

Sign-off again, and the release run
-----------------------------------

Make ran this round a second time before the top's round, since its
inputs' dates had moved. The DEF it wrote is the same,
but a GDS carries its dates in its header, so the top's ``levels`` check no
longer found a run of this level on the new file (top 1,000 ps sign-off 1,
``runs/rcu_top_eco.rst``). ``signoff run signoff/rcu_sample_1000.toml --record``
on the current files, at commit ebd2d88 (sampling 1,000 ps sign-off 2),
gives SIGNOFF PASS, 28 passed, with +5.2 ps setup and +4.6 ps hold at SS and FF as before, and its
figures equal the recorded rows. The release run, ``signoff run
signoff/rcu_sample_1000.toml --release`` on the same files, gives SIGNOFF PASS,
29 passed, ``record`` and ``lock`` among them.
