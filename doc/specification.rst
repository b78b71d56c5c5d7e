Dollarbird-RCU specification
============================

Dollarbird-RCU marches rays through a truncated signed distance field (TSDF)
and returns, for each ray, the distance to the first surface and the surface
normal there. The voxel pool lives in twenty SRAM macros spread over four
identical bank partitions (``rcu_bank``, instances ``u_bank0`` to
``u_bank3``). A sampling partition (``rcu_sample``, instance ``u_sample``)
combines what the banks return. The top (``rcu_top``) holds the rays, forms
the addresses, loads bricks and talks to the outside.

The block signs off at 1,040 ps in ASAP7 at SS, 0.63 V, 100 C. The fill
stream runs on its own clock. This document defines everything that the
reference model, the RTL and the testbench must agree on, bit for bit. The
ports and the rules for requests that meet are in the interface
specification.

Sizes and constants
-------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``RAYS``
     - 18
     - rays in flight (ray table entries)
   * - window
     - 128 x 128 x 64 voxels
     - 16 x 16 x 8 bricks of 8 x 8 x 8 voxels
   * - pool
     - 64 bricks
     - slots 0 to 63, 32,768 voxels of 16 bits
   * - ``MIN_STEP``
     - 64 (0.25 voxel)
     - shortest advance of a ray
   * - ``DIAG``
     - 448 (1.75 voxels)
     - one cell diagonal, rounded up to a multiple of 1/4 voxel
   * - ``TRUNC_MIN``
     - 32 (2.0 voxels)
     - smallest truncation distance that a configuration can set
   * - ``LOOP``
     - 17 cycles
     - from a ray's issue to the first cycle it can issue again

The 17-cycle loop leaves one of the 18 cycles that ``RAYS = 18`` allows as
margin, so the issue slot stays full while every ray is marching.

Number formats
--------------

All values are two's complement (signed) or plain binary (unsigned). A format
``sI.F`` has ``I`` integer bits including the sign and ``F`` fraction bits.
``>>>`` is an arithmetic right shift, which rounds toward minus infinity.
Nothing in the datapath saturates unless it says so.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Unit
   * - ray position (world)
     - s14.8, 22 bits
     - voxels
   * - ray direction
     - s2.14, 16 bits
     - unit vector, 16384 = 1.0
   * - window origin
     - s16.0, 16 bits
     - voxels
   * - distance ``t``
     - u12.8, 20 bits
     - voxels along the ray
   * - step
     - u13.8, 13 bits used
     - voxels
   * - truncation ``trunc``
     - u4.4, 8 bits
     - voxels
   * - step scale ``scale``
     - u1.7, 8 bits
     - 128 = 1.0
   * - voxel SDF
     - s12, 12 bits
     - 2048 = truncation distance
   * - voxel weight
     - u4
     - 0 means never observed
   * - sample ``S``
     - s16
     - 32768 = truncation distance
   * - fractions ``fx``, ``fy``, ``fz``
     - u0.8
     - 256 = one voxel
   * - normal component
     - s2.14, 16 bits
     - 16384 = 1.0

Position arithmetic wraps modulo 2^22. A ray that has left the window keeps
stepping on invalid samples until its step limit.

Packets
-------

Ray stream
~~~~~~~~~~

``ray_data[127:126]`` gives the kind: 0 is a ray, 1 is a configuration. Kinds
2 and 3 are accepted and dropped.

.. list-table:: Ray packet
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - tag, returned with the result
   * - 29:8
     - origin x, s14.8
   * - 51:30
     - origin y, s14.8
   * - 73:52
     - origin z, s14.8
   * - 89:74
     - direction x, s2.14
   * - 105:90
     - direction y, s2.14
   * - 121:106
     - direction z, s2.14
   * - 125:122
     - zero
   * - 127:126
     - 0

