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
