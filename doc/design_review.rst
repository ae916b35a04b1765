Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it and reported the faults that they could show, each with its
failing case. Findings are marked by the area in which they were found: L for
limits, errors and mode changes, B for budgets, and O for ordinary operation.
The plan and Interface were corrected for every finding.

Cases R1 to R6 were found later by reading the plan. Nothing was run to find
them, and their fixes are in the plan and in Interface.

A case is closed when every run in its row passes. The Murphi models passed
at commit ``3f349f9`` (see Protocol models). Release 1.0 was signed off by
run F8 and again by its repeat F9, in which the twelve bench runs passed
sign-off's bench check, sign-off's gate-level runs from every start state
passed on the ECO netlists of both levels (24 of 24 at each), sign-off's IR
check passed at both levels (top 1.54% and 1.85%, slice 0.37% and 0.33%),
and the four-state run passed. No early IR run was made. The
``signoff run --early`` that CI runs on both placed databases judges
constraints and taps only, so B1 rests on the IR checks of the full
sign-off. The fixes of R1 to R6 changed the architecture and had a review of
their own, in the section Review of the changes after freeze. Release 1.1 was signed off by run F17, in
which the same checks passed again: sign-off's bench check, its gate-level
runs on the ECO netlists of both levels (24 of 24 at each), its IR check at
both levels (top 1.54% and 1.84%, slice 0.24% and 0.24%) and the four-state
run. In run F18 of release 1.2 the bench check, the gate-level runs on the
ECO netlists of both levels (24 of 24 at each) and the four-state run passed
again, with the port monitor and the new directed cases of the command ends;
release 1.2 is not signed off, for its top's cell area and one flat timing
path.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 32 22

   * - case
     - failing case
     - severity
     - fix
     - test or run
   * - L1
     - Macros keep random contents through a reset. A lookup can hit a random
       mapping word, and the residency bits and bounds start random.
     - high
     - After core reset the top sweeps every word of its single-port macros.
       The translation and bounds ports are not ready until the sweep ends.
     - power_on, gate-level runs from random start states, the four-state
       run
   * - L2
     - A core reset alone while an L2 read is outstanding. Id 0 is issued
       again after the reset and the late data of the old read fills another
       tile. An open write burst loses valid in mid-burst.
     - high
     - The L2 read logic drains before the reset. It issues nothing and
       discards every response for 256 cycles, within which the L2 must
       answer the reads it took. Since release 1.2 an open write burst gets
       no more beats at a fall (see Review of the reset ports and command
       ends), and the L2 must end or drop it.
     - core_reset
   * - L3
     - LESS at 0.5 and then at 0.7 on one row of an unmapped page.
       Forwarding the first packet's depth makes the second fail, where it
       must pass against the clear depth of 1.0.
     - high
     - The forwarded row is the row as it will stand after the masked write.
       An unmapped bit per slot clears the write mask and the write-back.
     - unmapped, the pipeline model
   * - L4
     - A core reset 20 ps before ``reg_clk`` captures the read data returns a
       mix of old and reset bits.
     - medium
     - The data registers of the handshake have no reset. Interface gives
       both outcomes (the old value, or the read served again after the
       reset).
     - core_reset
   * - L5, B3
     - ``LANES`` of 5 to 7 gives 16 samples per clock, as 4 does, and the
       goal of 32 fails below 8.
     - medium
     - Only 8 and 4 are settings, and the throughput goal is set for 8.
     - workload (``FIGURE samples_per_clock``)
   * - B1
     - At about 2.9 W/mm2 over the slices, 50 um bumps fed as single points
       drop about 4.9% at the top, well above its share (estimate).
     - high
     - The 3% per rail is split 2.4% to the top and 0.6% to each slice. The
       bumps of each rail are on a 40 um pitch, each fed as the strap points
       under a 16 um pad.
     - early IR run on the placed top, sign-off IR at both levels
   * - B2, O5
     - R180 and MY reverse the fragment pin order. Undoing it in wiring
       needs 303 horizontal tracks, about 8 um more band.
     - medium
     - Strap ``cfg_reverse``, tied high on S1 and S3, reverses the fragment
       and pass groups inside the slice.
     - every bench run (all four slices, both strap values), the pin-order
       check of the floorplan check
   * - B4
     - The top estimate of 14,000 cells leaves out about 7,000 hold buffers
       at the 1,434 macro inputs and 1,900 port buffers.
     - low
     - The outline is derived from about 18,000 top cells, with room for
       hold buffers along the macro pin edges.
     - placement utilization of the east column and the band
   * - O1
     - The top cannot flush or invalidate a slice. Dirty tiles never reach
       the L2 or the bounds, a remapped page keeps its old tiles, and cleared
       residency bits stay clear while tiles keep hitting.
     - high
     - Slice command port driven by register commands. Clearing residency
       also flushes and invalidates the slices.
     - commands
   * - O2
     - Rows of one tile sent to two slices. Each writes back the whole tile,
       and the later write-back reverts the rows of the other.
     - high
     - The crossbar rule (slice ``tile[1:0] ^ tile[5:4]``) is part of
       Interface.
     - bench assertion on every packet in every run, the protocol model
   * - O3
     - Four slices miss on one page. This gives four walks, or one page in
       several ways of a set.
     - medium
     - A miss on the page being walked waits for that walk, and a walk fill
       checks the set first.
     - xlat, the protocol model
   * - O4
     - A walk returns a stale entry after software cleared the mapping, and
       the old translation is installed again.
     - medium
     - An invalidate marks the walk in flight stale. Its fill is dropped and
       the walk restarts.
     - xlat, the protocol model
   * - R1
     - Clearing residency as a flush and then an invalidate lets a packet in
       between change a depth that the invalidate then discards. A page
       translated between the invalidate and the residency clear loses its
       bit.
     - high
     - One slice command, FLUSH_INVAL, under ``cmd_hold``. Packets are
       accepted again only after the residency sweep.
     - commands
   * - R2
     - At power-on the L2 drain can wait for ever on a random outstanding
       count, since the reset that would clear it is never applied.
     - high
     - The drain ends 256 cycles after the synchronised reset is first seen
       low, on a timer cleared only while the reset is high. The L2 must
       answer within those 256 cycles.
     - power_on, gate-level runs from random start states
   * - R3
     - A miss evicts a tile whose rows older packets have yet to write. Their
       update is lost or the refilled tile is corrupted.
     - high
     - On a miss or a command, new packets are held at TAG and every older
       packet completes WR before the victim is chosen.
     - miss, the pipeline model
   * - R4
     - A page invalidate misses a tile that is being filled through the old
       mapping.
     - high
     - The mapping entry is removed first, and a slice with a miss in
       progress finishes it before it acts on the command.
     - commands, the protocol model
   * - R5
     - A flush reports done before the L2 has accepted the data.
     - high
     - FLUSH ends when every slice has answered, the L2 has accepted every
       write-back beat and every bounds update is applied.
     - commands (L2 write channel stalled)
   * - R6
     - After a reset of the register side alone, the acknowledge of an old
       command answers a new access.
     - medium
     - The core side holds a busy level until its access has ended and it
       has seen the request low. After a register reset no request is
       raised while that level is high.
     - reg_reset

