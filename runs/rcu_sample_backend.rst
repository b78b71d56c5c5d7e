rcu_sample back end
===================

Runs of ``make scan-rcu_sample`` through ``make final-views-rcu_sample`` on 8 threads,
with the machine shared with other jobs. Slack is in ps, SS with setup and FF with
hold, from OpenROAD's estimates.

First placement, eight chains
-----------------------------

The placement of 00:05 (-48 ps WNS at placement) gave eight chains of 574 flops and
-68 ps after scan. The tree with the bank's settings (clusters of 16 within 20 um)
spread the register arrivals from 269 to 329 ps and left -57.9 ps after repair, on a
30-stage ripple carry in ``u_normal.sum_squares`` whose launch leaf was 39 ps later
than its capture leaf::

    313.6 ^ u_normal.pair_zq[0]/CLK (SDFHx1_ASAP7_75t_R)
   1338.0   data arrival time
    274.9   clock network delay at u_normal.sum_squares[31]/CLK
    -57.9   slack (VIOLATED)

Clusters of 12 flops within 15 um brought the arrivals within 293 to 318 ps. The
route of that placement was stopped when the partition moved to twelve scan ports.

Second placement, twelve chains
-------------------------------

The placement of 01:11 (+1.9 ps WNS) gave twelve chains of 391 or 392 flops.

.. list-table::
   :header-rows: 1

   * - step
     - setup SS
     - hold FF
   * - scan and port buffers
     - -25.2
     -
   * - tree, before repair
     - -56.7
     - -28.6
   * - tree, after repair (1,140 hold buffers)
     - +1.1
     - +11.2
   * - global route, before repair
     - -30.3
     - +8.8
   * - global route, after repair
     - -18.6
     - +8.9

Global routing had no overflow. The port buffers cost about 25 ps on the input paths,
whose budget leaves 30% of the cycle inside the partition. This run was given a setup
floor of -80 ps for detailed routing (``ROUTE_SETUP_FLOOR_PS``), so that the top would
get views whatever the estimate said. It was not needed: the estimate after repair was
-18.6 ps, inside the stage's own floor of -40 ps.

Detailed routing ended with no violation. The finish stage renamed 84 port nets apart
from their flops. The final database has 30,494 cells (4,510 um2) at 63.4% of the
core, and the routed view gives the clock pin 3.1 fF (2.1 pF in the placement view,
before the tree).

Sign-off
--------

``signoff run signoff/rcu_sample.toml -j 8 --record`` passed 25 checks and failed one
item of slack::

    fail hold/func/FF: -0.002318 ns (at least 0), rst_n to rst_n_q/D; 1 of 9384 endpoints miss

The input delay of ``rst_n`` refers to the register nearest the mean clock arrival,
which the routed tree clocks 24 ps before ``rst_n_q``. The route stage repaired hold
with an 8 ps margin on global-route estimates, and extraction took 10 ps off this
path. The miss stands in signoff/pending.

A hold round on extracted parasitics was first tried in the finish stage's own
session: extraction, one hold buffer from ``repair_timing -hold``, then an incremental
detailed route. The router climbed to 616,147 violations at 80% of its first pass,
because ``extract_parasitics`` drops the router's patches from the wires it reads, so
that run was stopped. The finish stage now extracts from a copy of the database in a
session of its own and reads the SPEF back. It read the same miss as sign-off::

    finish: hold at FF on extracted parasitics -2.33 ps, 1 hold buffers added

The buffer went in with only new cells free to move, and the incremental detailed
route (four passes, 18 minutes) ended with no violation. The next full run passed
every check but two items of slack, which only asked for the now empty pending rows
to be removed. Hold at FF is +5.5 ps, setup at SS +2.9 ps, and the other figures
above are unchanged (30,495 cells).

With the pending rows gone, ``signoff run signoff/rcu_sample.toml -j 8`` ended
``SIGNOFF PASS rcu_sample: 27 passed``.

Rebuild in a clean clone
------------------------

As for the bank, the sampling partition was rebuilt from synthesis to sign-off in a
clean clone with the scripts of commit 8219ab4 (``make BACK_UPSTREAM=1
signoff-rcu_sample``). Every stage summary and the sign-off figures equal those of
sampling sign-off 2::

   route: groute_setup_ss_ps -30.32  repaired_setup_ss_ps -18.61  drc_markers 0
   finish: routed_hold_ff_ps -2.33  hold_buffers 1
   SIGNOFF PASS rcu_sample: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
   setup_slack_func_SS_ns 0.002908   hold_slack_func_FF_ns 0.005513   ir_drop_pct 0.367

Rebuild from placement (sampling sign-off 4)
--------------------------------------------

