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
drives it from a register of its write-back join. Flat timing of run F17
reads its worst setup slack as +275.4 ps (``u_slice0``), +241.9 ps
(``u_slice1``), +388.0 ps (``u_slice2``) and +286.1 ps (``u_slice3``) in
``func`` at SS, and its worst hold slack as +50.3 ps (``u_slice2``) at FF, so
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
pins in each placement (``scripts/flat_timing.sh`` in ``make handoff``, run
F17, commit ``2d5cbb9``, release 1.1). Every figure across the slice
boundaries is positive, so the one set of budgets holds in all four
placements. The thinnest in setup, ``func`` at SS, are the fragment inputs
of ``u_slice1`` (+36.8 ps, ``frag1_depth[100]`` into its port register) and
the scan input of ``u_slice3`` (+37.1 ps, ``scan_in[12]`` into a fragment
port register). In hold at FF they are the fragment inputs of ``u_slice0``
and ``u_slice3`` (+23.6 and +23.8 ps in ``func``, +23.4 and +23.7 ps in
``shift``) and the hub inputs of ``u_slice3`` (+32.5 ps). In ``shift``
every setup slack through the slice pins is at least +2,005 ps, so only
hold is listed there. The flat design's worst setup path in F17 is
+14.70 ps in ``func`` at SS. Release 1.0 (run F8) read +66.5 ps and
+24.6 ps for the thinnest setup and hold across the slice pins. The four tables
below are generated from flat timing's port-group reports by
``scripts/budget_tables.py``.

.. list-table:: Worst slack (ps) through each slice pin group, ``func`` at SS, run F17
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
     - +87.7
     - +247.0
     - +177.1
     - +127.4
     - +162.1
     - +44.9
     - +275.4
   * - ``u_slice0``, hold
     - +61.5
     - +264.0
     - +193.5
     - +95.7
     - +94.5
     - +141.0
     - +237.5
   * - ``u_slice1``, setup
     - +36.8
     - +151.4
     - +149.0
     - +97.3
     - +149.7
     - +73.2
     - +241.9
   * - ``u_slice1``, hold
     - +82.7
     - +350.1
     - +288.2
     - +139.3
     - +98.8
     - +114.8
     - +265.2
   * - ``u_slice2``, setup
     - +61.7
     - +214.2
     - +162.4
     - +197.0
     - +291.7
     - +84.4
     - +388.0
   * - ``u_slice2``, hold
     - +71.8
     - +295.4
     - +227.0
     - +92.8
     - +74.8
     - +107.5
     - +138.9
   * - ``u_slice3``, setup
     - +39.1
     - +170.2
     - +143.7
     - +156.8
     - +177.8
     - +37.1
     - +286.1
   * - ``u_slice3``, hold
     - +71.1
     - +338.3
     - +235.4
     - +107.0
     - +83.2
     - +149.0
     - +220.2

.. list-table:: Worst slack (ps) through each slice pin group, ``func`` at FF, run F17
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
     - +294.0
     - +399.6
     - +317.2
     - +479.0
     - +522.5
     - +228.3
     - +572.2
   * - ``u_slice0``, hold
     - +23.6
     - +141.2
     - +99.0
     - +37.5
     - +42.9
     - +79.3
     - +117.2
   * - ``u_slice1``, setup
     - +266.8
     - +330.2
     - +307.7
     - +465.4
     - +519.6
     - +249.4
     - +558.5
   * - ``u_slice1``, hold
     - +31.6
     - +197.6
     - +158.5
     - +51.4
     - +44.0
     - +60.3
     - +126.4
   * - ``u_slice2``, setup
     - +301.0
     - +372.9
     - +321.8
     - +545.1
     - +600.7
     - +256.0
     - +652.0
   * - ``u_slice2``, hold
     - +32.4
     - +162.5
     - +119.2
     - +34.9
     - +42.8
     - +54.9
     - +50.3
   * - ``u_slice3``, setup
     - +270.9
     - +330.0
     - +304.4
     - +531.1
     - +541.9
     - +220.6
     - +583.7
   * - ``u_slice3``, hold
     - +23.8
     - +195.2
     - +123.2
     - +32.5
     - +39.4
     - +85.2
     - +106.8

.. list-table:: Worst slack (ps) through each slice pin group, ``shift`` at SS, run F17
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
     - +61.6
     - +263.9
     - +193.3
     - +95.7
     - +94.5
     - +141.1
     - +237.5
   * - ``u_slice1``, hold
     - +82.8
     - +349.9
     - +288.1
     - +139.3
     - +98.8
     - +115.0
     - +265.2
   * - ``u_slice2``, hold
     - +72.0
     - +295.3
     - +226.8
     - +92.8
     - +74.8
     - +107.7
     - +138.9
   * - ``u_slice3``, hold
     - +71.3
     - +338.1
     - +235.3
     - +107.0
     - +83.2
     - +149.1
     - +220.2

.. list-table:: Worst slack (ps) through each slice pin group, ``shift`` at FF, run F17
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
     - +23.4
     - +141.4
     - +99.1
     - +37.5
     - +42.9
     - +79.2
     - +117.2
   * - ``u_slice1``, hold
     - +31.5
     - +197.7
     - +158.6
     - +51.4
     - +44.0
     - +60.1
     - +126.4
   * - ``u_slice2``, hold
     - +32.2
     - +162.6
     - +119.4
     - +34.9
     - +42.8
     - +54.8
     - +50.3
   * - ``u_slice3``, hold
     - +23.6
     - +195.4
     - +123.3
     - +32.5
     - +39.4
     - +85.1
     - +106.8
