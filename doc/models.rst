Protocol models
===============

We check two Murphi models with Rumur before the RTL exists. They follow the
Interface note only. The protocol model covers the messages between the
slices, translation, the top's write-back buffer and the L2 channels. The
pipeline model covers the read-modify-write path of one slice cycle by cycle.
``make -C murphi model`` generates C with ``rumur --threads 4``, compiles it
with ``cc -O2 -mcx16`` and runs every check under a limit of five minutes. A
check passes only when the search ends with ``No error found``. An error, a
deadlock, a crash or the time limit fails it. Build output goes to
``build/murphi``.

Protocol model
--------------

Each slice has one slot, so every second page it touches evicts the other.
Tile ``t`` of every page goes to slice ``t``, which is the crossbar rule for
two slices, so ownership of a tile address holds by construction. The model
contains:

* two slices, two virtual pages, two physical frames and one mapping set of
  two ways that caches unmapped answers too
* the miss sequence: victim write-back, translation request, and a fill
  request once the victim has left the slot
* a lookup that reads the ways in one step and answers in a later one, so an
  invalidate can fall in between
* one walker with merged walks, the stale mark and the restart, and a walk
  fill that allocates a way only if the page is absent
* the L2 read channel with a fill id per slice and the walk id, answered in
  any order, and the write channel with unbroken bursts
* one write-back lane per slice in the top, and the hold of a fill read while
  the lane has unaccepted beats of the same physical tile
* the slice commands FLUSH, INVAL_PAGE, INVAL_ALL and FLUSH_INVAL with
  ``cmd_hold``, and the register commands FLUSH, INVAL_PAGE, INVAL_ALL and
  CLEAR_RES
* host writes of the page table that map, unmap or move a page to another
  frame

A message that arrives in a state that does not expect it is an error: a
translation answer, a fill beat or a ``cmd_done``. Idle fields are undefined.
Frames, pages, slices and depths are scalarsets, so the search is reduced by
symmetry.

The properties are checked as follows.

* Data. A reference holds, for each physical tile, the last depth written
  through the unit. A packet must read it, and every fill beat must carry it.
* Order. A host write of the page table marks every copy of the old entry
  (slot, way, walk answer, translation answer). Once INVAL_PAGE or INVAL_ALL
  for that page is acknowledged, no marked copy may remain, except in a walk
  that is marked stale.
* Flush. At the acknowledge of FLUSH, the L2 holds the reference of every
  tile that no packet wrote after the command began. At the acknowledge of
  CLEAR_RES, the L2 holds the reference of every tile and every slot is
  empty.
* Mapping. No two ways hold one page, and no write burst is interleaved.
* Deadlock. From every state the unit can return to idle (a Rumur liveness
  property), which also covers a state where nothing can move.

The full model, with two slices and two depths, did not finish within five
minutes (about 50 million states, still growing), so it runs in two
configurations.

.. list-table::
   :header-rows: 1

   * - check
     - slices
     - depths
     - beats
     - states
     - time
   * - ``protocol_single``
     - 1
     - 2
     - 2
     - 387,342
     - 8 s
   * - ``protocol_dual``
     - 2
     - 1
     - 1
     - 4,299,334
     - 147 s

The single-slice configuration checks data, flush and order with torn
write-backs. The dual configuration has one depth value, so its data check is
empty, and checks merged walks, the walk fill, the order of translation
against invalidates and deadlock with two slices. Most of the time of
``protocol_dual`` goes to the liveness pass.

Pipeline model
--------------

The slice has one slot of two rows, one sample per row, the compare function
LESS, and depths 0.5, 0.7 and the clear depth 1.0 (coded 0, 1, 2). Page
``MAPPED`` is backed by the L2, page ``UNMAPPED`` reads as the clear depth.
Every rule of the model is one rising edge of ``core_clk``, and the inputs
(packet or none) are chosen on each edge. A second rule raises ``cmd_valid``
with FLUSH or INVAL_ALL, and a third delivers the translation answer after
any delay.

We assumed these stage roles, since the Interface note only names the
stages:

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - IN
     - two-entry skid buffer behind a registered ``frag_ready``
   * - TAG
     - tag compare, miss hold
   * - RD
     - read address presented, captured on the edge that leaves RD
   * - DATA
     - macro output valid, merged with the write captured on the read edge
   * - TEST
     - merge of the last write and of the WR-stage row, compare, new row
   * - WR
     - masked write presented, captured on the edge that leaves WR,
       ``pass_valid``

