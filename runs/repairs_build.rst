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

The top's 1,000 ps round on this unsigned layout (``make eco-rcu_top``) was
run to see how far it is: -28.7 ps at the start, 151 swaps (96 RVT to LVT, 55
LVT to SLVT) and sizing left -21.6 ps on the same scan output paths
(``scan_out[13]``, ``scan_out[10]``), with hold at +4.8 ps. Its own timing
run fails slack and electrical; no 1,000 ps sign-off of the top was run.

Own checks on the final databases
---------------------------------

- floorplan check: passes at all three levels (1,170, 1,421 and 1,549
  checks);
- scan flush: passes on 4, 12 and 52 chains (longest 180, 392 and 392
  flops);
- reset run: passes in all five runs;
- target check: 103,886 placed cells (bank 8,152 x 4, sampling 30,970, top
  40,308), SLVT 7.5%, 10.1% and 3.5%, no top M7 shape near a reserved track;
- flat timing at 1,040 ps, on sign-off's netlists and parasitics: SS
  ``func`` fails by 4.8 ps on ``scan_in[4]`` into a scan flop of
  ``u_bank1``; SS ``shift``, FF ``func`` and FF ``shift`` pass. Every run
  reports 16,656 of 16,656 registers clocked and timed, 8,798 of them
  behind clock gates, so the shift runs now time the gated registers;
- flat timing at 1,000 ps: not run, since the top has no 1,000 ps layout.

``runs/signoff.csv`` holds the figures of every sign-off of this build,
written with ``--record``; the top's rows are those of top sign-off 9, which
fails the three items above.

Not run: ``make signoff`` as one command from a clean checkout on this RTL
(its stages were built here stage by stage, and the partitions' sign-offs
and rounds by their own make targets), ``signoff run --release``, and the
hand-off views.
