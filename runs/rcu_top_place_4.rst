rcu_top placement, run 4: the ray loop kept west of the sampling column
=========================================================================

Run 3 met timing on placement estimates (+2.9 ps) but did not route. Its
global route probe left 15,676 overflow, and reading the probe's congestion
report by location shows where it came from::

   over the sampling column, horizontal   12,066   (capacity 0 in every gcell)
   west column channel, vertical             277
   over the banks                             97

226 nets were routed straight over the sampling column, where the partition
blocks M1 to M6 and M7 runs north to south. Among them are gated clocks and
enables of ray table entries (``u_table.entry[9].u_entry.fixed_clk``), step
unit registers (``u_step.length_step[10]``) and request data. Placement
estimates those nets as straight lines, so with a third of the ray table in
the east column channel the placement looked short, while routing had to
take each of them round through a perimeter channel.

Three ways of keeping the ray loop west of the column were tried, all on the
same netlist and seeds.

.. list-table::
   :header-rows: 1

   * - Trial
     - Method
     - Result
   * - fences
     - gpl regions (``dbRegion``, exclusive) for the west units and the
       queue, every unnamed cell given the side of most of its neighbours
     - 14,794 cells placed inside the partitions (13,000 of them in
       ``u_bank0``), and the legalizer had not finished after 15 minutes;
       stopped
   * - sides
     - free placement, then the west cells found east of the column mirrored
       west and placed again with the east blocked and all other cells held
     - gpl diverged (GPL-0305) at 62.5% utilization of what was left; with
       only the east column and middle channels blocked it stayed at 26%
       overflow after 1,780 iterations; stopped
   * - keep-out
     - one placement blockage over the east column channel and the west 40 um
       of the east middle channel, during global placement only
     - converged at iteration 316 (overflow 0.099), legal, run 4

Run 4 is the keep-out. The east column channel now holds 31 um2 of cells
(1,328 in run 3), and the ray table sits in the west channels and the north
perimeter channel:

.. code-block:: text

   channel      area_um2  util  registers
   west_middle      967   54%  u_input 118, u_table 1171, u_step 76, ..., u_queue 217
   east_middle      758   42%  u_queue 1445
   west_column     1261   52%  u_input 69, u_table 1168, u_step 261, u_arbiter 255, ...
   east_column       31    1%  u_step 3, u_address 1, u_request 2, u_queue 17
   north           1125   26%  u_input 47, u_table 1477, u_step 180, ...
   south           1278   30%  u_step 135, u_arbiter 83, ..., u_fill 1293

Placement estimates now see the longer real distances, and setup went from
+2.9 ps to -95.6 ps (TNS -2,165.3 ps) on 28 endpoints, all on port paths at
the ends of the queue and the ray input: ``result_ready`` to
``u_queue.read_point[*]`` (-95.6 ps, 192 ps in one wire from the east edge to
queue registers in the west middle channel) and ``ray_valid`` to
``u_input.occupancy[*]`` and ``u_input.ray_ready`` (-86.2 ps). No path between
registers inside the ray loop fails.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3
     - Run 4
   * - WNS at SS, placement (ps)
     - +2.9
     - -95.6
   * - TNS at SS, placement (ps)
     - 0
     - -2,165.3
   * - instances
     - 32,920
     - 33,460
   * - cells in the east column channel (um2)
     - 1,328
     - 31
   * - nets with cells on both sides of the column
     - 329
     - 261