A read captured on edge ``n`` misses the writes of the three packets ahead of
it. The packet in WR writes on edge ``n`` itself and the macro returns the
old word, so DATA takes that write from the last-write register. The packet
two ahead writes one edge later and is found in the last-write register at
TEST. The packet one ahead is still in WR at TEST. A fill row written into
the macro counts as a write in flight in the same way.

On a miss the packet stays at TAG, the older packets leave WR, then the
victim rows are read through the macro and written to the L2, the
translation is awaited, and two fill rows are written. The held packet reads
the tag table again on the next cycle. On an unmapped page the write mask is
cleared and the WR-stage row is the old row, so LESS 0.5 then LESS 0.7 on one
row both pass against 1.0.

The reference holds the row of the mapped page as it should stand. Every
pass result is compared with it at TEST, every fill row and the L2 after a
flush must equal it, and the unmapped page is compared with the clear depth.

.. list-table::
   :header-rows: 1

   * - check
     - states
     - time
   * - ``pipeline``
     - 23,545,155
     - 178 s

Deadlock is checked only as Rumur's stuttering deadlock (a state whose every
successor is itself). The liveness pass did not finish within five minutes
on 23.5 million states, so livelock is not checked in this model.

Left out
--------

* Reductions (``zr``), residency, page bounds, CLEAR_BND, the CLEAR_DEPTH and
  PT_BASE registers, resets and the register handshake timing.
* More than one slot per slice, tiles of one slice at other tile indices, and
  eviction within the mapping set (two ways hold both pages).
* Two slices with two depth values, so a burst of one lane between the beats
  of another lane is checked without data.
* The handover of a write-back from the slice to the top is one step, and the
  L2 returns fill data as it stands when each beat is sent.
* In the pipeline: LANES 4, more than one sample, compare functions other
  than LESS, ``cmd_hold``, INVAL_PAGE and FLUSH_INVAL, the L2 and
  translation timing (fill rows arrive on consecutive cycles), and livelock.
* Fairness of the round-robin arbiters. Order is free in both models.

Decisions
---------

The Interface note is silent or unclear on these points, and the models fix
them as follows.

* ``frag_ready`` is said to be driven from a register, yet no packet may be
  taken from the cycle ``cmd_valid`` rises or while ``cmd_hold`` is high.
  Both can only hold if ``frag_ready`` is gated by ``cmd_valid`` and
  ``cmd_hold`` after the register. The pipeline model takes no packet in
  those cycles.
* To move a page the host writes the page table, then sends INVAL_PAGE, and a
  FLUSH first if the dirty tiles must be kept. A frame is given to a page only
  when no other page maps it and no other page's change is still waiting for
  its INVAL_PAGE. The host writes the page table only while no register
  command runs, and changes a page again only after the INVAL_PAGE of the
  previous change.
* INVAL_PAGE and INVAL_ALL drop dirty tiles, so the reference of such a tile
  becomes what the L2 will hold once the lanes have drained.
* A request that missed in the mapping cache is not looked up again when the
  walker becomes free. The walk fill's check of the set is what keeps a second
  way out.
* The slice sends the translation request at once and the fill request only
  after every victim beat has been taken by the top.
* CLEAR_RES is acknowledged only after the L2 has accepted every write-back
  beat, since every depth write before the command must reach the L2. The
  table of commands lists only the end of the residency sweep.
* A stale walk restarts only when its answer has returned, because the walk
  id has at most one read outstanding.

No counterexample was found in the models as specified. Every counterexample
below comes from a broken variant built by ``make -C murphi model-faults``,
which expects each variant to fail. Each can become a bench test.

Fill not held behind a write-back
---------------------------------

Variant ``protocol_fill_unheld``, error ``fill returns data older than the
last write``.

#. Page 0 is mapped to frame 0 and page 1 is unmapped. Slice 0 misses on
   page 0, fills and writes depth 1 into the tile (the L2 holds 0).
#. Slice 0 misses on page 1. The dirty tile goes to the top lane as a
   write-back of frame 0.
#. Slice 0 misses on page 0 again and sends its fill request for frame 0.
#. The top issues the fill read before the L2 has accepted the write-back.
#. The first fill beat returns depth 0.

