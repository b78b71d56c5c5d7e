rcu_top back end
================

Runs of ``make scan-rcu_top`` and ``make cts-rcu_top`` on 8 threads, on the top placed
at 02:27 from the partitions' placement views. Slack is in ps from OpenROAD's
placement estimates, SS with setup and FF with hold.

Scan
----

The top's flops form 21 ``clk`` chains of 362 or 363 flops on ``scan_in[48:28]`` and
three ``clk_fill`` chains of 351 or 352 on ``scan_in[51:49]``. The 13 synchronizers
keep their second stage right behind their first, so no chain ends on a first stage.
Each partition is swapped to its routed abstract, and 329 ports get a buffer. Setup
went from -51.6 ps at placement to -56.8 ps.

Clock tree
----------

A trial on the placement views stopped being useful at once. Those views give the
clock pin every flop's load before the tree (2.1 pF on the sampling partition), and
the builder balanced the gated branches against that with 367 delay buffers::

    [INFO CTS-0033] Balancing latency for clock clk
    [INFO CTS-0036]  inserted 367 delay buffers

Most registers then sat 1.6 to 2.8 ns after the clock port. With
``-no_insertion_delay`` they spread from 280 to 780 ps. The routed views give the
clock pins 3 to 6 fF and an insertion of 201 to 279 ps (bank, SS), and with them the
builder added 78 delay buffers. The registers came out near the partitions' internal
flops, as planned, but the 84 clock gates hang on the shallow branch that feeds the
partitions, 400 ps ahead of the flops that launch their enables::

    737.23 source latency u_input.held_valid/CLK ^
   -333.44 target latency u_table.entry[4].u_entry.u_fixed_gate.u_icg/CLK ^

Before repair, setup was at -260 ps on the gates' ENA pins (493 endpoints) and hold at
-130 ps at FF, mostly on chain paths between branches (4,305 endpoints). Repair added
265 setup buffers and 8,272 hold buffers, and left setup at -105.5 ps (SS) with hold
at +9.2 ps (FF), on 51,426 instances. The delay that the builder puts under each gate
has to move above it, so that a gate is clocked with the flops of its enable. That
step is not written yet. The route stage was started with a floor of -150 ps
(``ROUTE_SETUP_FLOOR_PS``), so that the rest of the flow could be seen on the top.

Routing
-------

Global routing found overflow in its first pass and went into its extra iterations,
about 1.5 minutes each with the M7 tracks 3k+2 taken out and the 8,272 hold buffers
in the channels. It was stopped at the sixth of 50, when the top was being placed
again, so the top has no routed database in this round.

Clock gate clones
-----------------

The tree stage now clones each top clock gate for every group of at most 16 of its
registers within 20 um, before the tree is built (``gate_group_size`` and
``gate_group_span`` in the top's settings). On the scan database of top place 3 that
made 900 clones of 93 gates, and on top place 4 2,067. Clock arrivals at SS on
placement parasitics, straight after the tree and before any repair (scan database of
top place 3, every fifth register or gate):

.. code-block:: text

   partition clock pins  505 to 524 ps
   clock gates           n=197  p10 693  median 735  p90 810
   gated registers       n=1586 median 829  p90 867   (clk_fill ones at 269 to 280)
   ungated registers     n=146  p10 757  median 772  p90 805

So a gate is now clocked about 40 ps ahead of the ungated registers that launch most
enables, against about 400 ps before. The worst enable before repair was still
-264.7 ps (place 3) and -357.7 ps (place 4), on clones whose enable nets now fan
out to up to 50 clones over a channel (224 ps of wire on one of them before repair)
and, on place 4, on the result queue's gate, whose enable comes from the
``result_ready`` port across the die. The setup repair after the tree did not finish
its first pass over 567 failing endpoints in 25 minutes on place 4, and the run was
stopped. The top's setup repair now works on the worst endpoint only
(``repair_tns_percent 0``); no tree stage has run to the end since.

Back end 2: scan and clock tree on top place 5
----------------------------------------------

``make BACK_UPSTREAM=0 scan-rcu_top cts-rcu_top`` on top place 5 (commit 211e04b),
8 threads. The tree stage made 1,631 clones of the 93 gates, and the builder then
balanced with 139 delay buffers on ``clk_fill`` and 1,362 on ``clk``::

   cts: 93 clock gates, 1631 clones
   [INFO CTS-0036]  inserted 139 delay buffers
   [INFO CTS-0036]  inserted 1362 delay buffers
   [INFO RSZ-0032] Inserted 5634 hold buffers.

.. code-block:: text

   level rcu_top
   setup_ss_ps -459.04
   setup_ff_ps -101.72
   hold_ss_ps -126.76
   hold_ff_ps -108.83
   setup_ss_before_repair_ps -1093.35
   hold_ff_before_repair_ps -122.78
   instances 57981

Clock arrivals at SS on placement parasitics after the stage (every fifth register):

.. code-block:: text

   partition clock pins  1,086 to 1,211 ps
   clock gates           n=349   p10 1206  median 1331  p90 1380
   gated registers       n=1578  median 1413  p90 1464   (clk_fill ones from 502)
   ungated registers     n=147   p10 1267  median 1315  p90 1426

The clones bring the gates close to their registers, but the builder now balances
1,631 gated branches and five partition pins, and the tree came out 1.1 to 1.5 ns
deep, against 0.5 to 0.8 ns with 93 gates. At that depth the 5% derate on the part of
the tree that two registers do not share is worth more than 50 ps, and the skew
report shows 557 ps of setup skew and -444 ps of hold skew. So this tree is not
usable. The top needs a clock structure of its own (a trunk to the partitions
and to each channel, built by hand, with the gates and their clones as its leaves)
rather than the builder's balancing. Not started; the top's tree stage stays as it
is until then.

The same scan database with ``-no_insertion_delay`` (tree only, no repair, scratch
run) spread further: ungated registers from 348 to 1,030 ps, gated ones from 508 to
1,424 ps, and the partitions' pins from 341 (east banks) to 946 ps (west banks).
With the tree built only from the two clock ports' nets (``-clk_nets``, tree only,
scratch run), the gated nets were left for the builder's own balancing and the
spread was worse again: ungated registers from 712 ps up to 12.7 ns on unbuilt high
fanout nets, partition pins from 292 to 1,404 ps.

