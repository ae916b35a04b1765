Interface
=========

This note gives what is seen at the ports and registers of ``dtu_top`` and of
its partition ``dtu_slice``. It is written to verify from: every rule that the
testbench and the reference model check is stated here once. Times are in
cycles of the named clock. Where requests can meet on one address or resource,
the outcome is given, or the order is stated to be free.

Conventions
-----------

* Every port is synchronous to one clock, named in the tables. A transfer on a
  valid/ready pair takes place on a rising edge where both are high. Once
  valid is high it stays high, with its payload unchanged, until the transfer.
  The one exception is a reset, which takes the unit's valid outputs low at
  once (see Resets).
* A "pulse" is high for exactly one cycle.
* Depths are IEEE 754 binary32 values (D32). A row holds eight samples, sample
  ``i`` in bits ``[32*i+31:32*i]``.
* Physical addresses are 40-bit byte addresses. A page is 64 KB, a tile is
  8 x 8 samples (256 bytes), a row is 32 bytes, and row ``r`` of a tile lies at
  byte offset ``32*r`` of the tile. Bytes are little-endian within a beat.

Addresses
---------

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - tile address (``frag_tile``)
     - 22
     - ``{vpage[13:0], tile[7:0]}``: virtual page and tile within the page
   * - virtual page (``vpage``)
     - 14
     - 16,384 pages of 64 KB
   * - physical page (``ppn``)
     - 24
     - physical byte address ``ppn << 16``
   * - physical tile (``mem_*_addr``)
     - 32
     - ``{ppn, tile}``: physical byte address ``{ppn, tile} << 8``

Each tile address belongs to exactly one slice. The rasterizer's crossbar
sends a packet of tile ``t`` (the low 8 bits of ``frag_tile``) to slice
``t[1:0] ^ t[5:4]``. A packet that breaks this rule is outside the contract:
two slices would then cache the same tile and their write-backs would undo
each other's rows.

Depth test
----------

For each packet and each sample ``i`` of its row, with ``new`` the packet's
depth and ``old`` the stored depth:

``pass[i] = cover[i] & test(func, new[i], old[i])``

and the stored depth becomes ``new[i]`` where ``pass[i]`` is set. There is no
separate depth-write enable.

.. list-table::
   :header-rows: 1

   * - ``func``
     - name
     - ``test(new, old)``
   * - 0
     - NEVER
     - 0
   * - 1
     - LESS
     - ``new < old``
   * - 2
     - EQUAL
     - ``new == old``
   * - 3
     - LEQUAL
     - ``new <= old``
   * - 4
     - GREATER
     - ``new > old``
   * - 5
     - NOTEQUAL
     - ``new != old``
   * - 6
     - GEQUAL
     - ``new >= old``
   * - 7
     - ALWAYS
     - 1

Comparisons follow IEEE 754: +0 equals -0, and a NaN on either side makes
every comparison false except NOTEQUAL, which is true. NEVER and ALWAYS
ignore the depths, NaN included. Infinities order as usual.

The result of a packet depends only on the stored row as left by every
earlier packet on the same row of the same slice, in arrival order. A packet
therefore sees the update of the packet just before it on the same row, with
no gap required between them.

Unmapped pages
--------------

A page whose page-table entry has its valid bit clear is unmapped. Its tiles
read as the clear depth (register ``CLEAR_DEPTH`` at the time of the fill) in
every sample. Packets on it are tested against that value and return their
pass mask as usual, but their writes are dropped: the row keeps the clear
depth, a later packet on the same row is tested against the clear depth, and
the tile is never written back nor reduced into the page bounds.

Slice level
-----------

Ports of ``dtu_slice``
~~~~~~~~~~~~~~~~~~~~~~

