rcu_bank back end
=================

Runs of ``make scan-rcu_bank`` through ``make final-views-rcu_bank`` on 8 threads,
with the machine shared with other jobs. Slack is in ps, SS with setup and FF with
hold, from OpenROAD's estimates (placement or global route) or its extraction.

Clock tree
----------

The first tree used the builder's defaults with the fakerams shown as plain sinks.
Leaf buffers sat up to 80 um from their drivers, and one leaf stage took 160 ps::

    9   51.2   60.2   43.8  244.7 ^ clkbuf_3_0_0_clk_regs/Y (BUFx12_ASAP7_75t_R)
    7    4.5   28.2  160.4  405.1 ^ clkbuf_leaf_34_clk_regs/Y (BUFx8_ASAP7_75t_R)

Register arrivals spread from 270 to 414 ps and the worst setup path lost 65 ps to
skew. With ``-distance_between_buffers 30`` and clusters of 16 flops within 20 um the
registers came within 270 to 320 ps. A fakeram clock pin loads 25 fF, so a memory in
a flop cluster slowed that cluster's leaf. Each memory now gets a leaf buffer of its
own beside the leaf nearest its pin. The memories are still clocked 30 to 60 ps after
the mean of the registers, because the nearest leaf's parent net ends tens of um away
from the macro row.

.. list-table::
   :header-rows: 1

   * - step
     - setup SS
     - hold FF
     - cells
   * - after placement and scan
     - -71.3
     -
     - 9,219 placed
   * - tree, before repair
     - -112.5
     - -43.3
     -
   * - tree, after repair
     - +2.3
     - +9.9
     - 12,387 instances, 1,171 hold buffers
   * - global route, before repair
     - -38.5
     - -4.6
     -
   * - global route, after repair
     - -6.8
     - +8.6
     -

Routing
-------

The first global route passed its overflow gate but stopped at the timing gate with
hold at -12.8 ps on scan paths (``s5_wr_data[95]/QN`` to ``s5_wr_data[99]/SI``),
where the routed clock put 46 ps between neighbours. The clock now routes on M4 and
above, as the tree was sized for, and hold gets a second round after the incremental
route. Detailed routing then ended with no violation (27 minutes)::

    route: after global route setup SS -38.47 ps, hold FF -4.63 ps; after repair setup SS -6.76 ps, hold FF 8.62 ps
    drc_markers 0

Finishing gave 9,831 cells (1,189 um2 without taps, fill or macros) at 54.2% of the
core, no antenna violation (the technology LEF has no antenna rules), and a GDS with
the cells as instances. The partition views of this run gave a clock insertion of 201
to 279 ps at SS and 114 to 159 ps at FF.

This run was made on the placement of 23:57, with the 156.4 x 95.0 um outline. The
bank was then reshaped to 152.5 x 96.7 um and resynthesized, so the flow was run again
from scan on the new placement.

Second run, 152.5 x 96.7 um
---------------------------

The same scripts, on the placement of 01:05 (+0.5 ps WNS at placement).

.. list-table::
   :header-rows: 1

   * - step
     - setup SS
     - hold FF
   * - tree, before repair
     - -93.5
     - -39.9
   * - tree, after repair (1,140 hold buffers)
     - +4.0
     - +11.1
   * - global route, before repair
     - -39.3
     - +3.4
   * - global route, after repair
     - -15.2
     - +6.9

Global routing had no overflow and detailed routing ended with no violation. The
final database has 9,243 cells (1,127 um2) at 54.2% of the core, 12,000 instances
with taps and buffers, and no antenna violation. The routed abstract differs from the
placement one only in its obstructions, which reach 14 nm higher (94.631 um against
94.617), so the top takes the routed abstract before its own back end.

Sign-off
--------

The first full run (``signoff run signoff/rcu_bank.toml -j 8``) failed parasitics,
power and drop on one fault::

    fail SS: 70 of 10014 loaded nets have no or partial parasitics (unrouted or open?): grd_x[0], ...
    error run: the parasitics do not fit the layout (pin grd_z[3]:10 not found)