Back end 3: gates on the register tree (scratch runs on top place 6)
--------------------------------------------------------------------

The tree log of back end 2 showed why the tree was so deep. The builder split
``clk`` into a macro net and a register net, and counted every clock gate clone
as a macro (``cross_net_104_far`` for macros has 1,641 sinks), and it clusters
macro sinks in fours with a diameter of up to 410 um. That net was itself the far
side of a repeater pair that ``cross_repeaters`` had put on the clock port's net
(fixed in place 6). The clock tree stage of the top now hides each gate behind a
flop at its place while the tree is built (``cts_proxy_*``), hangs the gate on the
net of its flop afterwards, and puts a buffer between each leaf and the ungated
registers that it drives, to stand in for the gate delay that the gated registers
see. Each variant below ran the whole clock tree stage (tree, setup repair of the
worst endpoint, hold repair) on the scan database of place 6, in a scratch folder.

.. list-table::
   :header-rows: 1

   * - Variant
     - Register tree depth
     - Register latency at SS (ps)
     - Partition pins (ps)
     - Setup SS (ps)
     - Hold FF (ps)
     - Hold buffers
   * - proxies, buffers 30 um apart
     - 9 to 10
     - up to 780
     - 281 (``u_sample``)
     - -217.5
     - +10.0
     - 4,079
   * - proxies, 90 um
     - 4 to 5
     - mean 486, 376 to 620
     - 211 to 282
     - -196.0
     - +10.0
     - 4,558
   * - proxies, 90 um, no ``repair_clock_nets``
     - 4 to 5
     - mean 487, 361 to 621
     - 239 to 342
     - -171.2
     - +8.2
     - 7,982

The second variant is kept. Its clock path to ``u_request.tag_fz[7]`` runs
through 15 buffers, ten of them added by ``repair_clock_nets`` after the builder
had balanced the tree, but leaving that repair out spread the latencies no less
and nearly doubled the hold buffers. By 40 um squares, the mean latency of the
registers ran from 414 ps (west middle channel) to 586 ps (west column channel).
A leaf balancing step now follows the tree: the mean latency of each leaf's
registers is read from STA, and each early leaf gets a chain of ``BUFx2`` ahead of
it, up to the 90th percentile of the leaves. Tried on the database of the second
variant, it took the leaves' means from 382 to 609 ps to 532 to 612 ps with 627
buffers. A first version counted buffers that drive other tree buffers as leaves
and delayed whole subtrees, so every round raised the target (604, 710 and 811 ps);
only buffers that drive no other tree buffer count now.

Setup at the top is set by the result queue in every variant (``result_ready`` to
``u_queue.u_result_gate`` clones, -196 ps in the kept variant): the queue straddles
the column, which the placement records take up.

Back ends 4 and 5: the tree stage on places 10 and 12
-----------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Placement
     - Leaves' mean latency after balancing (ps)
     - Delay buffers
     - Setup SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
     - Hold buffers
   * - back end 4
     - place 10
     - 588 to 766, target 613
     - 730
     - -205.1
     - +5.8
     - +7.9
     - 5,111
   * - back end 5
     - place 12
     - 527 to 599, target 552
     - 351
     - -120.9
     - +71.8
     - +9.6
     - 4,665

In back end 4 a few leaves overshot the target: their delay chains, stacked at
the leaf's place, were spread by legalization. Back end 5's worst setup paths
run from the ``result_ready`` port into the ray input's admission logic
(``u_input.ray_ready``, -120.9 ps) and the step unit (-96.5 ps).

Global routing of the tree databases
------------------------------------

The route stage on back end 4 (layer adjustment 0.10, 50 congestion
iterations) ran its 50 iterations in 110 minutes and then, with overflow
left, started over after relaxing a clock net's non-default rule
(``GRT-0273 Disabled NDR (to reduce congestion) for net: net22670``), which it
repeats one net at a time. It was stopped there, without a final figure. A
probe on back end 5 with the clock nets' non-default rules taken off and ten
congestion iterations (scratch) gave:

::

    M2   589449  210782  35.76%   5 / 0 /  155
    M4   591051  205459  34.76%   4 / 1 /  369
    M6   412100   79299  19.24%   5 / 0 / 2649
    M7  1166676  116148   9.96%   1 / 2 /  157
    Total                        15 / 11 / 3417

By location, 1,860 of it lies on horizontal edges over the column and 307 over
the column at the height of the middle channels, 775 over the west banks, all
at zero capacity, and only 46 on vertical edges of the west column channel: the
router still pays for the west column channel's vertical shortage with detours
over the partitions. 216 of the 3,417 are on clock nets.

Back end 6: place 20 to a routed database
-----------------------------------------

Back end 6 takes top place 20 (``runs/rcu_top_place_7.rst``) through the tree,
global and detailed routing and finishing, with the route settings of
``flow/route_rcu_top.tcl``: the stage goes on with overflow, skips the repair
on global route parasitics and the finish stage's hold round, and caps the
routers' iterations. The clock tree stage gave::

   setup_ss_ps -328.35   hold_ff_ps 6.25   (before repair -1017.89 / -60.40)
   cts: leaf balancing round 2, clk leaves 278, mean latency 533 to 609 ps, target 558 ps
   instances 43901

The worst setup paths run from ``result_ready`` to the result queue's clock
gates: the port's net crosses the column to the queue's pop logic, which
global placement put west, and crosses back to the gates (two repeater pairs,
about 380 ps of wire), and the gates' clock arrives 123 ps before the port's
reference latency.

