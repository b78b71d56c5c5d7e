Design review
=============

The plan was reviewed from the requirements alone by working concrete cases
through it: ordinary operation, limits and mode changes, and budgets. Each
finding below was shown with a failing case and has been fixed in the
specification. The last column names the test or run that covers it. Where
that test or run does not exist yet, the row says so and gives the reason.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 27 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R1
     - high
     - A ray picked at ``x0 = 23`` needs a second beat that is found two
       stages later, when two more rays already follow it. Either a request
       is lost or the issue stages stall and the loop passes 18 cycles.
     - The ray table keeps the position and the beat-count flags, so the
       arbiter knows at pick time how many beats a request takes and reserves
       them.
     - Bench run ``straddle``; RTL assertions in the top that each sample
       returns 11 cycles after its pick (12 after a two-beat pick) and that
       no pick is lost.
   * - R2
     - medium
     - With ``x0 = 23`` and ``fx = 0.4`` the first beat sees only brick 2 and
       the second only brick 3. A stateless bank cannot form the
       interpolation or its valid flag.
     - An indirection word holds the eight bricks of an x row segment, so one
       read translates both bricks. Only at ``x0 mod 64 = 63`` does a request
       take two beats, and the partition keeps the first beat's entry.
     - Bench run ``straddle`` and the model's cases at ``x0 mod 8 = 7`` and
       ``x0 mod 64 = 63`` with mapped and unmapped neighbours.
   * - R3
     - medium
     - Counting every gather straddle in the throughput figure would let a
       design spend ten slots on a hit and still report 100%.
     - The figure counts what the requirement allows: one slot a sample, four
       a hit and one a sample whose cell straddles a brick in x.
     - Bench run ``workload`` (``FIGURE throughput_pct``) with the counts from
       the reference model.
   * - R4
     - medium
     - The last indirection beat of tile N+1 is accepted and the next
       configuration and ray follow at once. The ray reads the table before
       the write lands and uses the old mapping.
     - A fence packet carries a tile number, and a configuration waits until
       the loader has passed the fence with its tile.
     - Bench run ``fill_traffic``: a tile's fill and its configuration back to
       back, the first ray reading a newly mapped brick.
   * - R5
     - high
     - ``rst_n`` falls in the middle of a brick. After the reset the loader
       decodes a data beat as a header and writes voxel bits into the
       indirection table.
     - ``fill_first`` marks each packet's first beat, and the loader discards
       beats until it sees one after any reset.
     - Bench runs ``reset_core``, ``reset_fill`` and ``reset_both``, each
       reset in mid-brick and mid-ray traffic, then a clean brick.
   * - R6
     - medium
     - A hit at window cell (0, 37, 20) gathers ``x0 - 1 = -1``, which wraps
       to an unrelated brick, and the normal is reported valid.
     - Coordinates outside the window are flagged, never wrapped. Every gather
       response has a valid flag, and a normal is valid only when all 32
       voxels are usable and the gradient is not zero.
     - Bench run ``faces``: hits at each window face and beside unmapped and
       zero-weight bricks.
   * - R7
     - medium
     - After power-up the indirection macro holds random data, so rays sample
       random slots.
     - After ``rst_n`` the loader writes every indirection word of the four
       copies to zero, with ``ray_ready`` and ``fill_ready`` low until it has
       finished.
     - Bench runs ``reset_core`` and ``reset_both`` (an access in the first
       cycle after the reset) and signoff's gate-level runs from random and
       all-ones starts.
   * - R8
     - high
     - A 72 um spine that holds the sampling partition only in its north half
       leaves a 72 x 114 um top region, against the 12 um channel limit.
     - The sampling partition was made a full-height column between the bank
       columns, with the top's logic only in channels of at most 12 um. This
       fix has been replaced (R16 to R18), because the top did not route on
       it: top sign-off 3, on top back end 8, gave 4,077 global-route
       overflow, 22,515 router violations, -1,526.7 ps setup and -539.2 ps
       hold.
     - The floorplan check, which measures every channel between partitions.
   * - R9
     - high
     - A 0.096 um M7 strap centred between two tracks is not a legal width,
       and its spacing reaches into the reserved tracks.
     - Top M7 supply straps are minimum-width wires on tracks ``3k`` and
       ``3k + 1``, and track ``3k + 2`` stays free.
     - The layer check of the floorplan check, and signoff's drc on the routed
       top (top sign-off 10: no violation on its 183 windows; the target
       check finds no top M7 shape near a reserved track).
   * - R10
     - medium
     - Two ECO rounds that each insert 2.5% of a bank's cells add up to 5%.
     - The 3% applies to each level across all rounds, and each round records
       the running count.
     - The ECO sign-off configuration's ``[frozen]`` figures. Open: no ECO
       round has been run yet.
   * - R11
     - medium
     - An SRAM clock pin attached to a leaf after the tree is built pushes
       that leaf's slew to about 88 ps and skews the macro against its
       registers.
     - Every macro clock pin is a sink of the register tree, sized and
       balanced with it.
     - signoff's clock slew and port-register skew at each partition, and the
       flat timing run. Open: clock trees are not built yet.
   * - R12
     - high
     - Truncation 4, a flat surface at x = 11.3, brick 0 unmapped and brick 1
       mapped. A ray along +x samples x = 7.9, which is invalid, advances the
       full truncation to x = 11.9 behind the surface, and retires as a miss.
       About one in six perpendicular rays is lost this way.
     - An invalid sample advances by the truncation distance less one cell
       diagonal (1.75 voxels), and the truncation is at least 2 voxels, so
       the advance stays at or above the minimum step.
     - Bench run ``faces`` and the model's directed case.
   * - R13
     - medium
     - A surface at x = 12, truncation 4, scale 1, ray along +x from x = 9.
       The sample 0.75 gives a step of 3, the ray lands on the surface and
       reads exactly 0, and the next negative sample follows a zero, which
       the literal rule does not count as a hit.
     - A valid zero sample counts as positive in the step and hit rules, and
       in the refinement.
     - Bench run ``faces`` and the model's directed case.
   * - R14
     - medium
     - The x-outer gather beat reads ``x0 - 1`` and ``x0 + 2``. At
       ``x0 mod 64`` of 62 or 0 that pair crosses an indirection word, but a
       one-beat request reads only one word, so one voxel takes another
       brick's entry and the normal is wrong or wrongly invalid.
     - The beat count follows the pair that is read. The x-outer beat takes
       two beats when ``x0 mod 64`` is 62, 63 or 0, and the arbiter reserves
       them at pick time.
     - Bench run ``straddle`` with hits at ``x0 mod 64`` of 62, 63 and 0.
   * - R15
     - low
     - The result queue now registers misses and reports pops from a
       register (a later change, for the paths across the sampling column).
       With 18 rays admitted and ``result_ready`` low, a pop frees the last
       entry but ``ray_ready`` stays low one cycle longer than the rule of
       the time said. Cases worked through without a fault: a miss and a hit
       in one cycle and in consecutive cycles, misses every cycle, the ring
       full, a configuration applying while the last miss sits in the new
       register, ``rst_n`` in each of those cycles.
     - The interface rule now counts an entry as taken until the cycle after
       its transfer; the miss of a miss and hit pair enters the queue one
       cycle after the hit.
     - Full bench (16 of 16 items, throughput 104.65 against 104.69, 35,332
       cycles against 35,316); a random run of the ray input and the queue
       together, 120 runs of 20,000 cycles, that checks ring bounds, each
       tag once and the admission rule, and that fails with admission
       widened to ``RAYS + 2``. The random run was a scratch test and is not
       kept in the repository.
   * - R16
     - high
     - Each channel beside the sampling bar, about 11.8 um, is its bank
       row's only way from west to east. With the requests, the write data,
       the misses and the scan all leaving from the west region, the north
       channel needs about 345 nets (570 with a write bus for each bank)
       against 429 tracks on M4 and M6, before vias and the power grid.
     - The fill path and the result queue sit in the east region, so the
       write data runs west from there and the requests run east from the
       west region, and the two meet only over the banks' pin groups. The
       misses take the south channel. The floorplan document gives a track
       budget for each stretch, and a row's request and write buses are
       merged if a stretch is above about 60%.
     - The track budget (Floorplan and clocking, Track budget): at most 46%
       of the tracks on M2, M4 and M6, over the pin groups of the south row,
       so the buses stay apart. The global-route probe of top place 34, with
       no overflow and read by channel stretch with
       ``scripts/channel_usage.tcl`` (at most 366 nets across the south
       channel, over ``u_bank3``'s pins).
   * - R17
     - high
     - An outline of 1.6:1 around two bank rows about 317 um wide leaves at
       least 32 um at the die's ends. With the top's logic in regions there,
       the floorplan has gaps over 12 um between a block and the die edge.
     - The 12 um limit is read as a limit on channels: every gap between two
       hardened blocks, and every other gap between a hardened block and the
       die edge. The top's logic sits in regions sized for it. The floorplan
       document and the README say so, with the failed runs of the first
       floorplan as the reason.
     - The top's floorplan check (every gap other than the regions at most
       12 um, each region's cells at most 60% of its rows), which the target
       check runs, and the README's targets table, which lists the regions
       with their widths. CI runs the floorplan check on the bank only.
   * - R18
     - medium
     - A bar 25 um tall has a core of about 314.8 x 20.7 um, so its 4,150 um2
       of cells start at 64% against 58%.
     - The bar's height follows from its cell area at 58% (27.0 um in
       sampling place 2).
     - The sampling partition's placement run (57.6% at the start and 58.9%
       placed in sampling place 2), the target check's utilization figure
       and the locked core-area goal of the sampling partition's limits (at
       most 7,350 um2, 2% over the core that 58% gives).
   * - R19
     - high
     - The top's M5 straps (a pair every 5.4 um) cross the channels beside
       the bar and end on the partitions' edges, where the pins take every
       M5 track, and the pin placer and the scan stage put ports on the
       straps' ends at the die's edges. Such a pin and strap can't both be
       legal, whatever the router does: after six passes every one of the
       router's 80 violations on top back end 9 stood at a pin, 46 of them
       naming a supply net.
     - The top's placement stage takes the M5 straps off the pin stretches
       and within 1 um of the west and east edges, the pin placer leaves the
       straps' bands out, the scan stage keeps scan ports two tracks clear of
       them, and placement stops if a port lies within 0.1 um of a strap of
       its layer.
     - The router probe of back end 9 (runs: Top back end, router probe),
       the placement guard, seen to stop on 12 ports of back end 9's grid,
       and top back end 10's detailed route: 0 violations after eight passes
       (back end 9: 106 after 58). Top sign-off 4 then found the grid left
       in pieces (fill patches of the removed straps, and the south edge's
       rail without a via), fixed in commit 940e1fd and the ones after it,
       with placement stopping unless VDD and VSS are each in one piece;
       no back end has run on that fix yet.
   * - R20
     - high
     - The top's tree builder spreads one tree over the whole die, but the
       partitions block M1 to M6 and the clock's rule keeps it on M4 to M6,
       so a tree wire between the two channels goes round the sampling
       partition. In top back end 11 the root landed in the south channel
       with its feed in the north one: 61 fF and 322 ps on one stage on the
       global route, a mean clock arrival of 955 ps against the 651 ps
       balanced on placement estimates, and -231.5 ps of setup after repair.
     - The top's ``clk`` reaches each area (west region, each channel, east
       region) through a trunk of ``BUFx12`` every 60 um laid along the
       regions and channels, and each area has a tree of its own. Each
       partition's clock pin has a buffer of its own, balanced with the
       insertion delay of its timing view.
     - Top back end 12: mean arrival 760.5 ps at SS on its global route
       against the tree stage's 757 ps (runs: Top back end, Tree stage on a
       trunk along the channels), and top sign-off 5: the port-register
       skew passes at every corner (128.4 ps at SS in sign-off 4); clock
       slew at TT (64.4 ps on 68 pins) stays open.
   * - R21
     - medium
     - The bank rows' inner edges lie on row boundaries, so the top's M1 and
       M2 rail on each ran the whole width of the die half inside the banks:
       the M2 shorts of VSS and VDD with the four banks and the lvs short of
       VDD into ``u_bank0`` and ``u_bank1`` in top sign-off 4.
     - The top's placement stage takes that rail and the vias on it off over
       the banks' span, rebuilds its region pieces from the rail two rows
       into the banks' span, and keeps the channel row beside it empty.
     - Placement's own grid check (VDD and VSS each in one piece) on top back
       end 13, and top sign-off 6: the edge rails' shorts are gone and IR
       drop passes (0.90% on VDD, 1.02% on VSS, against 20.5% and 31.4% in
       top sign-off 5); six M6 shorts over the gap between the copies of a
       bank row, and the lvs short that one of them makes, remain from
       another cause.
   * - R22
     - medium
     - The top's grid generator stops the core grid's M6 straps at the
       partitions but lets each end reach about 1 um into them, to the next
       M7 strap, and keeps a 2 um piece with its M6-M7 vias where two banks
       of a row meet 0.024 um apart: the six M6 shorts with the banks'
       obstructions and the lvs short of VDD into ``u_bank0`` and
       ``u_bank1`` in top sign-off 6.
     - The top's placement stage cuts every supply shape of its own grid on
       M2 to M6 back to the partitions' edges, drops what is left under 1 um,
       and takes off every via on a part taken off, except an M6-M7 via on
       the partition's own M6 supply pin.
     - Placement's own grid check on top back end 14 (52 shapes cut back, 35
       pieces and 514 vias taken off, VDD and VSS each in one piece). Top
       sign-off 7 still found 2 shorts, VSS M6-M7 vias over ``u_bank1`` and
       ``u_bank3`` that land on no M6; the top's finish stage takes off every
       such via (66), and top sign-off 8 finds no short in routing or LVS.
