rcu_bank placement, run 1: outline for a 1.6:1 top
==================================================

The top is two bank rows with the sampling column between them, so its shape
follows the bank's. At 156.4 x 95.0 um the bank gave a 374.8 x 225.5 um top
(1.66:1), and the plan asks for 1.6:1.

Change
------

The bank floorplan now picks its core height by bisection so that the top,
built from two banks, the sampling column at its own utilization and the top's
channels, comes out at 1.6:1. The sampling column's area is read from its
netlist with the scan twins counted, and its utilization and the top's channel
width from their own settings files. The bank keeps its 52% target.

The first try stopped in the floorplan, because the narrower core no longer held
the macro row with the old east strip::

   floorplan: 4.26 um east of the macro row, 4.5 needed

The indirection macro is half as tall as the voxel macros and has half their data
pins, so its own channel now has 10.8 um rows instead of 14.04 um. The two
voxel pair channels keep 14.04 um. That leaves 7.5 um of rows east of the macro
row, against a new floor of 6.0 um (8.0 before). The run then gave::

   floorplan: sampling column 4145.3 um2 at 58%, top aimed at 1.598:1
   floorplan: core 150.336 x 92.340 um, die 152.496 x 96.660 um

The top aims at 1.598:1 and not exactly 1.6:1 because the core is snapped up to
whole sites and rows.

Result
------

The bank netlist also changed between the two runs (the shared gather weight
product, 57.7 um2 less cell area), so part of the slack change is the RTL's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - die (um)
     - 156.384 x 95.040
     - 152.496 x 96.660
   * - core (um)
     - 154.224 x 90.720
     - 150.336 x 92.340
   * - cell area from the netlist (um2)
     - 945.2
     - 887.5
   * - starting utilization
     - 52%
     - 51.9%
   * - placed utilization
     - 53.1%
     - 53.2%
   * - worst setup slack at SS (ps)
     - +1.5
     - +0.5
   * - total negative slack (ps)
     - 0
     - 0
   * - floorplan check
     - pass
     - pass, 661 checks

The worst path is still inside the bank's x-interpolation (to ``s8_sample[5]``),
in the voxel pair channel, and has nothing to do with the outline.