Global routing (15 congestion iterations, adjustment 0.10, clock non-default
rules off)::

   M6   386267  100204  25.94%   8 / 0 / 4011
   Total                        15 / 14 / 4431
   route: setup SS -1895.11 ps, hold FF -262.74 ps on the congested route

By location, 1,923 of the overflowing edges lie horizontally over the column
and 759 over the west banks, all at zero capacity, and 131 on vertical edges of
the west column channel. By net, the gated clock nets of the queue's ring no
longer appear (the tree's clones are local); most overflowing edges belong to
repair nets (3,967) and the far side of repeater pairs (654). The router escapes the west column channel's
shortage of vertical tracks by a short horizontal step onto M7 over the
column, which the detailed router cannot follow.

A first detailed route with five iterations reached 23,578 violations half
way through its first pass after 12 minutes, which put the end of five passes
after the time left in this round, so it was stopped, and the route stage ran
again with an end iteration of 1, which the router takes as two passes::

   [INFO DRT-0199]   Number of violations = 53398.
   [INFO DRT-0199]   Number of violations = 23796.
   drc_markers 23796   groute_overflow_gcells 2986

By type: 8,993 end-of-line keep-out, 7,922 shorts, 2,631 metal spacing,
1,781 end-of-line spacing, 1,537 cut spacing, 299 cut shorts and 632 left for
a recheck. This is the top's first routed database; the route stage's
comment in ``flow/route_rcu_top.tcl`` was corrected after the run (one pass
was meant, two were run), with no change of setting.

The finish stage then stopped before the GDS::

   [INFO DPL-0001] Placed 326748 filler instances.
   finish: 613 M7 signal points on tracks 3k+2
   Error: finish.tcl, 153 finish: M7 signal wiring on tracks reserved for the chip level

The route stage takes the reserved tracks out of M7's track grid, and the
finish stage's count read the pitch from that reduced grid, whose two patterns
have three tracks' pitch; it therefore counted points on tracks 9k+6, which
are free tracks (see below). The conclusion drawn at the time, that the
router had used the reserved tracks, was wrong.

Back end 6 finished, and the top's first full sign-off run
----------------------------------------------------------

With the count reading M7's own pitch (commit f0a7cd9), the target check finds
on ``route.odb`` and on the final database 0 of 26,738 M7 shapes within reach
of a 3k+2 track (108 router patches read from the DEF). The finish stage then
ran on back end 6's routed database, without a repair round (the top's route
settings skip it)::

   finish: on extracted parasitics setup at SS -1619.99 ps, hold at FF -243.41 ps
   cells 39812   cell_area_um2 6889.4   utilization_pct 88.5
   (final.gds written, 3 min 27 s)

The full ``signoff`` run on it (top sign-off 1, run without ``--record``,
partitions of bank sign-off 4 and sampling sign-off 5, 85 minutes at six jobs,
of which the DRC deck took 55)::

   SIGNOFF FAIL rcu_top (not signed off): 21 passed; failed: rtl, routing, drc,
     lvs, slack, clocks, electrical, levels, record
   setup -1.620 ns at SS (u_input.held_data[6] to u_input.origin_x[0]), 1,883 of
     21,106 endpoints; hold -0.275 ns at SS, -0.243 ns at FF (u_sample/smp_ray[0]
     to u_step.sample_ray[17]), 1,797 endpoints at FF
   router_violations 23734   drc_violations 3299   lvs shorts 557
   slew up to 2.07 ns on 1,606 pins at SS; clock slew 73.6 ps at TT (60 allowed)
     on 86 register clock pins; port skew 107 ps at SS (52 allowed)
   ir_drop_pct 0.647   power_mw 123.3   wire_length_um 599,814

Passed: lock, size, placement, design, structure, equiv, crossings, coverage,
grid, bench, parasitics, macros, corners, exceptions, constrained, sdc, power,
gatesim, ir, mutants and goals. The routing, DRC, LVS, slack, slew and clock
figures follow from the unfinished detailed route (overflow left by global
routing, two router passes). ``levels`` failed because the partitions' runs were
older than an RTL change made during this run (below) and because their last
runs had failed on slack; ``record`` because the run was not recorded.

The ``rtl`` check found four registers of the RTL without a partner in the
layout (``req_y[7]``, ``req_z[12]``, ``req_y[21]``, ``req_z[18]``) and the
banks' inputs behind them differing: bit 0 of y and z in each bank's request
is the bank's own parity, so synthesis had replaced these registers by
constants, while the RTL's registers start unknown until the first request.
The RTL now drives those bits as constants (commit b5694e8); the top's
function run on that change passes bench (104.69), coverage (100/100) and
mutants (100/90).


Back end 7: scan by side, the repeater pass after the tree
----------------------------------------------------------

Read by net, the overflow of back end 6's global route over the column came
from few nets, each crossing its full width: scan chain links (the serpentine
over strips of 10.8 um ran across the die, so every strip in the bank rows
crossed the column), repair buffers that the tree stage's repair put at both
edges of the column, and clock gate clones with their scan enable. Two changes
followed (commit 3ac3007): the chains now run through the cells west of the
column from south to north and then east of it from north to south, crossing
once in the north perimeter channel, and the repeater pass for nets across the
column runs again after the tree stage's repair (``flow/cross_rcu_top.tcl``).

Back end 7 takes top place 23 (``runs/rcu_top_place_8.rst``; netlist of commit
b5694e8) through the same stages and route settings as back end 6. The tree
stage::

   place: 110 nets across the sampling column get a pair of repeaters in a perimeter channel
   setup_ss_ps -442.89   hold_ff_ps 9.43   (before repair -1033.78 / -82.14)
   instances 43755