The output flops carry their port's name, so the SPEF reader took the port net's
nodes (``grd_z[3]:10``) for pins of the flop. The finish stage now renames those 70
port nets (``grd_z_3_port``), leaving ports, flops and wires as they were. The next
run, with ``--record``, ended ``SIGNOFF PASS rcu_bank: 27 passed``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack SS, TT, FF (func)
     - +11.5, +134.4, +174.2 ps
   * - hold slack SS, TT, FF
     - +27.8, +15.5, +4.8 ps
   * - clock latency, skew, slew at TT
     - 252 ps, 60 ps, 29.4 ps
   * - worst port register from the mean arrival
     - 25.6 ps
   * - router violations, DRC violations
     - 0, 0
   * - placed cells, cell area, utilization
     - 9,243, 1,127 um2, 54.2%
   * - power, static drop
     - 24.3 mW, 2.5 mV (0.36%)

Rebuild in a clean clone
------------------------

The shared stage scripts changed after bank sign-off 1 (legalization, routing layers
and repair settings, each guarded for the top). To check that the signed-off bank
still follows from the committed files, a clean clone was built from synthesis to
sign-off in an empty build folder with ``make BACK_UPSTREAM=1 signoff-rcu_bank``.
The first attempt stopped in detailed routing on ``-top_routing_layer``, which this
OpenROAD no longer takes::

   [ERROR DRT-0510] -top_routing_layer is deprecated. Use set_routing_layers command instead.

With that fixed (commit 8219ab4) the rebuild gave the same figures as sign-off 1::

   route: after global route setup SS -39.28 ps, hold FF 3.43 ps; after repair setup SS -15.21 ps, hold FF 6.90 ps
   SIGNOFF PASS rcu_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   setup_slack_func_SS_ns 0.011499   hold_slack_func_FF_ns 0.004788   ir_drop_pct 0.358

Rebuild from placement (bank sign-off 3)
----------------------------------------

The top's work changed the shared place, clock tree and route scripts (commit
d5d3d76); every change there applies to the top only, but the stage hashes of
the bank changed with them. The bank was therefore built again from placement to
sign-off with ``make signoff-rcu_bank``. Every figure equals sign-off 1's::

   route: groute_setup_ss_ps -39.28  repaired_setup_ss_ps -15.21  drc_markers 0
   SIGNOFF PASS rcu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   setup_slack_ns 0.011499   hold_slack_ns 0.004788   ir_drop_pct 0.358

``lock`` passed in this run, where the earlier runs list it as not applicable;
the cause was not looked into.

Pins by data flow (bank sign-off 4)
-----------------------------------

The bank's requests, write data, clock, reset and scan now enter within 16 um
of the south end of its east edge, and its responses leave in one ordered group
near the north end (``runs/rcu_top_place_7.rst`` gives the reason at the top).
Built from the floorplan to sign-off (commit 2886d54, the run with
``--record``)::

   route: groute_setup_ss_ps -34.00  repaired_setup_ss_ps -26.79  drc_markers 0
   finish: routed_hold_ff_ps -20.68, 8 hold buffers
   SIGNOFF FAIL rcu_bank (not signed off): 26 passed; failed: slack
   fail setup/func/SS: -0.005287 ns, req_xl_in to s4_xl_in/D; 2 of 2049 endpoints miss
   hold_slack_ns 0.00612   ir_drop_pct 0.570   wire_length_um 74416

The finish stage's first hold round failed in the detailed router
(``DRT-1231 Pin s4_wr_data[89]/SE does not have access point``): a hold buffer
had been legalized against the flop. Hold buffers now keep one site clear on
each side. The two setup misses are input registers that the placer put
farther from the gathered request pins than the 312 ps inside the partition
allow; they stand in ``signoff/pending``.

ECO round in the finish stage (bank sign-off 5)
-----------------------------------------------

The finish stage's round on extracted parasitics now repairs setup and slew as
well as hold (``flow/finish.tcl``). It was run on sign-off 4's routed database
(the finish stage and the views again, then ``signoff run`` with ``--record``;
commit f0a7cd9 holds the stage as run). The first attempts showed three traps
of the tool, each now handled in the stage:

- With the incremental global route open, setup repair rebuilt the changed
  nets' trees from the global routes read back from the routed database, which
  are incomplete (``RSZ-0074 Failed to build tree from global routes for pin
  's8_sample[4]/QN'``); without it, the first threshold-voltage swap crashed in
  the global router's dirty-net callback. The round therefore keeps the
  incremental route open and repairs setup by swaps, sizing and pin swaps
  only (no buffering, buffer removal or cloning).