The reviewers also worked through these parts of the plan and found no fault
in them: the 6-cycle translation hit with registered ports and the macro
read, the fragment, pass and L2 port budgets with registered ports, the
macro read paths with the 10% derate, the three-deep forwarding at full rate
on hits, and the cell ceilings. These were checks on paper, and no run has
confirmed them.

Review of the changes after freeze
----------------------------------

The fixes R1 to R6 and the bounds merge changed the architecture after the
first review, so they had a review of their own. A reviewer who had no part
in the design was given the requirements, the plan and Interface only, and
worked concrete cases through the changed mechanisms for about ten minutes:
``FLUSH_INVAL`` under ``cmd_hold``, the reset drain timer, the core-side busy
level, the invalidate order against a fill in progress, flush completion on
the last accepted L2 beat, and the four-cycle bounds update against a flush
or a residency clear. Each finding then got a directed case in the bench,
written from the documents by an author other than the RTL's, and run on the
RTL. The cases are sections of existing bench runs, named in the last
column, since sign-off allows at most twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 32 22

   * - case
     - failing case
     - severity
     - fix
     - test or run
   * - V1
     - A page invalidate reaches the core after a walk's answer for that
       page has been taken but before the fill has written the mapping way.
       If the walk were marked stale only while its L2 read is outstanding,
       the old mapping would be written after the invalidate.
     - high
     - None needed. The walk stays stale-marked until its way is written,
       and a fill operation in progress completes before the invalidate
       removes the entry. The directed case passes, and it fails on a copy of
       the RTL whose walker ignores the stale mark during its fill.
     - xlat (walk answer against invalidate, answer released 0 to 23 cycles
       around the command, ``INVAL_PAGE`` and ``INVAL_ALL``)
   * - V2
     - A bounds update is under way when ``CLEAR_BND`` starts, or a
       ``BND_DATA`` read of another word of the same macro comes between the
       update's read and its write. The update could write back a stale or
       foreign word.
     - high
     - None needed. The directed case passes: at every timing each read
       and every page's bounds afterwards match the reference model, and a
       copy of the RTL that corrupts a neighbouring slot fails it. The
       Memories section of the plan now matches the four-cycle update.
     - commands (bounds update against ``CLEAR_BND`` at 19 timings, and
       against a read of the same macro)
   * - V3
     - A read request or write beat is pending, not yet taken, when
       ``core_rst_n`` falls, and the L2 holds ready low through the drain.
       The documents did not say whether it is a new request, or what
       happens to it at the cut.
     - high
     - Interface, Resets and Conventions, state it. Since release 1.2 the
       ports close without a clock edge, so a pending request or beat is
       withdrawn at the fall, the exception to the valid and ready rules.
       The L2 must end or drop the open burst and answer the reads it took
       within the 256 cycles.
     - core_reset (drain against a waiting L2 port)
   * - V4
     - A ``RES_DATA`` or ``BND_DATA`` read in the first cycles after a core
       reset, before the sweep has cleared its word, would return the
       macro's power-on contents.
     - high
     - None needed. The core side holds such a read until the sweep has
       ended, which Interface allows. The directed case passes.
     - core_reset (reads of the first and last words 8 and 88 cycles after
       the rise, and reads in progress across the reset)
   * - V5
     - A dirty victim's last write-back beats are held at the L2 while the
       miss's fill completes and the held packet reads the tile cache. If
       the beats were sent from the macro's output, they would carry the new
       tile's row.
     - high
     - None needed. The slice issues the fill only after all 16 half-row
       beats have left it, and the top sends them from its own registers.
       The directed case passes.
     - miss (victim beats held for 200 cycles after the 3rd to 7th beat)
   * - V6
     - Whether a packet offered on the edge where ``cmd_valid`` is first
       sampled high is accepted. The plan said "from the rise", Interface
       "from the edge after".
     - medium
     - Both documents now say that a packet taken on that edge is processed
       and none is accepted from the next edge.
     - none added; the documents were aligned
   * - V7
     - How long ``frag_ready`` can stay high after ``core_rst_n`` falls, and
       whether pass masks may appear during the drain.
     - medium
     - Since release 1.2 the ports close without a clock edge, so
       ``frag_ready`` and ``pass_valid`` at the top are low from the fall,
       and Interface says so.
     - none added
   * - V8
     - The busy level of the register handshake is a third crossing that the
       plan did not list.
     - low
     - The plan's Registers section now lists it, with its unreset
       synchroniser. Sign-off's crossings check already declares it.
     - crossings check

