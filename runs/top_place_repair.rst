Top placement: repair after legalization and tie cells
======================================================

The first placement of ``dtu_top`` with its four slices (``make place-top``,
8 threads, SS, ideal clocks) ended at -56.6 ps of setup slack after one
timing repair ahead of detailed placement.

Cause
-----

Two things showed in the placed database and its picture:

* Timing repair ran on the globally placed cells, and some of its buffers
  landed over the slices and the bounds macros. Detailed placement then
  moved them by up to 70 um to the nearest free rows, which lengthened the
  very nets they had been inserted to speed up.
* One tie cell drove every constant pin of the design, 144 loads spread
  across the die, with a slew of 11.7 ns.

Fix
---

A second repair round now runs after legalization, followed by another
detailed placement, and every tied pin gets its own tie cell. With the same
RTL the slack rose to +3.1 ps, and to +10.4 ps with the bounds update of
``8ebf438``. The CI run C1 on ``3f349f9``, whose top also holds the 256-stage
drain timer, ended at +3.4 ps with no failing endpoint.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS at SS
     - TNS
     - cell area
   * - T1, one repair before legalization
     - -56.6 ps
     - --
     - --
   * - same RTL, second repair and own ties
     - +3.1 ps
     - --
     - --
   * - T2
     - +10.4 ps
     - 0
     - 47,116 um2
   * - C1
     - +3.4 ps
     - 0
     - 47,230 um2

The C1 path report lists the register-port crossings first (bounded to 1 ns
by ``set_max_delay``, 194 ps of slack); its worst ``core_clk`` path was not
read. At T2 the worst ``core_clk`` path was the bounds read-modify-write. The fragment and pass paths through the top had +158 ps
and +122 ps at T2. Nothing here has a clock tree, so hold and the slices'
real clock latency are still unmeasured.