All ports are synchronous to ``core_clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - meaning
   * - ``core_clk``
     - in
     - 1
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``frag_valid``, ``frag_ready``
     - in, out
     - 1, 1
     - packet handshake; ``frag_ready`` is driven from a register
   * - ``frag_depth``
     - in
     - 256
     - eight D32 depths
   * - ``frag_cover``
     - in
     - 8
     - coverage, one bit a sample
   * - ``frag_func``
     - in
     - 3
     - compare function
   * - ``frag_tile``
     - in
     - 22
     - tile address
   * - ``frag_row``
     - in
     - 3
     - row within the tile
   * - ``pass_valid``
     - out
     - 1
     - pulse, one for each packet, in packet order
   * - ``pass_mask``
     - out
     - 8
     - ``pass[i]`` of that packet
   * - ``xlat_req_valid``, ``xlat_req_ready``
     - out, in
     - 1, 1
     - translation request
   * - ``xlat_req_vpage``
     - out
     - 14
     - page to translate
   * - ``xlat_rsp_valid``
     - in
     - 1
     - pulse: the answer to this slice's request
   * - ``xlat_rsp_mapped``
     - in
     - 1
     - page is mapped
   * - ``xlat_rsp_ppn``
     - in
     - 24
     - physical page (0 when unmapped)
   * - ``mem_rd_req_valid``, ``mem_rd_req_ready``
     - out, in
     - 1, 1
     - fill request
   * - ``mem_rd_req_addr``
     - out
     - 32
     - physical tile
   * - ``mem_rd_valid``
     - in
     - 1
     - fill beat for this slice
   * - ``mem_rd_data``
     - in
     - 256
     - fill beat, shared by the four slices
   * - ``mem_wr_valid``, ``mem_wr_ready``
     - out, in
     - 1, 1
     - write-back beat
   * - ``mem_wr_addr``
     - out
     - 32
     - physical tile, the same on all beats of a tile
   * - ``mem_wr_data``
     - out
     - 128
     - half a row
   * - ``mem_wr_last``
     - out
     - 1
     - last (sixteenth) beat of the tile
   * - ``zr_valid``, ``zr_ready``
     - out, in
     - 1, 1
     - tile reduction
   * - ``zr_vpage``
     - out
     - 14
     - page of the tile
   * - ``zr_min``, ``zr_max``
     - out
     - 32, 32
     - least and greatest depth of the tile
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - 1, 1
     - cache command
   * - ``cmd_op``
     - in
     - 2
     - 0 flush, 1 invalidate page, 2 invalidate all, 3 flush and invalidate all
   * - ``cmd_vpage``
     - in
     - 14
     - page for operation 1
   * - ``cmd_done``
     - out
     - 1
     - pulse: the accepted command has ended
   * - ``cmd_hold``
     - in
     - 1
     - level: accept no new packet
   * - ``cfg_reverse``
     - in
     - 1
     - strap: fragment and pass buses arrive bit-reversed
   * - ``cfg_clear_depth``
     - in
     - 32
     - clear depth for fills of unmapped pages
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - scan chains

Pin order and ``cfg_reverse``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fragment group is the 292-bit vector
``{frag_row, frag_tile, frag_func, frag_cover, frag_depth}``. With
``cfg_reverse`` high the slice takes this vector, and ``pass_mask``, in reverse
bit order: bit ``k`` of the group at the pins is bit ``291-k`` of the packet,
and pin ``pass_mask[k]`` carries ``pass[7-k]``. ``dtu_top`` ties
``cfg_reverse`` high on ``u_slice1`` and ``u_slice3`` and wires their fragment
and pass groups reversed, so that every top port keeps the plain order.

Packets and results
~~~~~~~~~~~~~~~~~~~

With ``LANES`` at 8 the slice accepts one packet per cycle while every packet
hits. With ``LANES`` at 4 it accepts at most one packet every two cycles.
``frag_ready`` falls on the edge where ``cmd_valid`` or ``cmd_hold`` is
first sampled high and stays low while either is high and while a command
runs. A packet taken on that edge is processed like the ones before it.
``frag_ready`` also falls on the edge where ``rst_n`` is first sampled low and
stays low until after reset. At the top, the fragment and pass ports close
when ``core_rst_n`` falls, so from the next ``core_clk`` edge until after the
reset no packet is taken and no pass mask is given (see Resets). While a miss
stalls the pipeline, ``frag_ready`` stays high only as far as the input skid
buffer has room.

Every accepted packet gives exactly one ``pass_valid`` pulse, in acceptance
order. On a hit, ``pass_valid`` is sampled high on the sixth rising edge after
the edge that accepted the packet, provided that every packet of the slice
still without its pass mask when this one was accepted was a hit that met
this bound. A miss adds the time of the write-back, translation and fill.
``dtu_top`` adds no register on the fragment and pass paths, so the same
holds at its ports.

Miss
~~~~

A packet whose tile has no slot is held at the tag stage. Packets behind it
wait, and packets ahead of it complete their writes first. The slice then
chooses a victim slot (an invalid slot if there is one; otherwise the choice
is free). A valid, mapped and written victim is read row by row, sent as 16
write-back beats and reduced to one ``zr`` transfer. A tile is written once a
packet has set a pass bit in it since its fill or its last write-back. The
slice sends one translation request for the missing page, and, when the page
is mapped, one fill request. The top answers a fill with 8 ``mem_rd_valid``
beats, rows 0 to 7 in order. For an unmapped page the slot is filled with
``cfg_clear_depth``. The held packet then proceeds as a hit.