.. list-table:: Configuration packet
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - tile number
   * - 15:8
     - ``trunc``, u4.4; a value below ``TRUNC_MIN`` is taken as ``TRUNC_MIN``
   * - 23:16
     - ``scale``, u1.7
   * - 31:24
     - step limit ``L``, in samples; 0 means 256
   * - 47:32
     - window origin x, s16.0
   * - 63:48
     - window origin y, s16.0
   * - 79:64
     - window origin z, s16.0
   * - 125:80
     - zero
   * - 127:126
     - 1

After ``rst_n`` the configuration is tile 0, ``trunc`` 64 (4.0 voxels),
``scale`` 128 (1.0), ``L`` 64 and origin (0, 0, 0).

Result stream
~~~~~~~~~~~~~

.. list-table:: Result packet
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - tag of the ray
   * - 8
     - hit
   * - 9
     - normal valid (0 on a miss)
   * - 15:10
     - zero
   * - 23:16
     - samples taken by the ray, modulo 256
   * - 43:24
     - distance ``t``, u12.8: the refined hit distance, or on a miss the
       ``t`` of the last sample
   * - 47:44
     - zero
   * - 63:48
     - normal x, s2.14 (zero unless normal valid)
   * - 79:64
     - normal y
   * - 95:80
     - normal z
   * - 127:96
     - zero

Fill stream
~~~~~~~~~~~

A packet starts with a beat that has ``fill_first`` high. Its
``fill_data[127:126]`` gives the kind. A beat with ``fill_first`` high always
starts a new packet, and an unfinished brick packet before it is abandoned
with the words already written left in place.

.. list-table:: Fill packets
   :header-rows: 1

   * - Kind
     - First beat
     - Beats that follow
   * - 0, brick
     - ``[5:0]`` pool slot
     - 64 data beats, one macro word each
   * - 1, indirection
     - ``[71:64]`` word address, ``[63:0]`` indirection word
     - none
   * - 2, fence
     - ``[7:0]`` tile number
     - none
   * - 3
     - ignored
     - none

Other bits of a first beat are ignored.

Data beat ``i`` of a brick packet (0 to 63) goes to partition ``i[5:4]``,
x-parity bank ``i[3]``, word ``i[2:0]`` of the slot. The voxel at brick-local
coordinates ``(lx, ly, lz)`` therefore travels in beat
``{lz[0], ly[0], lx[0], lz[2:1], ly[2]}`` at lane ``{ly[1], lx[2:1]}``.
Lane ``j`` of a 128-bit word is bits ``[16j+15:16j]``. A voxel is
``{sdf[11:0], weight[3:0]}``.

Memory maps
-----------

Indirection table
~~~~~~~~~~~~~~~~~

Each bank partition holds one copy in a ``fakeram_256x64``. Window voxel
``(x, y, z)`` lies in brick ``(bx, by, bz) = (x[6:3], y[6:3], z[5:3])``. The
brick's entry is lane ``bx[2:0]`` (bits ``[8*lane+7:8*lane]``) of word
``{bz, by, bx[3]}``. An entry is ``{valid, 0, slot[5:0]}``. One word covers
eight bricks in a row along x, so the two x corners of a cell share a word
unless ``x0 mod 64 = 63``.

Voxel banks
~~~~~~~~~~~

Partition ``K`` holds the voxels with ``y[0] = K[0]`` and ``z[0] = K[1]``.
Inside it, x-parity bank 0 holds even x and bank 1 odd x. Each bank is two
``fakeram_256x128`` macros: slots 0 to 31 in the first and 32 to 63 in the
second. Voxel ``(x, y, z)`` of slot ``s`` is at macro ``s[5]``, address
``{s[4:0], z[2:1], y[2]}``, lane ``{y[1], x[2:1]}``.

Ray processing
--------------

A configuration packet waits at the ray input until no ray is in flight (every
accepted ray has handed its result to the result queue) and the most recent fence
passed by the brick loader carried the configuration's tile number. It then
applies to every later ray. The fence register is 0 after ``rst_n``.

