Dollarbird-RCU interface
========================

This page lists every port of the three levels and states what happens where
requests meet. Field layouts of the packets and the arithmetic are in the
specification. The block has no software-visible registers. The state that is
visible at the ports is the configuration, the fence register and the memory
contents, all loaded through the ray and fill streams.

Top ports
---------

All streams use valid/ready. A transfer happens on a rising edge of the
stream's clock at which both are high. Once valid is high it stays high, with
the data unchanged, until the transfer.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - north
     - core clock, 1,040 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``clk_fill``
     - in
     - 1
     -
     - south
     - fill clock, 1,250 ps
   * - ``rst_fill_n``
     - in
     - 1
     - async
     - south
     - fill reset, active low
   * - ``ray_valid``
     - in
     - 1
     - ``clk``
     - west
     - ray or configuration packet offered
   * - ``ray_ready``
     - out
     - 1
     - ``clk``
     - west
     - packet accepted
   * - ``ray_data``
     - in
     - 128
     - ``clk``
     - west
     - ray or configuration packet
   * - ``result_valid``
     - out
     - 1
     - ``clk``
     - east
     - result offered
   * - ``result_ready``
     - in
     - 1
     - ``clk``
     - east
     - result taken
   * - ``result_data``
     - out
     - 128
     - ``clk``
     - east
     - result packet
   * - ``fill_valid``
     - in
     - 1
     - ``clk_fill``
     - south
     - fill beat offered
   * - ``fill_ready``
     - out
     - 1
     - ``clk_fill``
     - south
     - fill beat accepted
   * - ``fill_first``
     - in
     - 1
     - ``clk_fill``
     - south
     - first beat of a fill packet
   * - ``fill_data``
     - in
     - 128
     - ``clk_fill``
     - south
     - fill beat
   * - ``scan_en``
     - in
     - 1
     - both
     - north
     - scan shift enable
   * - ``scan_in``
     - in
     - 52
     - both
     - north
     - chain inputs
   * - ``scan_out``
     - out
     - 52
     - both
     - north
     - chain outputs

The ray input accepts rays while the ray table has a free entry, no
configuration is waiting, and the result queue has a free entry for every ray
in flight. The result queue has ``RAYS`` entries, so rays in flight and
results not yet taken number at most 18 together. A result's entry counts as
taken until the cycle after its transfer. ``ray_ready`` therefore rises two
cycles after the transfer that frees the last entry, so a ray can be taken at
the second rising ``clk`` edge after that transfer, and not at the first.
``ray_ready`` does not depend on the packet offered, so a
configuration or a packet of kind 2 or 3 also waits while the table or the
queue is full. Results may leave in any order and carry their ray's tag. The
source should keep the tags of rays in flight distinct; the block does not
check them.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - fill write and ray read of the same slot or indirection word
     - the macro sees them in different cycles, in issue order; a ray whose
       sample reads a slot or word that is being rewritten gets old or new
       data per voxel, and the order is free
   * - configuration against rays in flight
     - the configuration waits until every accepted ray has handed its result
       to the result queue, so no ray sees two configurations
   * - configuration against the fill fence
     - the configuration waits until the fence register equals its tile
       number; a fence passed before the configuration arrived counts
   * - several fences before a configuration
     - only the most recent one counts, and a configuration naming an older
       tile waits until a fence with its number arrives again. The fill
       source sends a fence only after the configuration that waits for the
       one before it has been applied. ``ray_ready`` rises again only then.
   * - miss and hit in one cycle
     - the hit enters the result queue in that cycle and the miss in the
       next; their order on the result stream is free
   * - result order
     - free between rays; each ray gives exactly one result
   * - fill write and a ray pick in one cycle
     - the fill write takes the slot, unless the beats of an earlier pick
       are still being issued
   * - two rays ready in one cycle
     - the one accepted first is picked
   * - a hit on the ray's last allowed sample
     - a hit
   * - beat with ``fill_first`` inside a brick packet
     - starts a new packet; the words already written stay
   * - beat without ``fill_first`` while no packet is open
     - discarded

Resets
------

Each reset must be held low for at least 8 cycles of ``clk`` and 8 cycles of
``clk_fill`` (10 ns at the nominal clocks), so that its two-flop synchronizers
in both domains and the fill FIFO's pointers have settled before it ends.
Each may be asserted alone or together with the other, at any time.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
     - Ports
   * - ``rst_n`` alone
     - Rays in flight, waiting results, the configuration (back to its
       defaults) and the fence register (0) are cleared. The fill FIFO is
       emptied and the loader waits for ``fill_first``. The pool keeps its
       contents, and the indirection copies are then written to zero.
     - ``ray_ready`` is already low at the third rising ``clk`` edge after
       ``rst_n`` falls, and ``fill_ready`` at the third rising ``clk_fill``
       edge. Neither stream makes a transfer from that edge on.
       ``result_valid`` is cleared by the third rising ``clk`` edge. A result
       taken at that edge is whole, and no result from before the reset is
       offered after it.
       ``ray_ready`` and ``fill_ready`` stay low while the reset lasts and
       until the indirection clear has finished, at most 300 ``clk`` cycles
       after ``rst_n`` rises plus three ``clk_fill`` cycles for
       ``fill_ready``. A ray offered in the first cycle in which ``ray_ready``
       is high is accepted.
   * - ``rst_fill_n`` alone
     - The fill FIFO is emptied and the loader waits for ``fill_first``. An
       unfinished brick keeps the words already written. A write that the
       loader had already offered before the reset reached it is still
       issued. Rays, results, the configuration and the fence register are
       untouched. Which beats transferred before the reset are written is
       free, so the source sends the open tile's packets and its fence again.
     - ``fill_ready`` is already low at the third rising ``clk_fill`` edge
       after ``rst_fill_n`` falls, so no beat is taken from that edge on. It
       stays low until the third edge after ``rst_fill_n`` rises. With no
       indirection clear running, it is high again from that third edge, and
       the first beat can be taken at the fourth. The ray and result streams
       carry on.
   * - both
     - as ``rst_n``
     - as ``rst_n``