* A slice has at most one translation request and one fill outstanding.
* Write-back beat ``2r`` carries bits ``[127:0]`` of row ``r`` and beat
  ``2r+1`` bits ``[255:128]``.
* The slice accepts every ``mem_rd_valid`` beat without back-pressure.
* ``zr_min`` and ``zr_max`` are the least and greatest of the tile's 64
  depths in the total order of their bit patterns taken as sign and
  magnitude (``-NaN < -Inf < ... < -0 < +0 < ... < +Inf < +NaN``).

Commands
~~~~~~~~

A command is offered with ``cmd_valid`` and taken when ``cmd_ready`` is high.
A packet taken on the edge where ``cmd_valid`` is first sampled high is still
processed, and from the next edge the slice accepts no new packet. It
raises ``cmd_ready`` only once every accepted packet has given its pass mask
and no miss is in progress, so a fill that was under way completes before the
command acts on its tile. After the command ``cmd_done`` pulses and packet
intake resumes unless ``cmd_hold`` is high.

.. list-table::
   :header-rows: 1

   * - ``cmd_op``
     - name
     - action
   * - 0
     - FLUSH
     - write back every valid, mapped and written tile, with its reduction;
       tiles stay valid and become clean
   * - 1
     - INVAL_PAGE
     - drop every tile of ``cmd_vpage`` without write-back
   * - 2
     - INVAL_ALL
     - drop every tile without write-back
   * - 3
     - FLUSH_INVAL
     - FLUSH, then INVAL_ALL

``cmd_done`` pulses after the last write-back beat and reduction of the
command have been taken by the top.

Top level
---------

Ports of ``dtu_top``
~~~~~~~~~~~~~~~~~~~~

South edge, west to east, least significant bit first: slice 0 fragments and
pass mask, slices 1 to 3 likewise, then the L2 read and write channels. The
clocks, resets, register port and scan ports are on the north edge. Ports
named with ``<s>`` exist for ``s`` from 0 to 3. All ports but the register
port are synchronous to ``core_clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - meaning
   * - ``frag<s>_valid``, ``frag<s>_ready``
     - in, out
     - 1, 1
     - packet handshake of slice ``s``
   * - ``frag<s>_depth``, ``frag<s>_cover``, ``frag<s>_func``,
       ``frag<s>_tile``, ``frag<s>_row``
     - in
     - 256, 8, 3, 22, 3
     - packet, as at the slice
   * - ``pass<s>_valid``, ``pass<s>_mask``
     - out
     - 1, 8
     - pass mask of slice ``s``
   * - ``l2_rd_req_valid``, ``l2_rd_req_ready``
     - out, in
     - 1, 1
     - L2 read request
   * - ``l2_rd_req_addr``
     - out
     - 40
     - byte address of the first beat, 32-byte aligned
   * - ``l2_rd_req_len``
     - out
     - 3
     - beats minus one: 7 for a fill, 0 for a page-table read
   * - ``l2_rd_req_id``
     - out
     - 3
     - 0 to 3 a fill for that slice, 4 the page walk
   * - ``l2_rd_rsp_valid``, ``l2_rd_rsp_ready``
     - in, out
     - 1, 1
     - L2 read response beat
   * - ``l2_rd_rsp_data``
     - in
     - 256
     - 32 bytes
   * - ``l2_rd_rsp_id``
     - in
     - 3
     - id of the request
   * - ``l2_rd_rsp_last``
     - in
     - 1
     - last beat of the request
   * - ``l2_wr_valid``, ``l2_wr_ready``
     - out, in
     - 1, 1
     - L2 write beat
   * - ``l2_wr_addr``
     - out
     - 40
     - byte address of this beat, 32-byte aligned
   * - ``l2_wr_data``
     - out
     - 256
     - 32 bytes
   * - ``l2_wr_strb``
     - out
     - 32
     - byte enables, tied high
   * - ``l2_wr_last``
     - out
     - 1
     - last beat of a burst
   * - ``core_clk``
     - in
     - 1
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - core reset, asynchronous, active low
   * - ``reg_clk``
     - in
     - 1
     - register clock, 100 MHz, asynchronous to ``core_clk``
   * - ``reg_rst_n``
     - in
     - 1
     - register reset, asynchronous, active low
   * - ``reg_req``, ``reg_ack``
     - in, out
     - 1, 1
     - four-phase register handshake, ``reg_clk``
   * - ``reg_write``
     - in
     - 1
     - 1 write, 0 read
   * - ``reg_addr``
     - in
     - 12
     - byte address; bits 1:0 are ignored
   * - ``reg_wdata``, ``reg_rdata``
     - in, out
     - 32, 32
     - write and read data
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 19, 19
     - chains 0 to 15 are the slices' (4 each, slice ``s`` on
       ``4*s`` to ``4*s+3``), 16 and 17 the top's ``core_clk`` chains, 18 the
       ``reg_clk`` chain