An accepted ray gets a free table entry with ``t = 0``, no previous sample and
a sample count of 0. It is then sampled, stepped and sampled again until it
hits or has taken ``L`` samples.

Address and sample
~~~~~~~~~~~~~~~~~~

For each axis, ``r = position - (origin << 8)`` (25-bit signed), the cell
base is ``c0 = r >>> 8`` and the fraction ``f = r[7:0]``. A voxel coordinate
is inside the window when it lies in 0 to 127 (x, y) or 0 to 63 (z); outside
coordinates are flagged, never wrapped. A voxel is usable when it is inside
the window, its brick's entry is valid, and its weight is nonzero.

The eight corners ``(x0 + i, y0 + j, z0 + k)`` give the sample:

.. code-block:: text

   sx(j,k) = ((v(x0,j,k) << 8) + fx * (v(x0+1,j,k) - v(x0,j,k))) >>> 4
   sy(k)   = ((sx(0,k) << 8) + fy * (sx(1,k) - sx(0,k))) >>> 8
   S       = ((sy(0) << 8) + fz * (sy(1) - sy(0))) >>> 8

where ``v`` is the 12-bit SDF. The sample is valid only when all eight corners
are usable. ``sx`` is formed in the bank partition, ``sy`` and ``S`` in the
sampling partition. All intermediate values fit in 16 bits signed.

Step rules
~~~~~~~~~~

The sample count is raised by one at every sample. Let ``P`` be the previous
sample of the ray (none for the first) and ``TS = trunc * scale`` (u5.11).

1. A valid sample with ``S >= 0`` advances by
   ``max((S * TS) >> 18, MIN_STEP)``. A sample of exactly zero counts as
   positive here and in the hit rule.
2. A valid ``S < 0`` whose ``P`` is valid with ``P >= 0`` is a hit. The ray
   does not move. It enters gather phase at the same cell, even when this was
   its ``L``-th sample.
3. Any other valid ``S < 0`` advances by ``MIN_STEP``.
4. An invalid sample whose eight corners lie in the window advances by
   ``(trunc << 4) - DIAG``. One of its corners is unmapped or unobserved, so
   it lies at least one truncation distance from the surface, and the sample
   point is within one cell diagonal of it, so this advance never passes a
   surface. ``TRUNC_MIN`` keeps it at or above ``MIN_STEP``.
5. An invalid sample with a corner outside the window advances by
   ``min(max(E, MIN_STEP), (trunc << 4) - DIAG)``. ``E`` is the largest, over
   the three axes, of the distance from the sample point to the cells whose
   corners all lie in the window: ``-r`` where ``r < 0``, ``r - (127 << 8)``
   where ``c0 >= 127`` (63 in z), and 0 otherwise, with ``r`` and ``c0`` as
   in the address step.

Rule 4 cannot serve a corner outside the window, since a surface just inside
the window may lie any distance from it. An advance by ``step`` moves each
coordinate by at most ``step``, so under rule 5 a ray reaches the cells in
the window at most ``MIN_STEP`` past the face that it enters through. Its
first valid sample then lies in front of any surface that is at least
``MIN_STEP`` inside that face, and rules 1 and 2 find the first surface from
there. For example, with ``trunc`` 64 a ray at x = -0.5 voxel that heads
along the x axis advances by 128 to the face, where rule 4 would move it 2.25
voxels into the window.

An advance by ``step`` sets ``t = t + step`` (modulo 2^20) and, on each axis,
``position = position + ((step * d) >>> 14)``. After a sample that is not a
hit, a ray that has taken ``L`` samples retires with a miss result whose
``t`` is the ``t`` of that last sample. Otherwise ``P`` becomes ``S`` (with
its valid flag and ``t``) and the ray is sampled again.

Gather and normal
~~~~~~~~~~~~~~~~~

