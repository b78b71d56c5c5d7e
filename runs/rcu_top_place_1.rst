rcu_top placement, run 1: 1.6:1 outline and unit seeds
=======================================================

The top was 374.8 x 225.5 um (1.66:1) and placed at -51.6 ps. Its worst path
ran from the configuration's ``u_input.trunc_scale[3]`` through the TS
multiplier to ``u_step.decide_product[11]``. The multiplier sat beside its
inputs, and the product then drove a 30.1 fF wire (196 ps slew, 64.7 ps of
wire delay and 72.5 ps of setup) to a register in another channel. The ray
table and the step unit were spread over both columns beside the sampling
column and the north channel.

Changes
-------

* The partitions follow bank run 1, so the top is 366.552 x 228.420 um
  (1.605:1).
* Only registers keep hierarchical names in the netlist (``u_table.``,
  ``u_step.``, ``u_queue.`` and so on), so ``flow/place_rcu_top.tcl`` seeds
  each unit's registers on a grid over the channels where its data flows. The
  registers are held there while the initial placement puts the logic around
  them, then released, and the timing-driven placement starts from that
  picture (``-skip_initial_place``).
* The target density goes from 0.5 to 0.6, because the columns beside the
  sampling column filled to the 0.5 limit while the north and south channels
  stayed under 20%.

A plain ``dbRegion`` holding the ``u_step`` registers was ignored by global
placement (33 of 525 registers ended inside its box). Fences were not tried,
because a fence keeps every cell that is not a member out, which would shut
out the unnamed logic and the repair buffers.

Trials on the previous floorplan and netlist
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
   * - no seeds, density 0.5 (previous result)
     - -51.6
     - -338.6
   * - seeds, density 0.5
     - -26.3
     - -116.0
   * - seeds, density 0.6
     - -10.0
     - -17.5

With seeds the TS product is met (+4.6 ps). What is left is
``u_step.decide_product`` to ``u_step.move_delta_*``, about 32 cells deep, in
the step unit itself.

This run
--------

The top netlist changed meanwhile (the step unit's multipliers take Booth
digits from registers, and 52 scan ports), and the run gave::

   level rcu_top
   die_um 366.552 228.420
   wns_ps -77.3
   tns_ps -637.4

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - die (um)
     - 374.760 x 225.450
     - 366.552 x 228.420
   * - aspect
     - 1.662:1 (fails the new check)
     - 1.605:1
   * - placed utilization of the core
     - 86.5%
     - 86.7%
   * - WNS at SS (ps)
     - -51.6
     - -77.3
   * - TNS at SS (ps)
     - -338.6
     - -637.4
   * - floorplan check
     - pass (before the aspect rule)
     - pass, 1552 checks
   * - tap rule (signoff, early)
     - pass
     - pass, no row or cell over 30 um from a tap

The worst path is now ``u_step.decide_scaled`` to ``u_step.move_delta_x[15]``.
It passes 33 cells after the register, five of them buffers for the step
value's fanout to the three direction multipliers, and ends 77.3 ps late. The channel report
(``place_channels.txt``) shows why the seeds did not help on this netlist:

.. code-block:: text

   channel      area_um2  util  registers
   west_middle      865   49%  u_input 152, u_table 840, u_step 106, ...
   west_column     1321   55%  u_table 1194, u_step 210, u_arbiter 210, ...
   east_column     1323   55%  u_table 1029, u_step 236, u_arbiter 134, ...
   north            364    9%  u_table 753, u_step 18, u_request 32
   south            647   15%  u_fill 1125, ...

The released table registers drifted into the east column and pulled the step
unit with them, so the step unit sits on both sides of the sampling column.
Its wires are then estimated straight across the column, which routing cannot
do below M7. The north and south channels stay nearly empty. Run 2 holds the
table's registers at their seeds through global placement.
