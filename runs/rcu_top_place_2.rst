rcu_top placement, run 2: held register files
==============================================

Run 1 ended at -77.3 ps with the step unit on both sides of the sampling column,
because the released ray table registers drifted into the east column and the
step unit followed them.

Trials
------

Each trial starts from the same run 1 grid database (``pdn.odb``) and
netlist and changes one thing in the unit seeds. A held unit keeps its seeds
through global placement and is released for legalization and repair. Seeds of
a held unit are sorted with the first index last, so the 18 copies of one table
bit start side by side, as the read multiplexer wants them.

.. list-table::
   :header-rows: 1

   * - Trial
     - Held units and their channels
     - WNS (ps)
     - TNS (ps)
   * - run 1
     - none
     - -77.3
     - -637.4
   * - A
     - table in the west middle channel and the north and south thirds of the
       west column
     - global placement diverged (GPL-0305)
     -
   * - B
     - table in the west middle channel and the west halves of the north and
       south channels
     - -54.3
     - -305.6
   * - C
     - as B, with the step, arbiter and address units in the middle of the west
       column
     - detailed placement failed (DPL-0036)
     -
   * - D
     - as B, with the step unit in the middle of the west column
     - -230.0
     - -2676.1
   * - E
     - as B, with the result queue in the east middle channel alone
     - global placement diverged (GPL-0305)
     -
   * - F
     - as B, with the result queue in the east middle channel and east column
     - -40.4
     - -221.7

Holding the step unit's own registers breaks it, because their seed order has
nothing to do with its arithmetic (D puts ``u_step.sample_value`` to
``u_step.decide_product`` at -230 ps). Register files are different, since
every entry is wired alike. In B the write data pipeline (loader, arbiter issue,
address and request registers, 128 bits each) and the step unit's decide stage
still sat in the east column. The decide stage writes missed rays into the
result queue, whose 18 entries pulled it east, and holding the queue (F) cut
that pull.

A held register file needs room. With the table in the west column (A) or the
queue in one channel (E) the placer diverged.

This run
--------

F went into the flow. The step unit's RTL meanwhile gained a stage of its own
for the step length (LOOP 16 to 17), which took the step select out of the
multiply stage. The run on that netlist gave::

   level rcu_top
   die_um 366.552 228.420
   utilization_pct 87.8
   instances 40802
   wns_ps -18.9
   tns_ps -18.9

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - WNS at SS (ps)
     - -77.3
     - -18.9
   * - TNS at SS (ps)
     - -637.4
     - -18.9
   * - failing endpoints after repair
     - 15
     - 1
   * - instances
     - 33,375
     - 40,802
   * - floorplan check
     - pass, 1552 checks
     - pass, 1552 checks
   * - tap rule (signoff, early)
     - pass
     - pass, 0% of rows and no cell over 30 um from a tap

The one failing path runs from ``u_table.entry[9].u_entry.count[2]`` to
``u_step.decide_retire``. It passes 16 cells after the register, seven of
them buffers, and 259 ps of it is one buffered wire from the table's far end
to the west column. The step length path that failed in run 1
(``u_step.length_step[0]`` to ``u_step.move_delta_z[15]``) now has +1.8 ps.

The price of the held files is wire. Timing-driven global placement added
598 um2 of buffers (16.5% of the cell area), and the instance count rose by
7,400. The table's bits reach the arbiter and the step unit over up to about
270 um of channel.

.. code-block:: text

   channel      area_um2  util  registers
   west_middle      942   53%  u_input 125, u_table 1076, u_step 10, ...
   east_middle      513   29%  u_step 10, u_queue 720
   west_column     1181   49%  u_step 413, u_arbiter 149, u_address 145, u_request 166, ...
   east_column     1153   48%  u_step 152, u_arbiter 206, u_address 127, u_queue 975, ...
   north            980   23%  u_table 1374, u_step 70
   south           1511   36%  u_table 1366, u_fill 1222, ...