The worst paths are those of place 23: ``result_ready`` to the result queue's
clock gates and the queue's head multiplexer, across the column. Global
routing (15 congestion iterations, adjustment 0.10)::

   M6   386267   93301  24.15%   8 / 0 / 2672
   Total                         13 / 11 / 2934
   route: setup SS -799.14 ps, hold FF -227.22 ps on the congested route

Against back end 6: 2,934 overflow against 4,431, 1,601 congested gcells
against 2,986; horizontal edges over the column in the bank rows 754 against
1,923 and over the west banks 613 against 759. What is left over the column is
spread over about fifty nets (a clock net of the register tree, the tag bus,
scan outputs, far sides of repeater pairs). Two passes of the detailed
router::

   [INFO DRT-0199]   Number of violations = 48615.
   [INFO DRT-0199]   Number of violations = 20714.

By type: 8,107 end-of-line keep-out, 6,200 shorts, 2,568 metal spacing, 1,727
end-of-line spacing, 1,301 cut spacing, 217 cut shorts, 594 left for a
recheck.

The finish stage (no repair round, as for back end 6) and the full ``signoff``
run with ``--record`` (top sign-off 2, partitions of bank sign-off 6 and
sampling sign-off 6, 47 minutes at ten jobs)::

   finish: on extracted parasitics setup at SS -763.68 ps, hold at FF -211.24 ps
   cells 39666   cell_area_um2 6868.0   utilization_pct 88.5
   SIGNOFF FAIL rcu_top (not signed off): 23 passed; failed: routing, drc, lvs,
     slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record
   setup -0.764 ns at SS (u_input.held_data[0] to u_input.origin_x[8]), 2,019 of
     21,098 endpoints; hold -0.211 ns at SS (u_sample/smp_ray[4] to
     u_step.sample_ray[17]), 1,490 endpoints
   router_violations 20439   drc_violations 2923   lvs shorts 506
   slew up to 1.7 ns on 1,687 pins at SS; one load of 96.4 fF against 92.16
   clock slew 72.7 ps at TT (60 allowed) on 110 register clock pins; port skew
     106.6 ps at SS (52 allowed)
   ir_drop_pct 0.606   power_mw 123.1   wire_length_um 580,822

``rtl`` now passes (7 of 7), and so does ``levels``; ``record`` is not
applicable once the run writes its row. The worst setup path was read: a
placement buffer drives 92 fF over a detoured route into an inverter of
fanout 20 (0.90 ns), since the route stage skips the repair on global-route
parasitics while the route overflows. The clock slew misses sit on the ray
table's entries, behind clock nets that the router also detoured; they were
not read further.

Flat timing on these parasitics (``make flat-timing``, with bank sign-off 6
and sampling sign-off 6) fails in every corner and mode::

   flat-timing: RESULT SS func setup -763.7 ps hold -227.0 ps
   flat-timing: RESULT SS shift setup 570.6 ps hold -150.4 ps
   flat-timing: RESULT FF func setup -271.5 ps hold -215.2 ps
   flat-timing: RESULT FF shift setup 757.1 ps hold -149.6 ps
   flat-timing: RESULT SS func annotation: 105 drivers without parasitics, 0 partly without

The own scan flush passes on the top's 52 chains in their new order, and the
target check finds 0 of 24,276 M7 shapes near a reserved track (93 patches).

Back end 8: the frozen RTL on place 32
--------------------------------------

Back end 8 takes top place 32 (``runs/rcu_top_place_9.rst``; netlist of commit
e2ff4af, with the result queue east of the column) through the same stages and
route settings as back end 7. A first tree stage on place 32 stopped in the
repeater pass after the repair (ODB-0440): the repair had removed the
highest-numbered pair's repeaters and left its nets, and the pass tried to
make a net of that name again. The pass now numbers past every existing pair
net (commit 9420c2a). The tree stage::

   place: 103 nets across the sampling column get a pair of repeaters in a perimeter channel
   setup_ss_ps -324.74   hold_ff_ps 7.45   hold_ss_ps 8.28   (before repair -973.39 / -69.44)
   instances 44658

The worst setup path is now inside the ray loop, from the table's ready flags
to the arbiter's issue registers; ``result_ready`` is no longer among the
worst. Global routing (15 congestion iterations, adjustment 0.10)::

   M6   386267   80706  20.89%   8 / 1 / 3028
   Total                         14 / 16 / 4077
   route: setup SS -1533.37 ps, hold FF -567.39 ps on the congested route

That is 4,077 overflow and 2,372 congested gcells against 2,934 and 1,601 in
back end 7, although the global route of the placed database (no tree) had
given 1,980 against 3,180 for the placement of the old netlist. By region::

   812 Horizontal column/bankrow cap0
   698 Horizontal eastbank/bankrow cap0
   402 Horizontal westbank/bankrow cap0
   339 Vertical eastchan/bankrow cap>0
   170 Vertical westchan/bankrow cap>0

The east column channel now runs short of vertical tracks as the west one did:
the queue's strays and their clock gates sit there, beside the write data
that runs up to the east banks (``u_request.wr_data`` nets are named at 1,343
overflowing edges), and the router escapes over the east banks. The west
column channel has 170 overflowing vertical edges against 94 in back end 7.

Two passes of the detailed router::

   [INFO DRT-0199]   Number of violations = 49011.
   [INFO DRT-0199]   Number of violations = 22825.

By type: 9,119 end-of-line keep-out, 7,210 shorts, 2,275 metal spacing, 1,389
end-of-line spacing, 1,215 cut spacing, 889 cut shorts, 728 left for a
recheck (back end 7: 20,714 in all, 6,200 shorts). The finish stage, with no
repair round as before::

   finish: on extracted parasitics setup at SS -1526.67 ps, hold at FF -539.23 ps
   finish: 0 M7 signal points on tracks 3k+2
   cells 40569   cell_area_um2 7078.9   utilization_pct 88.8

