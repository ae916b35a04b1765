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

One hub input is not registered in the slice. ``mem_wr_ready`` enables the
load of the next write-back beat, so within the cycle it reaches the read
address of the tile-cache macro. It has the same 500 ps budget, and the top
drives it from a register of its write-back join. Flat timing of run F2
reads its worst setup slack as +252.5 ps (``u_slice0``), +258.7 ps
(``u_slice1``), +376.2 ps (``u_slice2``) and +297.3 ps (``u_slice3``) in
``func`` at SS, and its worst hold slack as +77.2 ps (``u_slice2``) at FF, so
no register is added.

In ``shift`` every slice port has 4,500 ps outside, the top's 4,000 ps and
500 ps of wire and skew. Every minimum delay is 0 ps, so the hold check at a
slice port register allows for a top register that switches right at the
clock edge.

The timing views of the slice for the top are written from the same
constraints without the driving cell, one session a corner.

Slack in the four placements
----------------------------

Flat timing reads both levels with their extracted parasitics, the slice's
once for each copy, and gives the worst slack through each group of slice
pins in each placement (``scripts/flat_timing.sh``, run F2, commit
``0d0bfd5``). Every figure across the slice boundaries is positive, so the
one set of budgets holds in all four placements. The thinnest are the hub
inputs of ``u_slice0`` and ``u_slice1`` at SS (+42.1 and +36.5 ps), the two
slices at the west end of the band, farthest from the mapping row, and the
hub outputs of ``u_slice0`` and ``u_slice1`` at FF in hold (+3.2 and +3.8 ps),
the reduction into the bounds registers. In ``shift`` every setup slack
through the slice pins is at least +3,643 ps, so only hold is listed there.
The flat design's own misses in F2 (hold in ``shift`` at
``u_regs.core_rdata[0]``, -13.09 ps at FF, and in ``func`` at FF at
``u_l2_rd.fill_valid[0]``, -0.75 ps) lie inside the top and cross no slice
pin.

.. list-table:: Worst slack (ps) through each slice pin group, ``func`` at SS, run F2
   :header-rows: 1

   * - placement, check
     - ``frag``
     - ``frag_ready``
     - ``pass``
     - ``hub_in``
     - ``hub_out``
     - ``scan``
     - ``mem_wr_ready``
   * - ``u_slice0``, setup
     - +113.6
     - +195.7
     - +238.9
     - +42.1
     - +161.8
     - +89.5
     - +252.5
   * - ``u_slice0``, hold
     - +65.6
     - +304.2
     - +193.1
     - +164.5
     - +94.2
     - +173.9
     - +269.6
   * - ``u_slice1``, setup
     - +72.0
     - +148.5
     - +137.9
     - +36.5
     - +144.1
     - +120.4
     - +258.7
   * - ``u_slice1``, hold
     - +103.0
     - +354.9
     - +265.8
     - +166.1
     - +99.0
     - +135.0
     - +268.8
   * - ``u_slice2``, setup
     - +115.3
     - +218.2
     - +170.6
     - +227.9
     - +333.9
     - +117.7
     - +376.2
   * - ``u_slice2``, hold
     - +83.2
     - +291.1
     - +236.6
     - +147.8
     - +97.2
     - +133.9
     - +160.6
   * - ``u_slice3``, setup
     - +88.4
     - +150.2
     - +131.9
     - +161.9
     - +236.3
     - +81.8
     - +297.3
   * - ``u_slice3``, hold
     - +75.2
     - +354.1
     - +223.8
     - +132.5
     - +89.5
     - +174.3
     - +230.6

.. list-table:: Worst slack (ps) through each slice pin group, ``func`` at FF, run F2
   :header-rows: 1

   * - placement, check
     - ``frag``
     - ``frag_ready``
     - ``pass``
     - ``hub_in``
     - ``hub_out``
     - ``scan``
     - ``mem_wr_ready``
   * - ``u_slice0``, setup
     - +297.3
     - +367.7
     - +374.9
     - +446.4
     - +534.8
     - +251.4
     - +549.0
   * - ``u_slice0``, hold
     - +34.2
     - +165.4
     - +96.1
     - +99.1
     - +3.2
     - +100.4
     - +143.3
   * - ``u_slice1``, setup
     - +277.7
     - +320.7
     - +286.2
     - +441.1
     - +513.4
     - +266.6
     - +547.5
   * - ``u_slice1``, hold
     - +53.2
     - +202.1
     - +143.7
     - +94.8
     - +3.8
     - +79.7
     - +145.4
   * - ``u_slice2``, setup
     - +293.5
     - +377.1
     - +327.4
     - +497.9
     - +640.9
     - +264.6
     - +621.6
   * - ``u_slice2``, hold
     - +43.7
     - +158.0
     - +121.7
     - +73.4
     - +30.8
     - +70.0
     - +77.2
   * - ``u_slice3``, setup
     - +278.2
     - +317.7
     - +288.9
     - +466.8
     - +594.0
     - +247.2
     - +575.3
   * - ``u_slice3``, hold
     - +35.4
     - +204.1
     - +115.3
     - +66.3
     - +14.1
     - +100.3
     - +120.0

.. list-table:: Worst slack (ps) through each slice pin group, ``shift`` at SS, run F2
   :header-rows: 1

   * - placement, check
     - ``frag``
     - ``frag_ready``
     - ``pass``
     - ``hub_in``
     - ``hub_out``
     - ``scan``
     - ``mem_wr_ready``
   * - ``u_slice0``, hold
     - +64.7
     - +305.1
     - +193.9
     - +164.5
     - +94.2
     - +173.0
     - +269.6
   * - ``u_slice1``, hold
     - +102.2
     - +355.8
     - +266.7
     - +166.1
     - +99.0
     - +134.1
     - +268.8
   * - ``u_slice2``, hold
     - +82.3
     - +291.9
     - +237.4
     - +147.8
     - +97.2
     - +133.0
     - +160.6
   * - ``u_slice3``, hold
     - +74.4
     - +354.9
     - +224.6
     - +132.5
     - +89.5
     - +173.4
     - +230.6

.. list-table:: Worst slack (ps) through each slice pin group, ``shift`` at FF, run F2
   :header-rows: 1

   * - placement, check
     - ``frag``
     - ``frag_ready``
     - ``pass``
     - ``hub_in``
     - ``hub_out``
     - ``scan``
     - ``mem_wr_ready``
   * - ``u_slice0``, hold
     - +33.9
     - +165.6
     - +96.4
     - +99.1
     - +3.2
     - +100.1
     - +143.3
   * - ``u_slice1``, hold
     - +53.0
     - +202.3
     - +144.0
     - +94.8
     - +3.8
     - +79.4
     - +145.4
   * - ``u_slice2``, hold
     - +43.5
     - +158.2
     - +121.9
     - +73.4
     - +30.8
     - +69.8
     - +77.2
   * - ``u_slice3``, hold
     - +35.2
     - +204.3
     - +115.6
     - +66.3
     - +14.1
     - +100.1
     - +120.0