A hit ray is issued four more times, back to back: the corner beat reads
``(x0, x0 + 1)``, the x-outer beat ``(x0 - 1, x0 + 2)``, the y-outer beat
``(x0, x0 + 1)`` at the y-outer row and the z-outer beat ``(x0, x0 + 1)`` at
the z-outer row. In partition ``K``, the corner row is the one of ``y0``,
``y0 + 1`` whose parity is ``K[0]`` (likewise z), the y-outer row is
``y0 + 2`` when the corner row is ``y0`` and ``y0 - 1`` otherwise (likewise
z). Together the four partitions read the 32 voxels around the cell.

Each partition weights its own voxels so that the sums over partitions and
beats give the trilinear interpolation of the central differences. With the
lower-x voxel ``a`` and the upper-x voxel ``b`` of a beat:

.. code-block:: text

   s  = ((a << 8) + fx * (b - a)) >>> 4              corner, y-outer, z-outer
   gc = ((b << 8) - fx * (a + b)) >>> 4              corner beat, x term
   go = ((a << 8) - fx * (a + b)) >>> 4              x-outer beat, x term
   wy = fy if the corner row is y0 + 1, else 256 - fy
   ey = (wz * (256 - wy)) >> 8                       y weight of both rows
   sy = +1 for the rows y0 + 1 and y0 + 2, -1 for the rows y0 and y0 - 1

``wz``, ``ez`` and ``sz`` follow the same rules in z, with
``ez = (wy * (256 - wz)) >> 8``. The partial sums of one beat are

.. code-block:: text

   corner:   gx =   (((wy*wz) >> 8) * gc) >>> 8
             gy = sy * ((ey * s) >>> 8)            with sy of the corner row
             gz = sz * ((ez * s) >>> 8)            with sz of the corner row
   x-outer:  gx = -((((wy*wz) >> 8) * go) >>> 8),  gy = gz = 0
   y-outer:  gy = sy * ((ey * s) >>> 8)            with sy of the outer row,  gx = gz = 0
   z-outer:  gz = sz * ((ez * s) >>> 8)            with sz of the outer row,  gx = gy = 0

each 18 bits signed. Every rounding acts on a weight or a term before its
sign is applied. The corner and x-outer x terms of a row are equal when the
row is constant along x, and the two rows of a partition get weights of equal
size and opposite sign, so terms that cancel in exact arithmetic also cancel
after rounding. A field that is constant over the 32 voxels gives a zero sum
and no valid normal, and a field that changes along one axis only gives zero
on the other two. A beat's partial sums are usable when both of its voxels
are usable. The sampling partition adds the 16 partial sums of each axis into
``(Gx, Gy, Gz)`` (22 bits signed). The normal is valid when all 32 voxels
were usable and the sum is not zero. It is then

.. code-block:: text

   m  = |Gx| | |Gy| | |Gz|                 (bitwise or; p = index of its top one)
   u  = G >>> (p - 14) if p >= 14, else G << (14 - p)     each axis, 16 bits
   q  = ux*ux + uy*uy + uz*uz              (32 bits unsigned)
   r  = floor(sqrt(q))                     (16 bits)
   k  = floor(2^31 / r)                    (18 bits)
   n  = (u * k) >>> 17                     each axis, s2.14

Refinement
~~~~~~~~~~

With the previous sample ``P`` at ``tp`` and the hit sample ``S`` at ``tc``:

.. code-block:: text

   f   = floor((P << 10) / (P - S))        10 bits, 0 to 1023
   t   = tp + (((tc - tp) * f) >> 10)

The difference ``tc - tp`` and the sum are taken modulo 2^20, like ``t`` in
the step rules. The result carries this ``t``, the ray's sample count and the
normal.

Issue slots
-----------

One request or one fill write leaves the arbiter every cycle. A sample takes
one beat, or two when ``x0 mod 64 = 63`` (the pair crosses an indirection
word). The gather beats take one beat each, or two under the same rule, and
the x-outer beat also takes two when ``x0 mod 64`` is 62 or 0, since its pair
``(x0 - 1, x0 + 2)`` then crosses a word. The first of two beats reads the
indirection word of the lower voxel, which the partition keeps, and returns
nothing. ``x0`` here is the window-relative cell base, taken modulo 64 also
outside the window.