Both are worse than back end 7 (-763.68 ps and -211.24 ps). The hold misses
were read on the global route: ``u_sample/smp_ray[2]`` to
``u_step.sample_ray[12]`` at FF has the launch clock at 113.9 ps and the
capture clock at 956.5 ps, against about 400 ps for that register after the
tree stage (+7.45 ps hold there). The top's clock nets, routed on default
rules in the same pass as the signal nets, take the same detours, and each
detour on a clock net is a skew at its registers. Routing the clock nets
first, on their non-default rules, is the change this calls for; it was not
made in this round.

Top sign-off 3
--------------

The full ``signoff`` run with ``--record`` on back end 8 (partitions of bank
sign-off 6 and sampling sign-off 6, 46 minutes at twelve jobs)::

   SIGNOFF FAIL rcu_top (not signed off): 18 passed; failed: equiv, rtl, structure,
     routing, ir, drc, lvs, slack, clocks, electrical, levels
   setup -1.527 ns at SS (u_table.ready[6] to u_arbiter.issue_pos_y[9]), 2,904 of
     21,017 endpoints; hold -0.539 ns at FF (u_sample/smp_ray[3] to
     u_step.sample_ray[14]), 2,920 endpoints
   router_violations 22515   drc_violations 2404   lvs shorts 463
   port skew 417.8 ps at SS (52 allowed), 243 of 287 port registers; clock slew
     71.2 ps at TT (60 allowed) on 46 pins
   slew over 0.32 ns on 1,727 pins at SS, worst 2.6 ns on result_data_100_port_buffer/Y
   ir_drop_pct 1.589 (1.3 allowed), at wire25941 in the west column channel
   power_mw 123.55   wire_length_um 569,618   placed_cells 40569

Against top sign-off 2 this run adds five failures. Three (equiv, rtl and
structure: 42 constant result bits differ) come from the scan stage, which
had given ``scan_out[28]`` a net of its own but left the old constant net
with that name, so the netlist written from the database ties the 42 result
bits to the scan output; commit 5c0a43e renames the net first. ``levels``
failed because the partitions' sign-off reports predate commit e2ff4af, whose
RTL their bench also runs; both partitions were signed off again after it.
``ir`` failed at one repair buffer in the west column channel and was not
read further. The port skew and the hold misses follow the detoured clock
nets.

Back end 9: the floorplan along the data flow
---------------------------------------------

Back end 9 takes top place 34 (``runs/rcu_top_place_10.rst``) with the
partitions of bank sign-off 8 and sampling sign-off 8.

The first tree stage kept every scan port on the north edge over the west
region. The chains that end in the east region then drove their ports across
the die, and the worst setup paths after the tree were all of that kind::

   Startpoint: u_fill.u_loader.wr_data_q[99] | Endpoint: scan_out[48] (output port clocked by clk) | -303.3
   1   94.2   43.2   53.8  810.8 v scan_out_buffer_48/Y (BUFx12_ASAP7_75t_SL)
            1839.0  609.4 1420.3 v scan_out[48] (out)
   setup_ss_ps -314.11   hold_ff_ps 8.74

The scan stage now puts each scan port over the region that holds the
register or partition pin it meets (commit 93e70d8)::

   scan: 83 scan ports over the west region
   scan: 21 scan ports over the east region

and the tree stage on it ended at::

   cts: 94 clock gates, 1774 clones
   cts: leaf balancing round 2, clk leaves 227, mean latency 591 to 689 ps, target 616 ps
   setup_ss_ps -18.09   setup_ff_ps 183.65   hold_ss_ps 17.20   hold_ff_ps 8.56

The worst paths left are inside the step unit (``u_step.length_step`` to
``u_step.move_delta_*``, -18.1 ps). A variant of the first tree without the
gate clones and their proxies (a copy of the settings without
``gate_group_size``) stopped in hold repair at the maximum buffer count
(``RSZ-0060``), so the clones stay.

Global routing left no overflow in any layer (M4 15.6%, M6 4.0%, M7 1.8% of
their resources), and read by channel stretch with
``scripts/channel_usage.tcl`` it put at most 429 nets across the south channel
over ``u_bank3``'s pins (M2 211, M4 167, M6 51) and 307 across the north one::

   route: after global route setup SS -138.40 ps, hold FF -94.87 ps; after repair setup SS -33.21 ps, hold FF 8.10 ps

The clock nets now take M4 to M6 with their non-default rules. The detailed
router's passes went from 17,091 violations after the first to 3,126 after
the second, mostly M2 and M3 spacing and end-of-line keep-outs.

The router did not converge. After its fifth pass it stayed between 32 and
127 violations for another 35 passes, most of them on M4 to M6 (M5 spacing
and shorts, V4 cut spacing, M4 end-of-line keep-outs), and its optimization
passes took 13 to 15 minutes each from the 26th on::

   17091. 3126. 2716. 271. 106. 99. 80. 79. 79. 51. 51. 34. 34. 32. 32. 32. 32.
   96. 56. 56. 55. 55. 36. 36. 36. 113. 75. 71. 71. 49. 127. 70. 55. 55. 55. 55.
   38. 38. 117.

The route stage writes its violation report only at the end, so where the
last violations lie was not read in this run. The layers point at the pin
groups, where the banks' pins stand on every M5 track, but that is not
shown. A probe of six router passes on the same global route, with a report
every two passes, was started to place them and stopped during its first
pass, to leave the machine to the route itself, which by then was in its
58th pass with 106 violations and passes of over 20 minutes. Back end 9 has
no finished database and no sign-off run.

Back end 9, router probe: where the last violations lie
-------------------------------------------------------

