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