The arbiter serves, in order: the remaining beats of a request or gather
already picked, a pending fill write, and the oldest ready ray (by acceptance
order). A ray is ready when its previous sample has been applied. The beats of
one ray's request or gather are never split by another slot.

A ray picked at cycle ``c`` returns its sample to the step unit at
``c + 11 + b`` (``b`` = 1 for a two-beat request, else 0) and can be picked again at
``c + LOOP + b``. The stages are:

.. list-table::
   :header-rows: 1

   * - Stage
     - Level
     - Work
   * - 1
     - top
     - arbiter pick, issue register
   * - 2
     - top
     - window subtraction, cell and fraction split
   * - 3
     - top
     - per-partition request registers, tag bus to the sampling partition,
       distance outside the window (limited and stored for each ray in stages
       4 and 5)
   * - 4
     - bank
     - input register
   * - 5
     - bank
     - indirection read
   * - 6
     - bank
     - entry select, voxel address, voxel read
   * - 7
     - bank
     - lane select of the two voxels, their difference and sum
   * - 8
     - bank
     - x-interpolation, sample output register (gather: x terms and weights)
   * - 9
     - sample
     - input register (bank: gather partial sums, output register)
   * - 10
     - sample
     - y-interpolation
   * - 11
     - sample
     - z-interpolation, output register
   * - 12
     - top
     - step input register
   * - 13
     - top
     - scaled step ``S * TS``, hit and retire decisions
   * - 14
     - top
     - step length
   * - 15
     - top
     - step times direction
   * - 16
     - top
     - new position and ``t``
   * - 17
     - top
     - ray state written, ray ready for the next pick

Fill path
---------

The fill FIFO (8 entries of 129 bits, Gray-coded pointers) brings beats into
the ``clk`` domain. The brick loader turns each brick data beat into one voxel
macro write and each indirection packet into a write of the same word to all
four indirection copies. A write takes an issue slot and travels to the
partitions beside the requests, so a macro sees a read or a write in a cycle,
never both. A fence packet sets the fence register once every write before it
has taken its slot.

After ``rst_n`` the loader writes all 256 indirection words of the four copies
to zero, one a cycle, and ``ray_ready`` and ``fill_ready`` stay low until it
has finished. After either reset the loader discards beats until one with
``fill_first``.

Clocks and resets
-----------------

``clk`` runs at 1,040 ps (961.5 MHz) and ``clk_fill`` at 1,250 ps (800 MHz).
They are asynchronous, and the block works at any ratio of the two, where a
slower ``clk`` only throttles ``fill_ready``. Either clock may also stop
between resets. With ``clk`` stopped, ``fill_ready`` falls once the FIFO's 8
entries are full. ``rst_n`` and ``rst_fill_n`` are
asynchronous and active low. Each is synchronized by a two-flop chain in each
domain and then used synchronously, so every flop can be a scan flop. The FIFO
is held in reset while either reset is asserted. Clock gates are ``ICGx*``
cells behind the ``rcu_clock_gate`` wrapper with ``SE`` on ``scan_en``.

Scan shift runs both clocks at 10 ns with ``scan_en`` high. Chains are
stitched after placement inside each level and clock domain, at most about
400 flops each. The scan ports are ``scan_in[3:0]``/``scan_out[3:0]`` on a
bank partition, ``[11:0]`` on the sampling partition and ``[51:0]`` on the
top, where bits 0 to 15 serve the banks (four each), 16 to 27 the sampling
partition and 28 to 51 the top's own chains. Of those, bits 49 to 51 carry the
``clk_fill`` chains and the rest ``clk`` chains, so that each port is timed
against the clock of its chain. The counts follow from the flops at first
synthesis: about 700 in a bank partition, 4,700 in the sampling partition and
8,600 at the top, of which about 1,040 are in ``clk_fill``.
