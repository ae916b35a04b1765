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

A case is closed when every run in its row passes. At commit ``3f349f9`` the
twelve bench runs pass in signoff's bench check, the Murphi models pass (see
Protocol models), and the four-state run passes. Gate-level runs, the early
IR run and the IR check have not been run, so L1 and B1 stay open on those
items. The fixes of R1 to R6 change the architecture and have not yet had a
review of their own.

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
     - The L2 channel logic drains before the reset. It stops requests, ends
       the burst with zero-strobe beats and discards responses until none is
       outstanding.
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
     - A saturating counter, cleared only while the reset is high, cuts the
       drain short 256 cycles after the synchronised reset is first seen
       low. The L2 must answer within those 256 cycles.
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