A probe ran the detailed router on back end 9's global-route database
(``build/rcu_top/groute.odb``) for seven passes (0 to 6) at 12 threads, with a
violation report after every pass, and was read by location. It gave the
same counts as the route stage at 8 threads (17,091, 3,126, 2,716, 271, 106,
99, 80). By place, from the reports of passes 1 to 6:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - Pin stretches (177 to 211 um, beside the bar)
     - West edge (x < 1.5 um)
     - North edge (y > 234 um)
     - South edge (y < 1 um)
     - Elsewhere
     - Naming VDD or VSS
   * - 1
     - 3,126
     - 232
     - 123
     - 24
     - 21
     - 2,726
     - 903
   * - 3
     - 271
     - 77
     - 78
     - 12
     - 15
     - 89
     - 114
   * - 6
     - 80
     - 40
     - 13
     - 12
     - 15
     - 0
     - 46

After the sixth pass every violation stood at a pin of the top or of a
partition, and more than half named a supply net:

- Pin stretches: at x 178 to 179, 184, 189 to 190, 200 and 205 um, which are
  the x of the top's M5 straps (a VSS and VDD pair every 5.4 um, e.g. 178.44
  to 178.56 and 178.632 to 178.752 um). In the channels the straps end on the
  banks' and the bar's edges, on the tracks of the partitions' pins, which
  take every M5 track there; a response that meets a strap cannot cross
  straight. Examples: ``Short M5 grd_z[38] VDD`` at (178.751, 103.813),
  ``Lef58CutSpacingTable V4 grd_z[39] VDD`` at (178.675, 103.962).
- North edge: scan ports placed on or beside M5 straps' ends
  (``Metal Spacing M5 scan_in[3] VSS`` at x 16.512, ``scan_out[33] VDD`` at
  5.784 um).
- South edge: fill ports on or beside the straps at 356.64 to 356.95 um
  (``fill_data[37]``, ``fill_data[111]``, ``rst_fill_n``).
- West edge: the rays' pins, placed by the pin placer on every M4 track in
  one 3 um group (y 112.9 to 115.9 um), beside the first M5 pair at 0.24 to
  0.552 um with a via stack to every rail (``ray_data[39]``, ``ray_ready``,
  ``ray_data[29]`` against ``VDD``).

None of these can be cleared by the router, since both shapes are fixed.
Placement 35 therefore takes the M5 straps off the pin stretches and within
1 um of the west and east edges, the pin placer leaves the straps' bands out
on every edge and takes every second track, and the scan stage keeps scan
ports two tracks clear of the M5 straps; the placement stage stops if a port
is within 0.1 um of a strap of its layer (on back end 9's grid and pins it
stops on 12 ports: ``fill_data[106]``, ``fill_data[111]``, ``fill_data[37]``,
``rst_fill_n``, ``scan_in[12]`` and others).

Back end 10: place 35, straps off the pin stretches
----------------------------------------------------

Top place 35 (commit 59930d6) is place 34 with the changes that the router
probe called for: the pin placer leaves out the supply straps' bands and
takes every second track, the placement stage takes the M5 straps off the pin
stretches and the west edge, and the scan stage keeps its ports two tracks
clear of the straps::

   place: south_channel pin stretch 177.532 to 210.140 um, 12 M5 straps and 863 vias taken off
   place: north_channel pin stretch 177.532 to 210.140 um, 12 M5 straps and 851 vias taken off
   place: 2 M5 straps and 2701 vias taken off within 1 um of the west and east edges
   wns_ps 1.0   tns_ps 0.0   instances 33480
   west_region 3413 um2 43%, east_region 1821 um2 34%

The floorplan check passes on it (1,549 checks). The scan stage placed 83
ports over the west region and 21 over the east one, with 308 port buffers.

The tree stage ended at -21.85 ps setup at SS and -37.93 ps hold at FF
(1,783 gate clones of 94 gates; leaves' mean latency 614 to 771 ps against a
target of 639 ps, 41,093 instances). The worst hold paths were the rays'
input ports into the ray input's registers (``ray_data[126]`` to
``u_input.held_kind[0]``, capture clock 384.2 ps against 327.7 ps of mean
arrival at FF).

Global routing left no overflow (M2 29.3%, M4 15.1%, M5 14.1%, M6 3.6%, M7
1.6% of their resources). Repair on its parasitics::

   route: after global route setup SS -92.52 ps, hold FF -84.48 ps; after repair setup SS -47.29 ps, hold FF 4.78 ps
   route: timing too far off for detailed routing (setup SS -47.29 ps, hold FF 4.78 ps)

The stage stopped at its setup floor of -40 ps. The worst path is an input
port into the ray input: ``ray_data[127]`` to ``u_input.ray_ready``, whose
external delay counts from the clock's mean arrival (715.7 ps at SS) while
the capturing register's clock comes at 600.1 ps, with three hold buffers
that the input's other register (``held_kind[1]``, late at FF) needed. The
step unit's ``length_step`` to ``move_delta_*`` follows at -39.8 ps, and the
queue's ``result_ready`` inputs at -29.9 ps.