- Padding and legalizing the swapped cells too moved twelve of them, and the
  router left 109 violations around them (clock net and port nets against
  VDD). Swapped cells now stay in place with their wires.
- ``DRT-1231`` (no access point on ``s4_wr_data[89]/SE``) stopped the router
  once; the stage now takes the named pin's net's wires away and routes again,
  at most four times. It did not recur in the final run.

The final run::

   [INFO RSZ-0051] Resized 12 instances: 0 up, 0 up match, 0 down, 12 VT
   [INFO RSZ-0043] Swapped pins on 4 instances.
   [INFO RSZ-0032] Inserted 8 hold buffers.
   finish: 8 new or resized cells, 12 cells swapped in place
   finish: ECO round changed or added 20 cells and routes 24 nets again
   [INFO DRT-0199]   Number of violations = 136. ... 43. ... 46. ... 0.
   finish: on extracted parasitics setup at SS -3.51 ps, hold at FF -20.68 ps
   SIGNOFF FAIL rcu_bank (not signed off): 25 passed; failed: slack
   fail pending/*: nothing fails under the pending row rcu_bank:slack: remove the row
   setup_slack_func_SS_ns 0.004789   hold_slack_func_FF_ns 0.00612
   router_violations 0   drc_violations 0   ir_drop_pct 0.569   wire_length_um 74394.6

The only failure left was the pending row itself, which was then removed.
This run was made in a separate work tree, where ``lock`` had nothing to
compare (not applicable); the figures above are in ``runs/signoff.csv``. The
hold figure of OpenROAD's own extraction (-20.68 ps on the input register
``s4_wr_data[107]``) is below the sign-off run's (+6.1 ps); the round's eight
hold buffers answer the former.

The same database was then signed off again in the project's own tree, with
the pending row gone (bank sign-off 6, ``--record``)::

   SIGNOFF PASS rcu_bank: 27 passed; not applicable: frozen, antenna, rebuilt,
     levels, goals, faults, record
   setup_slack_ns 0.004789   hold_slack_ns 0.00612   ir_drop_pct 0.569   drc_violations 0

Back end 9 and sign-off 8: the floorplan along the data flow
------------------------------------------------------------

The bank is now as low as its macros allow (die 159.840 x 92.340 um, core
13,879 um2 at 52%), and every signal pin sits on its south edge in one group
from the east end, facing the sampling bar in all four copies. A first run
placed the pins on every second M5 track (29.7 um of edge), and its global
route missed the output budget of a response register by 65.5 ps: the
responses had reached under the last macro, and the register's output ran
back along the 2.16 um margin under it::

   Startpoint: grd_y[8] ...   Endpoint: grd_y[8] (output port clocked by clk)
   2   18.3  295.8  201.6  489.7 ^ grd_y[8]/QN (SDFHx1_ASAP7_75t_R)
   -65.5   slack (VIOLATED)
   route: timing too far off for detailed routing (setup SS -65.50 ps, hold FF 6.17 ps)

With a pin on every M5 track the group takes 15.8 um and stands under the
logic east of the macros, and the run went through::

   route: after global route setup SS -49.87 ps, hold FF -2.66 ps; after repair setup SS -9.51 ps, hold FF 5.71 ps
   groute_overflow_gcells 0   drc_markers 0
   finish: on extracted parasitics setup at SS -13.06 ps, hold at FF 2.74 ps; 8 cells changed or added, 1 of them hold buffers

Bank sign-off 8 on that database (``--record``)::

   SIGNOFF PASS rcu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup_slack_func_SS_ns 0.013712   hold_slack_func_FF_ns 0.005079
   router_violations 0   drc_violations 0   ir_drop_pct 0.397   wire_length_um 76566

A run without ``--record`` just before it failed only on ``record`` (cell
area and wire length differ from bank sign-off 7, as a new floorplan must).
The worst setup paths at sign-off are the gradient's x term
(``s7_x_sum`` to ``s8_x_term``) and the request inputs, whose input budget
carries up to four hold buffers each (``req_fx[4]``: four buffers, +13.8 ps in
an OpenROAD run on the finish stage's extraction). The finish stage's own
figure (-13.06 ps) is 26.8 ps below sign-off's here, and the cause of the
difference was not read.