Stale walk used
---------------

Variant ``protocol_stale_walk``, invariant ``no copy of a replaced page table
entry after its invalidate``.

#. Slice 0 misses on page 1. The lookup misses and the walk read is accepted
   by the L2 with page 1 unmapped.
#. The host maps page 1 to frame 0 and writes COMMAND INVAL_PAGE for page 1.
   The top marks the walk stale.
#. The walk answer arrives and is used instead of restarting the walk. The
   slice gets "unmapped" and fills the slot with the clear depth.
#. The slice drops the tile and answers. INVAL_PAGE is acknowledged while the
   mapping way still holds "unmapped" for page 1.

Command taken during a miss
---------------------------

Variant ``protocol_command_in_miss``, same invariant.

#. Slice 0 misses on page 0. The walk finds page 0 unmapped and the answer
   reaches the slice, whose miss has not ended.
#. The host maps page 0 to frame 0 and writes COMMAND INVAL_PAGE for page 0.
   The way is removed.
#. The slice takes the command before its miss ends, finds no slot, and
   answers. INVAL_PAGE is acknowledged.
#. The slice still holds the "unmapped" answer and will fill the slot with it
   after the acknowledge.

Mapping entry kept
------------------

Variant ``protocol_way_kept``, same invariant.

#. Slice 0 misses on page 1, which is unmapped. The walk fills a way with
   "unmapped" and the slot gets the clear depth.
#. The host maps page 1 to frame 0 and writes COMMAND INVAL_PAGE for page 1.
#. The top leaves the way in place. The slice drops its tile and answers.
#. After the acknowledge the next lookup of page 1 returns "unmapped".

Second way for one page
-----------------------

Variant ``protocol_double_way``, invariant ``a page has at most one mapping
way``.

#. Slice 0 misses on page 0 and starts its walk. Slice 1 misses on page 1,
   and its lookup misses while the walker is busy.
#. The walk of page 0 ends and fills a way. Slice 0 then misses on page 1,
   starts the walk of page 1, which ends and fills the other way.
#. Slice 1 now starts its own walk of page 1. Its fill allocates a second
   way for the same page.

Flush acknowledged early
------------------------

Variant ``protocol_early_flush``, error ``command acknowledged before the L2
holds every write``.

#. Slice 0 writes a new depth into a tile of a mapped page.
#. The host writes COMMAND FLUSH. The slice writes the tile back to its lane
   and answers.
#. The top acknowledges before the L2 has accepted the write beats. The L2
   still holds the old depth.

Forwarding from the macro only
------------------------------

Variant ``pipeline_macro_only``, error ``pass mask differs from the
reference``.

#. LESS 0.5 on row 1 of the mapped page misses, is filled with 1.0 and
   passes.
#. LESS 0.5 on row 1 is accepted while the first packet is still in the
   pipeline. With the macro word alone it reads 1.0 and passes, but the row
   holds 0.5 and the mask must be 0.

Write on the read edge not merged
---------------------------------

Variant ``pipeline_no_bypass`` merges the WR-stage row and the last write at
TEST only, error ``pass mask differs from the reference``.

#. A miss on row 1 of the mapped page fills the slot, and LESS 0.7 on row 1
   passes.
#. LESS 0.7 on row 1 is accepted three cycles behind the first packet, so its
   read is captured on the edge where the first packet writes.
#. The macro returns 1.0, the write has left the last-write register by TEST,
   and the second packet passes where it must fail.

Victim read before older writes
-------------------------------

Variant ``pipeline_early_victim``, error ``fill returns a row that lost a
write``.

#. LESS 0.7 on row 1 of the mapped page misses, fills and passes. LESS 0.7
   on row 0 follows and hits.
#. A packet on the unmapped page follows and misses.
#. The victim rows are read while the packet on row 0 is still ahead of WR,
   so the write-back carries 1.0 for row 0.
#. A later miss on the mapped page fills row 0 with 1.0 instead of 0.7.

Unmapped row forwarded as written
---------------------------------

Variant ``pipeline_unmapped_forward``, error ``pass mask on an unmapped page
differs from the clear depth test``.

#. LESS 0.7 on row 0 of the unmapped page passes, and its write is dropped.
#. LESS 0.7 on row 0 follows while the first packet is in WR. The WR-stage
   row carries 0.7, so the packet fails where it must pass against 1.0.