The stage's detailed route then ran on its saved global-route database
(``groute.odb``) with the floor at -50 ps, by the route stage's own
detailed-route steps in a session of their own (``route_detail``; the
stage's stamp was written for its unchanged inputs). The router converged in
eight passes, in 58 minutes at 8 threads::

   17180. 2936. 1943. 59. 16. 12. 12. 0.
   drc_markers 0   instances 43098

Back end 9 on the same floorplan with the straps in place had stood at 271,
106, 99 and 80 after the same passes, and was still at 106 in its 58th.

The finish stage's first run on back end 10's route found, on extracted
parasitics, 31 setup endpoints (worst -30.9 ps at a clock gate clone's
enable in the ray table) and 30 hold endpoints (worst -3.1 ps), and its ECO
round resized 59 cells (21 up, 38 threshold swaps), swapped pins on 10 and
added 29 hold buffers::

   finish: 133 new or resized cells, 34 cells swapped in place
   finish: ECO round changed or added 167 cells and routes 271 nets again
   [ERROR DRT-1231] Pin u_table.entry\[7\].u_entry.dir_x\[10\]/SE does not have access point
   finish: DRT-1231 on u_table.entry\[7\].u_entry.dir_x\[10\]/SE, net net6793 routed again

After the retry the router went 4,743, 2,170, 2,126, 1,997 and then stayed
at 1,990 violations for ten passes (shorts on M2 to M7 and end-of-line
keep-outs). The stage writes its violation report only at the end, so where
they lay was not read; it was stopped there. The retry had taken the SE
net's wires away without giving it a global route, and the new cells kept
one site clear on each side. The finish stage now gives such a net a global
route again, and on the top the new cells keep two sites clear.

The second finish run (commit 0b25139) took the same round and met the same
``DRT-1231``. The retry's global route made the router start over on the
whole design (19,523 violations after its first pass), and it went 4,939,
4,241, 2,281, 2,205 and then stayed between 2,182 and 2,197 for nine passes
(shorts on M2 to M7, end-of-line keep-outs), when the stage was stopped. The
cause was not read: the stage writes its report only at the end. The route
stage's own database has no violation, so the top's finish stage now leaves
the ECO round out (commit after 0b25139), and its timing misses are left for
the sign-off run to report.

Top sign-off 4: back end 10 finished without its ECO round
------------------------------------------------------------

The finish stage of commit ba63d81 left the round out on the route stage's
database::

   finish: the top leaves the ECO round out (setup at SS -30.90 ps, hold at FF -3.09 ps)
   cells 38715   utilization_pct 84.0   antenna_violations 0

``make BACK_UPSTREAM=0 signoff-rcu_top SIGNOFF_FLAGS=--record`` (10 jobs) then
gave, item by item (``build/signoff_rcu_top_full.log``)::

   PASS  size, design, bench (16 of 16), coverage, mutants, gatesim (24 of 24), crossings,
         parasitics, placement, corners, constrained, exceptions, sdc, power, macros
   FAIL  structure, equiv, rtl   nothing fails under the pending rows: remove them
   OPEN  slack        setup/func/SS: -0.030896 ns, u_input.held_kind[0]/QN to
                      u_table.entry[11].u_entry.u_prev_gate.u_icg_clone_4/ENA; 20 of 20538 endpoints miss
                      hold/func/FF: -0.003089 ns, u_queue.ring[1].word[83]/QN to u_queue.ring[6].word[13]/SI; 10 miss
                      hold/func/SS: -0.000774 ns, scan_in[32] to u_input.held_data[98]/SI; 1 misses
   OPEN  clocks       port_skew/func/SS/clk: 0.12835 ns (at most 0.052), u_input.in_flight[3]/CLK at 0.7133,
                      mean 0.5849; 12 of 286 port registers over (81.4 ps at TT, 53.4 ps at FF)
                      slew/func/TT: 64.731 ps (at most 60), 56 of 8706 pins over
   OPEN  electrical   slew/func/SS: 328 pins over; worst _45975_/A 1.031 ns (at most 0.32)
   OPEN  routing      7 shorts: VSS to the obstruction of u_bank1 on M6 at 194.700 146.313 um,
                      VSS to the obstruction of u_bank2 on M2 at 114.329 92.335 um, ... and 2 more
   FAIL  grid         connected/VDD: 694 pins and shapes are cut off (M3 at 0.447 to 0.537 um, ...)
                      connected/VSS: 1171 pins and shapes are cut off (PHY_EDGE_ROW_0_1_Left_1212/VSS, ...)
   OPEN  ir           VDD and VSS are not in one piece; see the check grid
   OPEN  lvs          1 short (VDD to the inside of u_bank0 to the inside of u_bank1);
                      1 open (VSS, PHY_EDGE_ROW_0_1_Left_1212/VSS at 0.054 0.000 um)
   FAIL  drc, levels  nothing fails under the pending rows: remove them (the deck ran on 183 of
                      912 windows; 63,910 markers in 14 rules that stock blocks break too are not judged)
   PASS  goals
   SIGNOFF FAIL rcu_top (not signed off): 17 passed; failed: equiv, rtl, structure, grid, drc, levels;
   open: routing, ir, lvs, slack, clocks, electrical

The rows of equiv, rtl, structure, drc and levels are gone from
``signoff/pending``, and grid has a row of its own. The figures are in
``runs/signoff.csv`` (setup -30.9 ps, hold -3.1 ps, 120.8 mW, 404,950 um of
wire, 88,487.9 um2 die).

Read in the databases afterwards:

- The VDD shapes cut off are the M3 fill patches that the grid generator put
  in the via stacks of the M5 straps; the placement stage took the straps and
  their vias off but not these ``DRCFILL`` wires (e.g. VDD M3 at 0.447 to
  0.537 um, 0.253 to 0.287 um). The strap that ran in the 0.024 um gap
  between the copies of a row also left M6 pieces (VSS at x 194.640 to
  194.760 um every 5.4 um), over the banks; one of them is the routing
  short at (194.700, 146.313).
- The VSS pins cut off are the cells of the bottom row in both regions: that
  row's VSS rail lies on the die's south edge and the power grid database
  has no via to it (there is none in ``pdn.odb`` either, so back end 9's
  grid had the same fault).
- OpenROAD's ``check_power_grid`` finds both on the placed database (VSS:
  ``PHY_EDGE_ROW_0_1_Left_1212/VSS`` and the other cells of row 0; VDD: the
  M3 patches).

