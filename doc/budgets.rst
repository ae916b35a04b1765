Port budgets
============

The slice is hardened once and placed four times, so one set of port budgets
must hold in every placement. The budgets below are the outside delays in the
slice's own constraints. Each counts from the mean clock arrival at the
slice's registers, like the budgets of the top, and is derived from the top's
budgets and from the wire lengths of the floorplan.

Floorplan distances
-------------------

The flow derives the sizes from the netlist, so they follow it:

* The slice outline is set from its synthesised cells, counted at the size of
  their scan flops, and its four tile-cache macros at 54% utilization, with an
  aspect of 1.42. The current netlist has 2,684 um2 of cells and 1,124 um2 of
  macros, so the core is 100.22 x 70.74 um and the outline 101.95 x 71.82 um.
* The top places the slices in a 2 x 2 array with the band between the rows,
  above the port rows and a 2 um margin at the south edge. Every slice pin is on the edge that
  faces the band. The band height follows from the 1,633 nets on slice hub
  pins, a net common to the slices counted once, on 60% of the horizontal
  tracks of M2, M4 and M6, which gives 43.74 um. The port rows take
  2.43 um. The die is then 379.84 x 195.21 um.

From these the longest runs outside a slice are:

.. list-table::
   :header-rows: 1

   * - path
     - length
   * - south pin to the pin edge of S0 or S3, straight up on M7
     - 74 um
   * - south pin to the pin edge of S1 or S2, over S0 or S3 and the band
     - 118 um
   * - hub pin of S1 (west end of the array) to the mapping row (east end of
       the band)
     - about 220 um
   * - hub pin of S0, S2 or S3 to the mapping row
     - up to 170 um

At the slow corner a repeated M7 or M6 wire costs about 0.5 ps per um with
its repeaters, and a BUFx2 driving 20 fF about 45 ps. The top adds no
register on the fragment and pass paths.

Slice budgets
-------------

.. list-table::
   :header-rows: 1

   * - port group
     - outside delay (``func``)
     - what it covers
   * - ``frag_*`` in
     - 600 ps
     - the top's 400 ps, then up to 200 ps for the port driver, the run over
       a neighbour and the band, and the band repeaters (S1, S2)
   * - ``frag_ready`` out
     - 550 ps
     - the top's 400 ps and up to 150 ps of wire back to the south edge
   * - ``pass_valid``, ``pass_mask`` out
     - 600 ps
     - the top's 450 ps and up to 150 ps of wire, so the pass registers
       must leave early
   * - hub in (``rst_n``, ``xlat_*``, ``mem_*``, ``zr_ready``, ``cmd_*``,
       ``cfg_*``)
     - 500 ps
     - a top register, up to 220 um of repeated wire and the clock skew
       between the two registers
   * - hub out (``xlat_req_*``, ``mem_*``, ``zr_*``, ``cmd_ready``,
       ``cmd_done``)
     - 500 ps
     - the same wire and skew ahead of a top register
   * - ``scan_*``
     - 500 ps
     - as the top's scan budget

Hub ports are registered on both sides, so the cycle is split between the
two levels. With 500 ps outside and the 30 ps of uncertainty the slice keeps
470 ps for the wire from its pin to its port register, and the top keeps
500 ps for its register, its wire and the skew.

In ``shift`` every slice port has 4,500 ps outside, the top's 4,000 ps and
500 ps of wire and skew. Every minimum delay is 0 ps, so the hold check at a
slice port register allows for a top register that switches right at the
clock edge.

The timing views of the slice for the top are written from the same
constraints without the driving cell, one session a corner.