L2 channels
~~~~~~~~~~~

The L2 answers each read request with ``len + 1`` beats of its ``id``, in
address order, ``last`` on the final one. Beats of different ids may
interleave. ``l2_rd_rsp_ready`` is high whenever the core is out of reset,
and during the drain of a core reset.
The unit has at most one read outstanding for each id.

Write beats carry their own address. A write-back is a burst of 8 beats,
rows 0 to 7 of one tile, all strobes set, ``last`` on the eighth. Bursts are
never interleaved. The L2 orders a read after every write beat that it has
accepted, so the unit issues a fill read of a tile only once every beat of an
earlier write-back of the same tile has been accepted.

The page table is an array of 16,384 32-bit entries, entry ``v`` for virtual
page ``v`` at byte address ``(PT_BASE << 8) + 4*v`` taken modulo 2^40. Bit 0
is valid (mapped) and bits ``[31:8]`` the physical page. A walk reads the one
beat that holds the entry (``len`` 0, id 4).

Translation
~~~~~~~~~~~

The top keeps a 4-way mapping cache of 1,024 entries, set ``vpage[7:0]``. It
caches unmapped results too. Each translation request sets the residency bit
of its page, hit or miss. Requests of the four slices are taken round robin.

* On a hit without contention, ``xlat_rsp_valid`` reaches the slice at most
  6 cycles after ``xlat_req_valid`` rose there. An assertion in ``dtu_top``
  holds this bound.
* On a miss the top walks the page table. Only the requesting slice waits.
  A request for a page that is being walked waits for that walk and takes
  its answer. A walk fill first checks the set for the page and allocates a
  way only if it is absent.
* An invalidate of a page (or of all pages) while its walk is in flight marks
  the walk stale. Its result is dropped and the walk restarts, so the answer
  reflects the page table as read after the invalidate.

Residency and page bounds
~~~~~~~~~~~~~~~~~~~~~~~~~

Residency is one bit for each of the 16,384 pages, set by translation
requests and cleared by reset or the clear-residency command.

The page bounds are an 8-bit min code and max code for each page. A tile
reduction with least depth ``a`` and greatest depth ``b`` updates its page to
``min_code = min(min_code, q(a))`` and ``max_code = max(max_code, q(b))``.
The code is ``q(d) = 0`` for a negative ``d`` (sign bit set) or ``d < 1/256``,
``255`` for ``d >= 255/256`` (with +Inf and +NaN), and ``floor(256 * d)``
otherwise. An empty page has min code 255 and max code 0. The codes are
conservative: every depth written back to the page lies below
``(max_code+1)/256`` (any depth when the max code is 255) and at or above
``min_code/256`` (any depth below 1/256, negative ones included, when the min
code is 0). The
codes depend on which states of a tile were written back and when, so the
exact values after traffic depend on the victim choice. After a flush, every
tile written back exactly once gives exact codes.

Registers
~~~~~~~~~

Every register is 32 bits. Unlisted addresses, and bits outside the listed
fields, read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x000
     - ID
     - RO
     - 0x44545501
     - fixed identifier
   * - 0x004
     - STATUS
     - RO
     - 0
     - bit 0: the sweep after core reset has ended
   * - 0x008
     - PT_BASE
     - RW
     - 0
     - page table at byte address ``PT_BASE << 8``
   * - 0x00C
     - CLEAR_DEPTH
     - RW
     - 0x3F800000
     - depth of unmapped tiles (1.0)
   * - 0x010
     - COMMAND
     - WO
     - --
     - bits 2:0 the command, bits 29:16 its page; reads 0
   * - 0x014
     - RES_INDEX
     - RW
     - 0
     - bits 8:0: a group of 32 pages
   * - 0x018
     - RES_DATA
     - RO
     - --
     - bit ``j``: residency of page ``32*RES_INDEX+j``
   * - 0x01C
     - BND_INDEX
     - RW
     - 0
     - bits 13:0: a page
   * - 0x020
     - BND_DATA
     - RO
     - --
     - bits 7:0 min code, bits 15:8 max code of page ``BND_INDEX``
   * - 0x024
     - WALK_COUNT
     - RO
     - 0
     - page walks started since core reset, restarts included