Commits 940e1fd and after take the fill patches and the pieces of other
layers inside a removed strap off with it (keeping the M6 to M7 vias, 38 of
which per channel lay inside a strap's box and went with it in back end 10),
and have the placement stage stop unless VDD and VSS are each in one piece.
For the bottom row, leaving it out at the floorplan (whole, or kept only
under the south banks) made placement's padding check fail on ``u_bank2``
and ``u_bank3`` (``DPL-0033``) in scratch runs, and a first grid fix that
removed only the row stopped the new check on the M6 pieces. The placement
stage now empties the regions' bottom row instead: its taps, end caps and
edge rail go, and a hard blockage keeps cells off it. A floorplan, grid and placement run
of commit b7140b2 in a scratch folder placed at +3.8 ps (33,540
instances), with ``place: south edge's row left empty: 5 taps and end caps and
4 rail shapes taken off`` and ``place: VDD and VSS each in one piece``;
``check_power_grid`` finds both nets in one piece on the placed database, and
the floorplan check passes (1,549 checks). No back end has run on it.

The top's hand-off views were built from sign-off 4's database
(``make BACK_UPSTREAM=0 handoff-rcu_top``, commit 3bcfff5), one session per
corner, each reading its SDC back on the written netlist and SPEF::

   handoff-check: rcu_top func at SS reads cleanly, worst slack -30.9 ps setup, -0.8 ps hold
   handoff-check: rcu_top func at TT reads cleanly, worst slack 121.4 ps setup, 3.7 ps hold
   handoff-check: rcu_top func at FF reads cleanly, worst slack 170.3 ps setup, -3.1 ps hold
   handoff-check: rcu_top shift at SS reads cleanly, worst slack 620.0 ps setup, 20.8 ps hold

Where the port-register skew comes from, read on sign-off 4's database with
sign-off's SS parasitics (``report_checks -format full_clock_expanded``): the
clock of ``u_input.in_flight[3]`` passes nine delay buffers of the tree
stage's leaf balancing (``clkbuf_delay_200`` to ``205`` ahead of a
``max_length`` buffer, then ``clkbuf_delay_154`` to ``156`` ahead of its leaf,
about 21 to 29 ps each) before ``clkbuf_register_26``, and arrives at 706.7
ps; ``u_input.ray_ready``, in the same unit, passes none and arrives at 530.2
ps. The balancing adds delay to early leaves toward its target (639 ps), in
two rounds at two levels, and the ray input's port registers end on both
sides of the registers' mean arrival (584.9 ps at SS in sign-off). The next
tree stage has to hold the port registers to the mean arrival, which is what
both the port budget and the skew limit count from.

Back end 11: the grid fixes of b7140b2, stopped at the route stage's floor
----------------------------------------------------------------------------

Floorplan, grid, placement, scan and tree stages of commit b7140b2 (the chain
run at the end of the previous session), then the route stage with its floor
lowered to -60 ps::

   cts: leaf balancing round 2, clk leaves 237, mean latency 626 to 721 ps, target 651 ps
   setup_ss_ps -9.27   hold_ff_ps 8.79   (tree stage, placement estimates)
   route: after global route setup SS -261.72 ps, hold FF -89.95 ps; after repair setup SS -231.54 ps, hold FF 5.41 ps
   Error: route.tcl, 115 route: timing too far off for detailed routing

The worst paths ran from ``scan_in`` ports into the banks' scan inputs, with
the launch clock counted from a reference register at 1,025 ps. Read on the
saved global route (``estimate_parasitics -global_routing``): the registers'
mean clock arrival was 954.7 ps at SS (384.6 ps without wires, about 651 ps
on the tree stage's placement estimates). The register tree's root buffer
``clkbuf_regs_0_clk`` had landed in the south channel at (187.9, 103.7) um,
its feed ``wire6901`` (a ``BUFx4f`` that ``repair_clock_nets`` put in the
north channel at (149.3, 131.2) um) drove 61.4 fF through 47 M4 and 16 M5
guides round the sampling partition, and the next stage took 322 ps. The
partitions block M1 to M6 and the clock's rule keeps it on M4 to M6, so any
tree wire between the channels goes round the bar; placement estimates do
not see that. Back end 10 was built by the same stage and routed at -47.3
ps; its tree was not read in this way.

The same run showed 70 loads on one ``TIELOx1`` (``result_data``'s constant
bits and others, from the east region to the west edge): the net behind
sign-off 4's 1.03 ns slews.

Tree stage on a trunk along the channels
----------------------------------------

The tree stage now splits ``clk``'s sinks by area and feeds each area's tap
from a hub in the west region by ``BUFx12`` chains laid along the channels
(``flow/clock_trunk.tcl``, see the floorplan document, Clocking), and gives
each load of a tie cell a tie cell of its own (``repair_tie_fanout``). Runs
from back end 11's scan database, placement estimates at SS:

- Areas with a tree each, partitions' pins on the area trees: taps 478 to
  744 ps before balancing; ``u_sample``'s pin ended 60 ps ahead of the
  registers against its 344 ps of insertion delay, and ``scan_out[17]``
  missed by 190.3 ps after repair. Dropped.
- The same with each partition's pin on a buffer of its own, balanced with
  its view's insertion delay (bank 240 ps, sampling 344 ps): taps 720 to 744
  ps after two rounds (46 delay buffers), leaves 731 to 790 ps, setup -12.5
  ps and hold -37.6 ps at FF after the stage's repair (127 hold buffers;
  RSZ-0064). This one went on as back end 12.
- The channels without a tree, each chain buffer feeding the channel's
  registers nearest to it: leaves 726 to 771 ps, setup -33.6 ps, hold +9.5
  ps (3,173 hold buffers). Kept aside; not routed.

Back end 12 on its global route, read with the tap of each register
(``estimate_parasitics -global_routing``)::

   all ss       n 7652 mean 760.5 min 651.0 max 827.7
   all ff       n 7652 mean 411.0 min 341.1 max 462.0
   clktap_west  ss mean 756.5   ff mean 397.5
   clktap_east  ss mean 766.8   ff mean 437.0
   clktap_north ss mean 784.8   ff mean 433.3
   clktap_south ss mean 788.5   ff mean 433.5

The mean on the global route now matches the tree stage's estimate (757 ps).
The route stage's repair (hold margin 15 ps on the top, against 8 before)::

   route: after global route setup SS -126.15 ps, hold FF -42.37 ps; after repair setup SS -34.95 ps, hold FF 12.64 ps
