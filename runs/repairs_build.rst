Repaired RTL: both revisions built again
========================================

Release 1.0 had three faults at the ports, each shown on its RTL (commit
0de10f7 carries the same RTL as 8fe0b41):

- A hit in a field that is constant over the 32 gather voxels returned a
  normal marked valid, (0, 11585, 11585), and every normal carried a small
  bias, because each ``>>>`` in the gather terms rounds toward minus
  infinity and terms that cancel in exact arithmetic did not cancel after
  rounding (G = (0, 512, 512) in the constant case).
- A ray that entered the window through a face lost a surface just inside
  that face: every invalid sample advanced by ``(trunc << 4) - DIAG``, whose
  argument holds for unmapped and unobserved corners but not for corners
  outside the window. A plane 0.87 voxel inside the face, hit from x = -0.5,
  gave a miss after 40 samples.
- ``ray_ready`` and ``fill_ready`` were registers whose reset acts at the
  third edge after a reset falls, so a ray or a fill beat offered at that
  edge was taken and lost.

Commit a3023f9 repairs all three in the specification, the reference model
and the RTL, and the cases were generated again from the model. The gather
rounds every weight magnitude and every term before its sign is applied
(in the bank, a +15 in the free low byte of the x-outer base and a +255 in
the Booth sum of stage 9); rule 5 of the step rules gives an invalid sample
with a corner outside the window the distance outside, limited to
``MIN_STEP`` and the invalid step; the ready outputs and the FIFO push are
masked by the synchronized reset. The bench gained the ``geometry`` run and
a ``reset_both`` reset at a transfer, both failing on the release RTL
(``tb/README.rst``).

RTL changes found by placement
------------------------------

