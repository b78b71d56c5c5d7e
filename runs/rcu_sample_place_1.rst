rcu_sample placement, run 1: column for the taller bank rows
============================================================

The sampling column is as tall as both bank rows and the channel between them,
so it follows the bank outline of bank run 1. Nothing in its own settings
changed. The floorplan log gave::

   floorplan: cells 4147.3 um2, macros 0.0 um2
   floorplan: core 35.856 x 200.880 um, die 38.016 x 205.320 um

The bank floorplan read the same 4147.3 um2 from this netlist when it sized the
bank, so the column came out as wide as the bank's bisection assumed.

The netlist is not the one of the previous run. It has since had the
interpolation, divider and hit field changes and twelve scan chains, so the
slack change below belongs to the RTL and not to the outline.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - die (um)
     - 38.448 x 202.080
     - 38.016 x 205.320
   * - starting utilization
     - 58%
     - 57.6%
   * - placed utilization
     - 61.7%
     - 59.5%
   * - worst setup slack at SS (ps)
     - -48.1
     - +1.9
   * - total negative slack (ps)
     - -114.6
     - 0
   * - floorplan check
     - pass
     - pass, 1708 checks

The worst path now runs from the refinement divider's quotient to the upper half
of its product (``u_refine.product_high[24]``).