Review of the reset ports and command ends
------------------------------------------

Release 1.2 changed two mechanisms of the plan: each reset closes the
handshake ports of its domain without a clock edge, so that a power-on from
a random state presents no transfer, and the slice commands end on the
write-backs and reductions due at the slices' answers rather than on an
idle write channel. A reviewer who had no part in the change was given the
requirements, the plan and Interface only, and worked concrete cases through
both. The first finding changed the RTL before any layout of 1.2 was run,
and the others changed the documents.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 32 22

   * - case
     - failing case
     - severity
     - fix
     - test or run
   * - W1
     - ``core_rst_n`` falls asynchronously just before an edge while a read
       request is valid. The unit's count of outstanding reads sees the
       withdrawn valid, the L2 still takes the request, the drain ends at
       once and the response arrives after the reset.
     - high
     - The drain has a fixed length of 256 cycles, in which every response
       is taken and dropped, and the count is gone.
     - core_reset (reads answered late in the drain), power_on
   * - W2
     - A reset that falls at any time in the cycle changes the ports while
       the L2, the rasterizer or the host samples them.
     - medium
     - The integration notes ask for each reset to come from a register on
       its port's clock where the far side keeps running. The SDC bounds
       every path from a reset to one core cycle.
     - none added; sign-off's timing of the bound
   * - W3
     - The L2 has taken beats 0 to 3 of a burst when the core is reset. An
       L2 that only counts beats takes the next burst's first beats as the
       end of the old one.
     - medium
     - The integration notes ask for the L2's port logic to see
       ``core_rst_n``.
     - none added
   * - W4
     - The command table listed the stale mark of a walk after the mapping
       sweep of INVAL_ALL and after the removal of INVAL_PAGE, which would
       let a walk fill the old frame between them.
     - medium
     - The RTL marks the walk as the command starts. Both documents now
       give that order.
     - xlat (invalidates against a walk in flight)
   * - W5
     - A drain timer behind a clock gate whose enable starts random could
       stop counting, so the reset would never be applied.
     - low
     - None needed. The timer runs on the free-running ``core_clk``.
     - power_on, gate-level runs from random start states
   * - W6
     - A port enable can miss the first edge after the reset rises, so the
       ports open on the third edge rather than the second.
     - low
     - Interface says "the second or third edge".
     - port monitor in every run