For the same reason as the bank (shared scripts changed for the top at
d5d3d76), the sampling partition was built again from placement to sign-off
with ``make signoff-rcu_sample``. Every figure equals sampling sign-off 2's::

   route: groute_setup_ss_ps -30.32  repaired_setup_ss_ps -18.61  drc_markers 0
   finish: routed_hold_ff_ps -2.33
   SIGNOFF PASS rcu_sample: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   setup_slack_ns 0.002908   hold_slack_ns 0.005513   ir_drop_pct 0.367

Pins level with the banks (sampling sign-off 5)
-----------------------------------------------

Each bank's 74 response pins now sit in a 4.7 um group level with that bank's
own, in the same order, and the tag bus and samples at the west end of the
middle channel, the hits at its east end (``runs/rcu_top_place_7.rst``). Built
from the floorplan to sign-off (commit 2886d54, the run with ``--record``)::

   route: groute_setup_ss_ps -31.88  repaired_setup_ss_ps -15.74  drc_markers 0
   finish: routed_hold_ff_ps 1.78, no hold buffers
   SIGNOFF FAIL rcu_sample (not signed off): 24 passed; failed: slack, electrical
   fail setup/func/SS: -0.008097 ns, bank0_rsp_ok to rsp_ok_q[0]/D; 1 of 9384 endpoints miss
   fail slew/func/SS: worst rsp_ok_q[0]/D 0.3472 ns (at most 0.32)
   hold_slack_ns 0.000822   ir_drop_pct 0.226   wire_length_um 142790

Both misses are on one net: the port buffer of ``bank0_rsp_ok`` drives 32 fF to
its input register, which the placer put away from the response group. Wire
length rose by 12.5% against sampling sign-off 4, since the grouped pins pull
the input registers of each bank together. Both misses stand in
``signoff/pending``.

ECO round in the finish stage (sampling sign-off 6)
---------------------------------------------------

The finish stage's round on extracted parasitics (``runs/rcu_bank_backend.rst``,
bank sign-off 5, gives the stage and the traps it handles) was run on sign-off
5's routed database, and then the views and ``signoff run`` with ``--record``
(commit f0a7cd9 holds the stage as run)::

   finish: on extracted parasitics setup at SS -8.28 ps, hold at FF 1.78 ps
   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0038] Inserted 4 buffers in 2 nets.
   repair_timing -setup: WNS 8.975 ps before its first move, 12.404 ps after one VT swap
   [INFO RSZ-0032] Inserted 1 hold buffers.
   finish: 5 new or resized cells, 1 cells swapped in place
   finish: ECO round changed or added 6 cells and routes 8 nets again
   [INFO DRT-0199]   Number of violations = 148. ... 22. ... 21. ... 0.
   SIGNOFF PASS rcu_sample: 26 passed; not applicable: frozen, macros, antenna,
     rebuilt, levels, goals, faults, record
   setup_slack_ns 0.011835   hold_slack_ns 0.004793   ir_drop_pct 0.226
   router_violations 0   drc_violations 0   wire_length_um 142784

The slew repair (with its 10% margin) buffered the ``bank0_rsp_ok`` port net,
which also took the setup miss on it from -8.1 ps to a pass. Both pending rows
of the sampling partition were removed before this run; an earlier start of it
with the rows still in had failed only on them ("nothing fails under the
pending row").

Back end 9 and sign-off 8: the bar between the bank rows
--------------------------------------------------------

The sampling partition is now a bar as wide as a bank row (die 319.704 x
27.000 um, core 7,202 um2 at 58%). Its response pins stand exactly opposite
each bank copy's, on the north edge for the north row and the south edge for
the south row, and the tag bus, the samples, clock, reset and scan use its
west end and the hits its east end. Sampling place 2 had +1.4 ps at
placement and 58.9% placed utilization. The back end went through::

   route: after global route setup SS -43.85 ps, hold FF 5.31 ps; after repair setup SS -14.57 ps, hold FF 8.49 ps
   groute_overflow_gcells 0   drc_markers 0
   finish: DRT-1231 on u_normal.half_unit\[45\]/SE, net net4607 routed again
   finish: on extracted parasitics setup at SS 9.98 ps, hold at FF 4.54 ps; 1 cells changed or added, 0 of them hold buffers

Sampling sign-off 8 (``--record``)::

   SIGNOFF PASS rcu_sample: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   setup_slack_func_SS_ns 0.011768   hold_slack_func_FF_ns 0.004592
   router_violations 0   drc_violations 0   ir_drop_pct 0.295   wire_length_um 137654

A run without ``--record`` before it failed only on ``record``, whose figures
(die area, wire length) changed with the outline. The first back end of the
bar (on the banks' first pin pitch) was stopped after its placement, since
the banks' pins moved and the bar's response pins follow them.
