rcu_top placement, run 3: free seeds on the split step unit
=============================================================

Run 2 held the ray table and the result queue at their seeds and reached
-18.9 ps. It was the first run on the netlist whose step unit picks the step
length in a stage of its own, so the holds were never compared with free seeds
on that netlist. Three trials on the run 2 grid database did that.

.. list-table::
   :header-rows: 1

   * - Trial
     - Seeds
     - WNS (ps)
     - TNS (ps)
     - Instances
   * - run 2
     - table and queue held, density 0.6
     - -18.9
     - -18.9
     - 40,802
   * - G
     - as run 2, density 0.65
     - -12.0
     - -23.0
     - 40,152
   * - J
     - as run 2, each held file filled column by column from the end nearest
       the sampling column
     - -7.7
     - -7.7
     - 40,908
   * - H
     - all units free after the initial placement (run 1's seeds), density
       0.6
     - +2.9
     - 0
     - 32,920

The holds only pay off while the step unit's multiply stage is short of slack.
With the step length in a stage of its own they cost more than they give. Held
files are strung out along the perimeter channels, so timing-driven placement
buffers their long buses (598 um2, against 68 um2 in H). Their readers, the
arbiter, address and step units, were still pulled east by the queue, the
write data pipeline and the east banks' requests. So run 2 had 1,145 nets with
pins on both sides of the sampling column, against 329 in H. Placement
parasitics take those nets straight across the column, which routing can do
only on M7.

H went into the flow, with the holds taken out, and the run gave::

   level rcu_top
   die_um 366.552 228.420
   utilization_pct 86.7
   instances 32920
   wns_ps 2.9
   tns_ps 0.0

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1 (old step unit)
     - Run 2
     - Run 3
   * - WNS at SS (ps)
     - -77.3
     - -18.9
     - +2.9
   * - TNS at SS (ps)
     - -637.4
     - -18.9
     - 0
   * - instances
     - 33,375
     - 40,802
     - 32,920
   * - nets across the sampling column
     - not counted
     - 1,145
     - 329
   * - floorplan check
     - pass
     - pass
     - pass, 1552 checks, aspect 1.605:1
   * - tap rule (signoff, early)
     - pass
     - pass
     - pass, 0% of rows and no cell over 30 um from a tap

The worst paths are all inside the step unit and all met, from
``u_step.length_step`` to ``u_step.move_delta_*[15]`` (+2.9 ps, 28 cells) and
from ``u_step.sample_value`` to ``u_step.decide_product`` (+5.6 ps).

.. code-block:: text

   channel      area_um2  util  registers
   west_middle      911   51%  u_input 126, u_table 1348, u_step 77, ...
   east_middle      832   47%  u_step 2, u_queue 1582
   west_column     1299   54%  u_table 653, u_step 242, u_arbiter 231, u_request 162, ...
   east_column     1328   55%  u_table 1364, u_step 305, u_arbiter 77, u_request 122, ...
   north            362    9%  u_table 451, ...
   south            615   15%  u_fill 1112, ...

The ray table still splits over both columns, about a third of it east of the
sampling column, against the plan's west channels.

Routability is open. A global route of this database with the back end's
settings (layer adjustment 0.25, 50 congestion iterations) was still removing
overflow at iteration 20 when its 28-minute limit ended it. A shorter probe
with 10 iterations and congestion allowed finished in 3 minutes 21 seconds::

   M2   502216  145475  28.97%   2 /  1 / 6015
   M4   524710  138543  26.40%   2 /  1 / 7861
   Total                24.38%   8 / 10 / 15676
   JUDGE groute wns -366.8 tns -6794.1

Most of the overflow is on the horizontal layers M2 and M4 (where on the die
was not mapped). On route parasitics the worst endpoints are the
step unit's reads of the ray table (``u_step.decide_retire`` -366.8 ps,
``u_step.length_dir_y[22]`` -266.4 ps, ``u_step.decide_count[7]``
-246.6 ps) and ``u_input.trunc_scale[14]`` (-226.5 ps). These are the nets that
cross the sampling column, which placement estimates straight and routing takes
around it. The same probe on the run 2 and J databases, which have three times as many
crossing nets, did not finish within its 28-minute limit (both were at extra
iteration 9 of 10). That held placements route worse is an inference from this
and was not measured to the end.