The first bank back end on a3023f9's first form, with the +255 as an adder
behind yosys's Booth multiplier, stopped in its route stage at -70.1 ps
(``s8_sample`` to ``grd_y[17]``: a second carry chain behind the
multiplier's). a3023f9 writes the product as one Booth sum with the rounding
constant in it, and the bank then closed (below).

Three top placements on the repaired RTL:

.. list-table::
   :header-rows: 1

   * - RTL
     - WNS, TNS (ps)
     - Worst path and change
   * - a3023f9
     - -87.8, -114.6
     - ``u_input.held_data[4]`` to ``u_input.ready_q``: the configuration's
       tile compare ran to the loader's fence register at the die's east end
       and back. 49f0fa9 compares with a local copy of the fence register.
   * - 49f0fa9
     - -53.5, -53.5
     - ``ray_valid`` (416 ps external delay) through the occupancy add into
       ``u_input.ready_q``. 56e5992 forms the counters' and ready's next
       values with and without a ray from registers; the transfer selects.
   * - 56e5992
     - -2.4, -44.2
     - ``u_request.outside_x`` through the three-way maximum and the limit
       into ``u_outside``'s entries. 1810f52 registers the maximum.
   * - 1810f52
     - +0.4, 0
     - the RTL of this build

Partitions
----------

The first bank layouts on the repaired RTL followed the netlist's area, and
the smaller bank netlist gave a die 158.976 um wide. The sampling bar, as
wide as two banks, then came out 317.976 um wide at 59.3%, its route stage
repaired only to -37.5 ps and its finish stage stopped in the ECO round's
global route (GRT-0116); its first layout, floorplanned on a bank of 160.272
um, failed the die-area goal (8,655.3 um2 against 8,640). Commit 8110c0b
freezes the bank's outline at 365 columns, the outline that the lock's die
goals describe, and both partitions were built again on it.

.. list-table:: Back ends on commit 8110c0b (slack in ps)
   :header-rows: 1

   * - Stage
     - ``rcu_bank``
     - ``rcu_sample``
   * - tree, after repair (setup SS, hold FF)
     - +2.0, +6.6
     -
   * - global route, before and after repair (setup SS)
     - -23.4, -3.8
     - -43.9, -14.6
   * - global route overflow, router violations
     - 0, 0
     - 0, 0
   * - finish, on extracted parasitics (setup SS, hold FF)
     - -3.9, +3.4; 3 cells changed or added
     - +10.0, +4.5; 1 cell changed
   * - cells in the final database
     - 8,152
     - 30,970

Sign-offs of the partitions
---------------------------

Both partitions pass at both revisions on the frozen outline, each sign-off
run with ``--record`` (its figures are the rows of ``runs/signoff.csv``).
The sampling partition's RTL did not change; its layout gives the figures of
release 1.0's sampling sign-off 8 within their recorded tolerance, and its
round the same 273 swaps.

.. list-table:: Sign-offs (slack in ps; bank figures are estimates, since its
   SRAM macros have a typical view only)
   :header-rows: 1

   * - Run
     - Setup SS
     - Hold
     - IR drop
     - Power (mW)
     - Verdict
   * - bank sign-off 9
     - +12.6
     - +4.2 (FF)
     - 0.444%
     - 23.69
     - SIGNOFF PASS, 28 passed
   * - bank 1,000 ps sign-off 4 (76 swaps, 0 of 244 cells added or moved)
     - +4.6
     - +4.3 (FF)
     - 0.462%
     - 24.32
     - SIGNOFF PASS, 29 passed
   * - sampling sign-off 9
     - +11.8
     - +4.6 (FF)
     - 0.294%
     - 11.45
     - SIGNOFF PASS, 27 passed
   * - sampling 1,000 ps sign-off 3 (273 swaps, 0 of 929 cells added or moved)
     - +5.2
     - +4.6 (FF)
     - 0.306%
     - 11.91
     - SIGNOFF PASS, 28 passed

The ECO checks of both partitions pass (grid and macros equal to the 1,040
ps layouts; SLVT 7.5% and 10.2% after the rounds), and the floorplan check
passes on both placed databases (1,170 and 1,421 checks).

Top
---

Top place 40 on the frozen outlines gave +2.2 ps (0 TNS), with the west and
east regions at 44% and 33%. Its back end:

.. list-table:: Top back ends 15 and 16, commit 8110c0b (slack in ps)
   :header-rows: 1

   * - Stage
     - Figures
   * - tree
     - -29.9 setup at SS, +10.0 hold at FF after repair (-845.6 and -69.3
       before), 42,339 instances
   * - global route (back end 15)
     - 0 overflow; -76.4 setup and -48.3 hold, after repair -42.0 and +9.3;
       stopped at the stage's floor of -40
   * - route (back end 16, the top's floor at -50 in make, commit d1bd5eb)
     - the same global route; 0 router violations after 6 optimization
       passes
   * - finish
     - -86.5 setup on extracted parasitics, -32.3 after 95 threshold swaps
       (72 RVT to LVT, 23 LVT to SLVT), -2.6 after sizing the result
       queue's enable paths; 11 cells changed or added, 6 hold buffers;
       40,308 cells
   * - top sign-off 9 (``--record``)
     - SIGNOFF FAIL, 26 passed; fails ``ir``, ``slack`` and ``electrical``
       (below). Setup -1.7 ps on one output path, every register path met;
       hold +6.9 ps at SS and +4.7 ps at FF; power 119.3 mW; DRC clean on
       183 of 912 windows; ``levels``, ``goals``, bench, coverage, mutants
       (100% and 85%), gatesim, equiv, rtl, LVS and routing pass

The worst paths at global route are the step unit's ``length_step`` to
``move_delta_*`` (stage 15), launched about 115 ps late on a gated branch;
release 1.0's top went on from -47.3 ps on the same paths. After the finish
stage the misses are the result queue's enable paths, which sizing mends,
and the banks' scan outputs into the top's ``scan_out`` ports, which no
swap reaches.

Top sign-off 9 fails three items:

- slew at 55 pins, the ``SE`` pins of the ray table's clock gate clones
  (``u_table.entry[*].u_entry.u_prev_gate`` and ``u_state_gate``) and the
  input of the repeater ``wire3901``, worst 385.5 ps against 320 ps at every
  corner;
- ``output_setup`` at SS in ``func``: ``u_bank3/scan_out[1]`` to
  ``scan_out[13]``, -1.7 ps, the only endpoint of 141 that misses;
- IR drop: 1.37% on VDD and 1.73% on VSS against the top's 1.3%, worst at
  cells at (195.1, 93.2) and (196.3, 92.9) um, in the south channel under
  the pin stretch (177.7 to 210.3 um) where place takes the M5 straps off.

Top closing round at 1,040 ps
-----------------------------

``make close-rcu_top`` runs ``eco/rcu_top_close_1.tcl`` on back end 16's
``final.odb`` with the parasitics of a sign-off timing run of it (the same
layout as top sign-off 9) and writes ``build/rcu_top/close/final``, the top's
1,040 ps layout, which ``signoff/rcu_top.toml`` reads. It mends the three
items on the routed database:

- IR: the partitions' pins leave a gap of 3.05 um (192.312 to 195.360 um)
  in the middle of each channel's pin stretch, where the two banks of a row
  meet, and the place stage had merged it into the stretch. The round puts
  back the grid's strap pair there (VSS at 194.640 um, VDD beside it), copied
  from the pair three pitches east with its vias and pads (179 and 178 shapes
  in the south and north channel), which halves the rails' unfed length.
- Slew: the three ``SE`` nets of the ray table's clock gates (64, 41 and 55
  loads) get 22 buffers, one for each group of at most 12 loads within 30 um.
  The tree stage's gate clones hang their ``SE`` on the gate's net after
  placement's repair, and ``repair_design`` on sign-off's parasitics leaves
  those pins alone (it found one violation only, ``wire3901/A``).
- Three long wires get a buffer each: beside ``u_bank3/scan_out[1]`` (the
  path to ``scan_out[13]``), halfway to ``u_bank1/scan_in[0]`` (flat timing's
  -4.8 ps from ``scan_in[4]``, where the pin was reached with 0.50 ns of
  slew) and at the corner of the 200 um wire into ``wire3901`` round
  ``u_bank0``.

25 cells are added and none moved; the incremental detailed route of 31 nets
and the new grid shapes went from 553 violations after its first pass to 0.
A first form of the round kept cells out of the stretches instead (a
placement blockage over each, 272 cells moved out, 44 taps taken off): its
timing run gave -54.6 ps of setup on 161 endpoints, from nets split across
the stretch (the arbiter's cells stand there), clock slew at TT of 62.6 ps
and cells 43.7 um from a tap, so it was dropped before its sign-off ended.

Top sign-off 10 (``--record``) on the closed layout: SIGNOFF PASS, 29 checks
passed. Setup +3.5 ps at SS (``result_ready`` to ``u_queue.filled[4]``),
output setup +5.7 ps (``scan_out[10]``), hold +4.7 ps at FF, no slew or
capacitance over its limit (worst slew 0.300 ns against 0.32), IR drop
0.874% on VDD and 1.035% on VSS (the VSS worst at the west edge, 0.4 um in),
DRC on 183 windows, 40,333 cells.

Mutant survivors of top sign-off 10, all in the control draw, which passes at
85%: ``u_bank0.s5_odd_in`` stuck at 1 (``rtl/rcu_bank.v`` line 195),
``address_op == 3'd0`` stuck at 1 in the logic of ``u_request.outside_valid``
(``rtl/rcu_request.v`` line 302) and ``head_fence`` inverted in
``u_fill.u_loader.head_waits`` (``rtl/rcu_loader.v`` line 56). No test was
added for them in this build; they are listed as open.

A weakness that the round does not mend: on sign-off 9's parasitics, 276 of
the partitions' input pins are reached with more than 0.32 ns of slew, up to
0.72 ns (``wr_data[76]`` into all four banks). The partitions' timing views
carry no slew limit on their inputs, so neither the top's repair nor the
sign-off's electrical check holds those nets to one; flat timing, which
sees the partitions' own input buffers, passes them in every run.

Top at 1,000 ps
---------------

Round 1 (``eco/rcu_top_1.tcl``) starts from the closed 1,040 ps layout at
-28.5 ps (85 endpoints). 151 swaps (97 RVT to LVT, 54 LVT to SLVT, 3 undone
for hold) leave the result queue's ``result_ready`` paths (-14.5 ps at
``u_queue.filled[4]``) and ``scan_out[10]`` (-13.8 ps), whose cells are all
SLVT. The round puts a buffer beside ``u_bank2/scan_out[2]`` and takes two of
the three hold buffers on ``result_ready`` off (``hold12039``, ``hold12040``;
hold stays at +4.7 ps at FF), for an estimate of +2.7 ps: 146 cells swapped,
1 added, 2 removed, none moved; the incremental route of 4 nets ended with 0
violations after 5 passes. Top 1,000 ps sign-off 3 on it was stopped after
its timing checks: ``output_setup`` at SS fails by 16.1 ps on
``u_bank2/scan_out[2]`` to ``scan_out[10]``, the only miss, because the new
buffer (RVT) was legalized away from the pin, which still drives 11.0 fF.
Every other timing, electrical, placement, grid and frozen check had passed.

Round 2 (``eco/rcu_top_2.tcl``) starts from round 1 at -15.3 ps on that one
path and swaps three of its cells, the new buffer among them, one flavour
faster (1 RVT to LVT, 3 LVT to SLVT), for an estimate of +5.0 ps; no wire
changes, so it is not routed again. Over both rounds: 148 cells swapped, 1
added, 2 removed, none moved, 1 of the 1,209 cells that the budget allows;
SLVT 3.7%.

Top 1,000 ps sign-off 4 (``--record``) on round 2: SIGNOFF PASS. Setup
+5.0 ps at SS, hold +0.4 ps at FF (``result_ready`` to
``u_queue.result_valid``: the hold buffers that round 1 took off cost more
hold than the round's estimate on the old parasitics read, +4.7 ps), IR drop
0.909% on VDD and 1.076% on VSS. Flat timing at 1,000 ps on its
netlists and parasitics passes all four runs (setup +3.3 ps at SS in
``func``, hold +4.2 ps at FF), and the ECO check passes (grid and macros equal
to the closed 1,040 ps layout, SLVT 3.7%).

Own checks on the final databases
---------------------------------

On the partitions' final databases and the top's closed 1,040 ps layout
(``make scan-flush reset-xcheck check-targets``, ``make flat-timing``):

- floorplan check: passes at all three levels on the placed databases;
- scan flush: passes on 4, 12 and 52 chains (longest 180, 392 and 392
  flops), the top's read from ``build/rcu_top/close/final.odb``;
- reset run: passes in all five runs;
- target check: 103,911 placed cells (bank 8,152 x 4, sampling 30,970, top
  40,333), SLVT 7.5%, 10.1% and 3.5%, no top M7 shape near a reserved track;
- flat timing at 1,040 ps, on sign-off's netlists and parasitics (top
  sign-off 10): passes all four runs, setup +2.2 ps at SS in ``func``
  (+12.3 ps across the partitions' pins), hold +4.2 ps at FF. Every run
  reports 16,656 of 16,656 registers clocked and timed, 8,798 of them behind
  clock gates;
- flat timing at 1,000 ps, on the ECO layouts and the netlists and
  parasitics of bank 1,000 ps sign-off 5, sampling 1,000 ps sign-off 4 and
  top 1,000 ps sign-off 4 (``make flat-timing-1000``): passes all four runs,
  setup +3.3 ps at SS in ``func``, hold +4.2 ps at FF;
- ECO checks (``make eco-check-LEVEL``): pass at every level.

``runs/signoff.csv`` holds the figures of every sign-off of this build,
written with ``--record``: bank sign-off 9, sampling sign-off 9, top
sign-off 10, bank 1,000 ps sign-off 5, sampling 1,000 ps sign-off 4 and top
1,000 ps sign-off 4.

Not run: ``make signoff`` as one command from a clean checkout on this RTL
(its stages were built here stage by stage, and the sign-offs and rounds by
their own make targets or by their recipes' commands), ``signoff run
--release``, and the hand-off views.
