rcu_top placement, run 5: global route probes of the kept-west placement
========================================================================

Each probe is a global route with 10 congestion iterations and congestion
allowed, on the placement named (layer adjustment 0.25 on M2 to M7), read by
location from its congestion report. Before the clock tree, the clock nets
and (on a placed database) the scan enable are still single nets, so every
probe counts their overflow too.

.. list-table::
   :header-rows: 1

   * - Probe
     - Database
     - Overflow
     - Over the sampling column (horizontal)
     - Over the west banks (vertical)
     - Setup at SS on route parasitics (ps)
   * - A
     - place 3 (free placement)
     - 15,676
     - 12,066
     - 87
     - -366.8
   * - B
     - place 4 (keep-out)
     - 28,241
     - 14,919
     - 8,368
     - -375.1
   * - C
     - place 4 after scan, M8 as a spare layer
     - 19,340
     - 13,187
     - 128
     - -273.1
   * - D
     - place 5 (repeater pairs), M8 as a spare layer
     - 17,958
     - 8,722
     - 358
     - -521.0

Probe B showed 8,368 overflow on vertical edges over the west banks with a
capacity of 0, where only M7 could run. A test block of one bank partition
and two buffers above and below it, joined by one net, showed why: with M7
as the top routing layer the global router went round the partition on M2
and M3, and with M9 as the top layer it went straight over on M7. It takes a
hardened block as blocking every layer up to the top routing layer, although
the partitions' abstracts block only M1 to M6. The route stage therefore
routes globally up to M8 with an adjustment of 1.0 there (no capacity), and
the detailed router stops at M7 (``route_spare_layer``). The M7 resource went
from 505,512 to 1,423,233, and the vertical overflow over the banks fell from
8,368 to 128 (probe C).

The overflow over the sampling column came from nets with sinks on both
sides. Their Steiner trees cut them into pieces that run straight over the
column, and the router searches each piece only near its own box, so it did
not find the way round through a perimeter channel. Most of them are the
write data to the four banks (``u_request.wr_data[*]``), the request bus and
the hit bus to the result queue. Place 5 puts a pair of repeaters on each of
the 639 such nets, one at each edge of the column in the perimeter channel
nearest the driver, so that every piece has its pins on one side. That took
the crossing overflow from 13,187 to 8,722, but it did not end it. The nets
that still cross are mostly the west halves of the write data bus, whose
pins all lie west of the column: the west column channel is full in the
vertical direction (1,000 overflow there), and the router leaves it sideways
over the column to reach M7 there, which it can only do through layers that
the column blocks.

The same probe with 40 congestion iterations in place of 10 (59 minutes on
4 threads, sharing the machine) ended at 14,502 overflow, against 17,958
after 10, so more iterations remove it only slowly::

   Total          3478900       1031337           29.65%            13 / 14 / 14502
   JUDGE groute wns -1108.4 tns -224568.1

What this leaves is a capacity question. The west column channel carries the
write data and request buses to both west banks (their pins are spread along
the banks' east edges over 96 um each), the ray loop's own traffic, and cells
at 52% utilization, in 11.8 um. No placement of this netlist in the planned
channels has yet given a global route without overflow. The choices that
remain change the floorplan or the partitions (bank pins for the write data
nearer the perimeter channels, a routing corridor through the sampling
partition, or top logic moved into a partition), so the top was not carried to
detailed routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Place 4
     - Place 5
   * - WNS at SS, placement (ps)
     - -95.6
     - -109.9
   * - TNS at SS, placement (ps)
     - -2,165.3
     - -2,323.3
   * - instances
     - 33,460
     - 34,743
   * - global route overflow (probe)
     - 19,340 (C)
     - 17,958 (D)