Every register but ID lives in the ``core_clk`` domain and keeps its value
through a register reset.

A write to COMMAND is acknowledged when the command has ended:

.. list-table::
   :header-rows: 1

   * - code
     - command
     - ends when
   * - 1
     - FLUSH: every slice flushes
     - every slice has answered, and the write-backs and reductions due at
       the answers have reached the L2 and the bounds
   * - 2
     - INVAL_PAGE: a walk of the page is marked stale and its mapping entry
       removed, then every slice drops the page's tiles
     - every slice has answered, and the write-backs and reductions due at
       the answers have reached the L2 and the bounds
   * - 3
     - INVAL_ALL: any walk is marked stale and every mapping entry removed,
       then every slice drops every tile
     - the mapping sweep has ended, every slice has answered, and the
       write-backs and reductions due at the answers have reached the L2 and
       the bounds
   * - 4
     - CLEAR_RES: every slice is held, flushed and emptied, then the
       residency bits are cleared, then the slices are released
     - the write-backs and reductions due at the slices' answers have reached
       the L2 and the bounds, and the residency sweep has ended
   * - 5
     - CLEAR_BND: every page's bounds are set empty
     - the bounds sweep has ended

A slice answers a command once the top has taken the last beat and the
reduction of its last write-back. The L2 may take that burst much later. The
write-back due at a slice's answer is the one whose last beat the top took
from that slice before the answer and whose last beat the L2 has not yet
accepted. The top holds at most one such write-back at a time, because a
write-back can only end while its own burst is open and bursts never
interleave. The reduction due is the one that the top holds for that slice
and has not yet written to the bounds. The command ends when the L2 has
accepted every beat of each due write-back and each due reduction has been
written. A slice takes packets again as soon as it has answered (except
during CLEAR_RES), and the write-backs and reductions of those packets are
not waited for, so after the last answer a slow L2 delays the acknowledge by
at most the one burst that is open.

Codes 0, 6 and 7 do nothing and are acknowledged at once. The mapping entry
is removed before the slices are ordered, and a slice finishes a miss that
is under way before it acts. The victim of that miss is among the due
write-backs, so once INVAL_PAGE is acknowledged no access uses the old
mapping, and the L2 takes no more beats for the old frame. The host may then
give the frame to another page. INVAL_ALL gives the same for every page,
which a host relies on when it changes ``PT_BASE``. During CLEAR_RES no packet is accepted from the
moment the slices are held until the residency sweep has ended, so every
depth write before the command reaches the L2, and every translation after
it sets its bit. A reduction that arrives during CLEAR_BND waits and is
applied after the sweep. Every reduction of a write-back whose first beat the
L2 takes 32 or more ``core_clk`` cycles after the CLEAR_BND request survives
the sweep, and those of earlier write-backs may or may not.

Accesses that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two packets on one row of one slice, back to back
     - the second sees the first one's update (or the clear depth on an
       unmapped page)
   * - a miss on a tile whose write-back is still in the top
     - the fill read waits until the L2 has accepted the write-back, so the
       fill returns the written data
   * - several slices miss on one page
     - one walk serves them all; ``WALK_COUNT`` rises by one
   * - a walk fill for a page that another fill has just entered
     - no second way is allocated
   * - INVAL_PAGE while the page is being walked
     - the walk restarts and reads the page table again
   * - two reductions of one page, or one bounds word, in the same cycle
     - both apply, in a free order
   * - a register read of RES_DATA or BND_DATA during traffic
     - returns the word at some instant between request and acknowledge;
       every bit set by a translation acknowledged before the request is set
   * - a register write of CLEAR_DEPTH during traffic
     - takes effect for fills that start after its acknowledge
   * - a register write of PT_BASE during traffic
     - takes effect for walks that start after its acknowledge. A walk that
       began before the acknowledge can still read the old table, even when
       its read is presented after it.

Register handshake
~~~~~~~~~~~~~~~~~~

