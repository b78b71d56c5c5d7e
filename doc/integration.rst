Integration notes
=================

This page is for the team that places Dollarbird-RCU in the processor. The
block is one hard macro, ``rcu_top``, with four copies of the hardened bank
partition and one sampling partition inside. It is delivered as GDS, an
abstract LEF, Liberty views at SS, TT and FF, the final Verilog netlist, SPEF
for each corner and the SDC of both modes. ``make`` rebuilds all of them from
the repository.

Pins and layers
---------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
   * - west, middle channel
     - ``ray_valid``, ``ray_ready``, ``ray_data``
     - M4, M6
   * - east, middle channel
     - ``result_valid``, ``result_ready``, ``result_data``
     - M4, M6
   * - south
     - ``fill_*``, ``clk_fill``, ``rst_fill_n``
     - M5
   * - north
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - M5

The block routes on M1 to M7. The chip's top level owns every third M7 track:
counting M7 tracks (pitch 64 nm) from the die's west edge, track ``3k + 2``
carries no shape of the block, signal, supply or fill, and nothing of the
block forces a wider spacing onto it. The supply pins ``VDD`` and ``VSS`` are
the block's M7 straps, minimum-width wires on tracks ``3k`` and ``3k + 1``.
The chip connects them from M8.

Clocks and resets
-----------------

``clk`` is the core clock at 1,040 ps and ``clk_fill`` the fill clock at
1,250 ps. They are asynchronous to each other, and every crossing inside the
block is synchronized. ``rst_n`` and ``rst_fill_n`` are asynchronous and active
low, and each must be held low for at least 8 cycles of both clocks. The
interface page describes what each reset does to traffic in flight.

The port budgets assume the neighbours use 40% of the core period on the ray
stream, 50% on the result stream and 560 ps on the fill stream, counted from
the mean clock arrival at the block's registers. The block's own insertion
delay is in its Liberty view.

Scan
----

Scan shift runs both clocks at 10 ns with ``scan_en`` high. There is no
separate test-mode pin, and ``scan_en`` must be low in functional operation.
Between ``clk`` and ``clk_fill`` the shift constraints keep the functional
bound of 1,000 ps and drop the hold check, since every chain stays in one
clock domain and every scan flop takes its chain input while ``scan_en`` is
high, so the two clocks need no phase relation during shift.
The 52 chains are:

.. list-table::
   :header-rows: 1

   * - ``scan_in`` bits
     - Chains
     - Clock
   * - 0 to 15
     - ``u_bank0`` to ``u_bank3``, four each
     - ``clk``
   * - 16 to 27
     - ``u_sample``
     - ``clk``
   * - 28 to 48
     - the top's own
     - ``clk``
   * - 49 to 51
     - the top's own
     - ``clk_fill``

The chains use ``SDFH`` flops, whose scan output is inverted, so a chain
inverts the pattern once for each flop. The chain list with lengths and end
points is written to ``build/<level>/reports/scan_chains.txt``.

Power
-----

Static IR drop is budgeted at 2% per rail for the block, with 1.3% for the top
level's grid and 0.7% for each partition, since their drops add. The SRAM
macros are counted at 1.6 mW per ``fakeram_256x128`` and 0.9 mW per
``fakeram_256x64``. The SRAM views are typical-only abstracts, so every
figure that rests on them is an estimate.
