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
drives it from a register of its write-back join. Flat timing of run F3
reads its worst setup slack as +253.2 ps (``u_slice0``), +244.4 ps
(``u_slice1``), +390.0 ps (``u_slice2``) and +314.1 ps (``u_slice3``) in
``func`` at SS, and its worst hold slack as +67.3 ps (``u_slice2``) at FF, so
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
pins in each placement (``scripts/flat_timing.sh``, run F3, commit
``4d85c72``). Every figure across the slice boundaries is positive, so the
one set of budgets holds in all four placements. The thinnest are the
fragment inputs of ``u_slice1`` at SS (+65.4 ps) and the hub outputs of
``u_slice0`` and ``u_slice1`` at FF in hold (+7.1 and +8.4 ps), the
reduction into the bounds registers. In ``shift`` every setup slack through
the slice pins is at least +3,631 ps, so only hold is listed there. The flat
design's worst setup path in F3, +0.85 ps in ``func`` at SS, crosses no slice
pin, since every path through one has at least +65.4 ps. The four tables
below are generated from flat timing's port-group reports by
``scripts/budget_tables.py``.

.. list-table:: Worst slack (ps) through each slice pin group, ``func`` at SS, run F3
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
     - +109.0
     - +195.8
     - +163.3
     - +95.5
     - +188.8
     - +96.1
     - +253.2
   * - ``u_slice0``, hold
     - +71.0
     - +317.7
     - +185.0
     - +165.2
     - +93.9
     - +155.5
     - +270.6
   * - ``u_slice1``, setup
     - +65.4
     - +148.7
     - +136.6
     - +88.5
     - +137.2
     - +117.2
     - +244.3
   * - ``u_slice1``, hold
     - +111.0
     - +354.1
     - +272.7
     - +162.6
     - +105.9
     - +147.5
     - +280.2
   * - ``u_slice2``, setup
     - +138.8
     - +206.7
     - +179.9
     - +281.8
     - +327.3
     - +146.6
     - +390.0
   * - ``u_slice2``, hold
     - +74.1
     - +301.3
     - +231.3
     - +136.9
     - +86.6
     - +126.2
     - +146.2
   * - ``u_slice3``, setup
     - +113.0
     - +185.1
     - +149.9
     - +206.9
     - +249.7
     - +84.9
     - +314.1
   * - ``u_slice3``, hold
     - +65.8
     - +320.3
     - +231.6
     - +113.5
     - +91.5
     - +163.8
     - +212.4

.. list-table:: Worst slack (ps) through each slice pin group, ``func`` at FF, run F3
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
     - +293.6
     - +350.9
     - +311.6
     - +481.6
     - +543.4
     - +251.5
     - +538.8
   * - ``u_slice0``, hold
     - +38.9
     - +177.2
     - +90.1
     - +96.8
     - +7.1
     - +84.3
     - +151.7
   * - ``u_slice1``, setup
     - +272.4
     - +324.9
     - +307.5
     - +440.0
     - +530.2
     - +265.7
     - +540.9
   * - ``u_slice1``, hold
     - +61.1
     - +199.3
     - +145.3
     - +92.6
     - +8.4
     - +89.1
     - +152.0
   * - ``u_slice2``, setup
     - +316.2
     - +369.3
     - +335.8
     - +545.5
     - +640.5
     - +287.1
     - +630.9
   * - ``u_slice2``, hold
     - +36.9
     - +165.8
     - +121.9
     - +63.7
     - +35.6
     - +68.8
     - +67.2
   * - ``u_slice3``, setup
     - +302.1
     - +352.8
     - +311.1
     - +506.9
     - +599.4
     - +251.8
     - +588.4
   * - ``u_slice3``, hold
     - +26.8
     - +178.7
     - +122.5
     - +51.6
     - +32.0
     - +90.9
     - +106.1

.. list-table:: Worst slack (ps) through each slice pin group, ``shift`` at SS, run F3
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
     - +70.9
     - +317.8
     - +185.2
     - +165.2
     - +93.9
     - +155.4
     - +270.6
   * - ``u_slice1``, hold
     - +110.8
     - +354.3
     - +272.9
     - +162.6
     - +105.9
     - +147.4
     - +280.2
   * - ``u_slice2``, hold
     - +74.0
     - +301.4
     - +231.5
     - +136.9
     - +86.6
     - +126.0
     - +146.2
   * - ``u_slice3``, hold
     - +65.7
     - +320.4
     - +231.7
     - +113.5
     - +91.5
     - +163.7
     - +212.4

.. list-table:: Worst slack (ps) through each slice pin group, ``shift`` at FF, run F3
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
     - +39.6
     - +176.5
     - +89.4
     - +96.8
     - +7.1
     - +85.0
     - +151.7
   * - ``u_slice1``, hold
     - +61.8
     - +198.6
     - +144.6
     - +92.6
     - +8.4
     - +89.8
     - +152.0
   * - ``u_slice2``, hold
     - +37.6
     - +165.1
     - +121.2
     - +63.7
     - +35.6
     - +69.5
     - +67.2
   * - ``u_slice3``, hold
     - +27.5
     - +178.0
     - +121.8
     - +51.6
     - +32.0
     - +91.6
     - +106.1