The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` stable. The unit raises ``reg_ack`` when the access is done,
with ``reg_rdata`` valid for a read. The host then lowers ``reg_req`` and the
unit lowers ``reg_ack``. ``reg_rdata`` holds its value while ``reg_ack`` is
high. At the rated clocks and with the core out of reset, every access but a
write to COMMAND is acknowledged within 16 ``reg_clk`` cycles of the edge that
first samples ``reg_req`` high, and a write to COMMAND takes as long as the
command runs. A read of RES_DATA or BND_DATA before STATUS bit 0 reads 1 also
waits for the sweep and returns the cleared word.

Resets
~~~~~~

Both resets are asynchronous inputs, active low, and are synchronised with
two flip-flops in their own domain. Each reset also closes the handshake
ports of its domain at once, without a clock edge, and they open again on
the second or third clock edge after the reset rises. Each port accepts no transfer
while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it clears
   * - ``core_rst_n``
     - 300 ``core_clk`` cycles
     - everything in the ``core_clk`` domain: slices, translation,
       residency, bounds, L2 channels, core-domain registers
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles
     - the ``reg_clk`` side of the register handshake
   * - both
     - both of the above
     - everything

While ``core_rst_n`` is low, ``l2_rd_req_valid``, ``l2_wr_valid``, every
``frag<s>_ready`` and every ``pass<s>_valid`` are low, from the first
``core_clk`` edge of a power-on and whatever the start state, and no
fragment valid reaches a slice. They stay low until the second or third
``core_clk`` edge after ``core_rst_n`` rises, by which time the core's reset
has cleared the logic behind them, and then until that logic is out of
reset. ``reg_ack`` is low in the same way while ``reg_rst_n`` is low.
``l2_rd_rsp_ready`` is not closed, because the drain must take responses
while ``core_rst_n`` is low. At power-on its value is undefined until the
core's reset is applied, at most 300 cycles after the first edge, when the
L2 has no read to answer.

When ``core_rst_n`` falls in operation, a read request or write beat that is
valid is withdrawn without a transfer and no other is presented, so a write
burst that is open gets no more beats. Packets in the slices are dropped
without their pass masks, and dirty tiles are lost. For the next 256 cycles
after the synchronised reset was first seen low, the L2 channel logic issues
nothing and accepts and discards every read response. The core is then reset. The drain has this
fixed length, and does not end when the reads are answered, because a read
that the L2 took on the edge of the fall may not be known to the unit.

The L2 must answer every read that it had accepted within those 256 cycles.
No response of an old request then arrives after the reset. The L2 must also
end or drop a write burst that the fall left open, since the unit sends no
more beats of it. These are the exceptions to the valid and ready rules of
the L2 channels.

The ports see the fall of a reset as it comes, not on a clock edge. Where
the far side of a port keeps running through a reset of the unit, the reset
must be driven from a register on the port's clock (``core_rst_n`` from
``core_clk``, ``reg_rst_n`` from ``reg_clk``). The paths from each reset to
its ports are bounded to one ``core_clk`` cycle, so every transfer up to the
edge that launches the fall then takes place and none after it, and the
ports change within that cycle like any other output. A reset that falls at
another time can change a port inside the far side's setup window.

After ``core_rst_n`` rises, the top sweeps the 256 words of each single-port
macro: mapping entries become invalid, residency bits clear and bounds empty.
Translation and bounds ports are not ready until the sweep ends, which is
within 300 cycles of the rise. ``STATUS`` bit 0 then reads 1. Fragment ports
may accept packets earlier; a miss waits for the sweep.

A register access that is in progress when the core is reset is served
again once the core is out of reset: a read returns the value after the
reset, a write is performed after it. A register access completes only while
the core is out of reset; the register side sees the core reset through its
own two-flop synchroniser, so ``reg_ack`` can still rise in the first two
``reg_clk`` edges after ``core_rst_n`` falls, for an access that the core
ended before the reset. A ``reg_rst_n`` alone lowers ``reg_ack`` at once and
drops the access in progress, and a ``reg_req`` that stays high through it is
served as a new access after it. The ``core_clk`` side keeps a busy level
until the access that it is serving has ended and it has seen the request low, and
after a register reset the ``reg_clk`` side raises no new request while that
level is high. A command that was running therefore ends, and is not
acknowledged to the next access.

Scan
~~~~

In functional mode ``scan_en`` is held at 0. In shift mode both clocks run
at 10 ns and ``scan_in`` shifts into the chains. No chain mixes
``core_clk`` and ``reg_clk`` registers. The RTL ties the scan outputs low;
the flow stitches the chains after placement and replaces the ties.
