Fill path
=========

The fill path carries fill beats from the ``clk_fill`` domain into the core
clock and turns them into macro writes. It consists of the reset synchronizers
(``rcu_reset``), an asynchronous FIFO (``rcu_fill_fifo``) and the brick
loader (``rcu_loader``), tied together in ``rcu_fill_path``. Every flop is a
plain flop and every reset is used synchronously.

FIFO
----

The FIFO holds 8 entries of 129 bits (``{fill_first, fill_data}``). Each side
keeps a 4-bit binary pointer and a registered Gray copy of it, and only the
Gray copies cross, bit by bit through ``rcu_sync``. The read side is empty
when its Gray pointer equals the synchronized write pointer. The write side
computes whether it will be full after the current edge, and ``fill_ready`` is
registered from that. Only the AND with ``fill_rst_n`` stands between that
register and the port, so the port's output budget sees a clock-to-output
delay and one gate. The prediction uses a read pointer that can only be older
than the real one, so it errs towards full.

Each entry has its own ``rcu_clock_gate``, enabled when the entry is written.
The storage flops then need no hold muxes, and the 129-bit ``fill_data`` bus
only meets the D pins. The read side selects the head entry with an 8:1 mux.

``fill_ready`` is high when the write side is out of reset, the FIFO will not
be full, and ``clear_done`` has been seen through a synchronizer in
``clk_fill``.

Resets
------

.. list-table::
   :header-rows: 1

   * - Signal
     - Domain
     - Low while
     - Resets
   * - ``core_rst_n``
     - ``clk``
     - ``rst_n`` is low
     - loader, FIFO read side, fence register, indirection clear
   * - ``core_fill_rst_n``
     - ``clk``
     - ``rst_fill_n`` is low
     - loader packet state and beat register, FIFO read side
   * - ``fill_rst_n``
     - ``clk_fill``
     - either reset is low
     - FIFO write side, ``fill_ready``

Each signal is its reset through two plain flops, so it falls two edges after
the reset falls and rises two edges after it rises. The registers that it
resets change at the third edge. ``fill_ready`` and the push are gated by
``fill_rst_n`` as well, so no beat is taken at the third edge. With
``rst_fill_n`` alone the loader only drops its open packet and the beat it
holds. A write already offered stays offered until it is granted, and the
clear and the fence register are untouched.

The two FIFO sides leave reset at different times, and each must then see the
other side's pointer as zero. Otherwise a stale pointer from before the reset
shows entries that were never written, or hides free space. The read side
shows empty while it is in reset for the same reason. The write pointer is
zero at most four ``clk_fill`` periods after the reset falls, and the read side
sees that zero three ``clk`` periods later, counting one period for a
metastable first stage. The read side starts to move no earlier than two
``clk`` periods after the reset rises. The same holds with the clocks swapped,
so the reset must be longer than ``4 Tfill + Tclk`` and ``4 Tclk + Tfill``
(6.0 ns and 5.4 ns at the nominal clocks). The minimum of 8 periods of each
clock in the interface specification (section Resets) covers both with margin
at any ratio of the clocks. It also covers ``clear_done`` in the ``clk_fill``
domain, which is low within about 7 ns of ``rst_n`` falling, well before
``fill_rst_n`` can rise again.

Indirection clear
-----------------

After ``core_rst_n`` the loader offers 256 writes with ``wr_ind`` high, data
zero and addresses 0 to 255, one as soon as the previous one is granted.
``clear_done`` rises in the cycle after the last grant. The loader uses no beat
before that, and the FIFO stays empty anyway because ``fill_ready`` waits for
``clear_done``. With a grant every cycle ``fill_ready`` rises about 260 ``clk``
periods and three ``clk_fill`` periods after ``rst_n``.

Loader
------

The loader moves the FIFO head into a beat register and decodes it from
there, which keeps the 8:1 read mux out of the decode and grant paths. The
beat register refills in the cycle its beat is used. A beat is used only when
the loader can act on it, so a data beat waits there for its write's slot.
Writes wait in a single offer register (``wr_req`` and the ``wr_*`` fields),
which is loaded again in the cycle of its grant, so a write can leave every
cycle. ``wr_grant`` therefore reaches the enables of about 270 flops, and the
top should drive it from a register through a gate or two.

.. list-table::
   :header-rows: 1

   * - State
     - Left by
     - Beat in the beat register
   * - clear
     - grant of the 256th clear write
     - not used
   * - discard
     - a beat with ``fill_first``
     - dropped unless ``fill_first`` is set
   * - brick
     - the 64th data beat, or a beat with ``fill_first``
     - moved into the offer register when it is free

A beat with ``fill_first`` decodes its kind. A brick header is used at once,
keeps the slot and clears the beat count. An indirection packet becomes one
write of ``data[63:0]`` to word ``data[71:64]``. A fence waits until the offer
register is empty or granted in the same cycle, and then loads
``fence_tile`` with ``data[7:0]``. Kind 3 is dropped. Data beat
``i`` of a brick goes to partition ``i[5:4]``, bank ``i[3]`` and address
``{slot, i[2:0]}``.