Bank partition ports
--------------------

``rcu_bank`` has the same ports in all four instances. Every input is
registered on entry and every output leaves a register. ``K`` below is the
instance number.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, synchronous reset from the top
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan
   * - ``req_valid``
     - in
     - 1
     - a read beat
   * - ``req_op``
     - in
     - 3
     - 0 sample, 4 corner, 5 x-outer, 6 y-outer, 7 z-outer
   * - ``req_first``
     - in
     - 1
     - first of two beats: read the lower voxel's indirection word, keep the
       entry, no voxel read and no response
   * - ``req_second``
     - in
     - 1
     - second of two beats: the lower voxel's entry is the kept one
   * - ``req_xl``, ``req_xl_in``
     - in
     - 7, 1
     - x of the lower voxel, inside the window
   * - ``req_xh``, ``req_xh_in``
     - in
     - 7, 1
     - x of the upper voxel, inside the window
   * - ``req_y``, ``req_y_in``
     - in
     - 7, 1
     - the partition's row for this beat
   * - ``req_z``, ``req_z_in``
     - in
     - 6, 1
     - the partition's z for this beat
   * - ``req_fx``, ``req_fy``, ``req_fz``
     - in
     - 8 each
     - cell fractions
   * - ``req_yup``, ``req_zup``
     - in
     - 1 each
     - the corner row is ``y0 + 1`` (``z0 + 1``)
   * - ``wr_valid``
     - in
     - 1
     - a write beat
   * - ``wr_ind``
     - in
     - 1
     - 1 for the indirection copy, 0 for a voxel bank
   * - ``wr_bank``
     - in
     - 1
     - x-parity bank of a voxel write
   * - ``wr_addr``
     - in
     - 9
     - ``{slot, word}`` for a voxel write, ``[7:0]`` for an indirection write
   * - ``wr_data``
     - in
     - 128
     - macro word (``[63:0]`` for the indirection copy)
   * - ``rsp_valid``, ``rsp_ok``, ``rsp_sx``
     - out
     - 1, 1, 16
     - sample response, four cycles after the input register
   * - ``grd_valid``, ``grd_ok``
     - out
     - 1, 1
     - gather response, five cycles after the input register
   * - ``grd_x``, ``grd_y``, ``grd_z``
     - out
     - 18 each
     - partial gradient sums

A request and a write never arrive in the same cycle. ``rsp_*`` and ``grd_*``
are zero in cycles without a response. A response whose ``rsp_ok`` or
``grd_ok`` is low also carries zero in ``rsp_sx`` or ``grd_x``, ``grd_y`` and
``grd_z``.

Sampling partition ports
------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, synchronous reset from the top
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 12, 12
     - scan
   * - ``bankK_rsp_valid``, ``bankK_rsp_ok``, ``bankK_rsp_sx``
     - in
     - 1, 1, 16
     - sample response of ``u_bankK`` (K = 0 to 3)
   * - ``bankK_grd_valid``, ``bankK_grd_ok``, ``bankK_grd_x``, ``_y``, ``_z``
     - in
     - 1, 1, 18 each
     - gather response of ``u_bankK``
   * - ``tag_valid``, ``tag_op``, ``tag_first``
     - in
     - 1, 3, 1
     - the beat issued to the banks in the same cycle, as ``req_*``
   * - ``tag_ray``
     - in
     - 5
     - ray table entry
   * - ``tag_fy``, ``tag_fz``, ``tag_y0odd``, ``tag_z0odd``
     - in
     - 8, 8, 1, 1
     - fractions and the parity of ``y0`` and ``z0``
   * - ``tag_rtag``, ``tag_count``
     - in
     - 8, 8
     - the ray's tag and sample count (gather beats)
   * - ``tag_prev_s``, ``tag_cur_s``
     - in
     - 16, 16
     - previous and hit samples (gather beats)
   * - ``tag_prev_t``, ``tag_cur_t``
     - in
     - 20, 20
     - their distances (gather beats)
   * - ``smp_valid``, ``smp_ray``, ``smp_ok``, ``smp_value``
     - out
     - 1, 5, 1, 16
     - sample to the step unit, two cycles after the input register
   * - ``hit_valid``, ``hit_tag``, ``hit_count``, ``hit_t``
     - out
     - 1, 8, 8, 20
     - hit result
   * - ``hit_nvalid``, ``hit_nx``, ``hit_ny``, ``hit_nz``
     - out
     - 1, 16 each
     - normal

The tag bus leaves the top's stage 3 register with the requests. The sampling
partition delays it to meet the bank responses. Hits leave at most once every
four cycles, so the refinement divider and the normalizer may run at that
initiation interval.
