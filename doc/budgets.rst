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
drives it from a register of its write-back join. Flat timing of run F18
reads its worst setup slack as +319.8 ps (``u_slice0``), +222.3 ps
(``u_slice1``), +385.5 ps (``u_slice2``) and +325.9 ps (``u_slice3``) in
``func`` at SS, and its worst hold slack as +54.8 ps (``u_slice2``) at FF, so no register is
added.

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
pins in each placement (``scripts/flat_timing.sh`` in ``make signoff``, run
F18, commit ``3ab260d``, release 1.2). Every figure across the slice
boundaries is positive but one. The fragment inputs of ``u_slice3`` read
-35.6 ps in ``func`` at SS (``frag3_depth[129]`` into its port register),
because that bit runs through three wire repeaters at the top (164 ps) and
the input budget counts from the mean arrival over the registers of both
levels, 49 ps after that register's clock. The one set of budgets therefore
misses in one placement, and the miss stands open. The next thinnest in
setup are the hub inputs of ``u_slice1`` (+16.0 ps, the broadcast fill data
into ``u_miss.store_wr_data``) and the fragment inputs of ``u_slice1``
(+29.9 ps). In hold at FF the thinnest are the fragment inputs of
``u_slice0`` (+16.8 ps in ``func``, +16.2 ps in ``shift``). In ``shift``
every setup slack through the slice pins is at least +3,384 ps, so only
hold is listed there. Release 1.1 (run F17) read +36.8 ps and +23.4 ps for
the thinnest setup and hold across the slice pins, and release 1.0 (run F8)
+66.5 ps and +24.6 ps. The four tables
below are generated from flat timing's port-group reports by
``scripts/budget_tables.py``.

.. list-table:: Worst slack (ps) through each slice pin group, ``func`` at SS, run F18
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
     - +52.0
     - +219.5
     - +166.9
     - +39.9
     - +246.7
     - +42.6
     - +319.8
   * - ``u_slice0``, hold
     - +46.2
     - +292.3
     - +189.6
     - +91.4
     - +61.8
     - +152.4
     - +199.2
   * - ``u_slice1``, setup
     - +29.9
     - +151.2
     - +78.9
     - +16.0
     - +195.5
     - +44.8
     - +222.2
   * - ``u_slice1``, hold
     - +88.4
     - +349.4
     - +267.6
     - +181.4
     - +108.6
     - +123.9
     - +283.2
   * - ``u_slice2``, setup
     - +68.2
     - +183.2
     - +127.8
     - +34.5
     - +326.9
     - +49.9
     - +385.4
   * - ``u_slice2``, hold
     - +69.7
     - +326.9
     - +227.8
     - +126.3
     - +77.5
     - +146.6
     - +141.7
   * - ``u_slice3``, setup
     - -35.6
     - +183.2
     - +98.5
     - +19.1
     - +285.0
     - +42.9
     - +325.9
   * - ``u_slice3``, hold
     - +70.5
     - +319.9
     - +225.7
     - +106.4
     - +64.8
     - +135.8
     - +189.7

.. list-table:: Worst slack (ps) through each slice pin group, ``func`` at FF, run F18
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
     - +279.6
     - +386.8
     - +312.6
     - +430.2
     - +561.0
     - +226.3
     - +606.1
   * - ``u_slice0``, hold
     - +16.8
     - +148.7
     - +94.3
     - +41.8
     - +26.2
     - +80.3
     - +91.8
   * - ``u_slice1``, setup
     - +249.4
     - +346.0
     - +269.1
     - +434.7
     - +537.8
     - +219.5
     - +528.3
   * - ``u_slice1``, hold
     - +35.0
     - +184.3
     - +145.4
     - +68.1
     - +38.1
     - +64.8
     - +151.4
   * - ``u_slice2``, setup
     - +287.4
     - +357.2
     - +302.9
     - +407.9
     - +627.9
     - +223.8
     - +648.5
   * - ``u_slice2``, hold
     - +31.4
     - +172.3
     - +118.8
     - +46.2
     - +34.7
     - +74.3
     - +54.8
   * - ``u_slice3``, setup
     - +206.1
     - +368.0
     - +266.4
     - +394.4
     - +601.4
     - +225.4
     - +610.7
   * - ``u_slice3``, hold
     - +22.3
     - +166.9
     - +118.5
     - +35.4
     - +30.1
     - +74.5
     - +85.9

.. list-table:: Worst slack (ps) through each slice pin group, ``shift`` at SS, run F18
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
     - +45.9
     - +292.6
     - +189.9
     - +91.4
     - +61.8
     - +152.2
     - +199.2
   * - ``u_slice1``, hold
     - +88.1
     - +349.7
     - +267.9
     - +181.4
     - +108.6
     - +123.6
     - +283.2
   * - ``u_slice2``, hold
     - +69.4
     - +327.2
     - +228.1
     - +126.3
     - +77.5
     - +146.3
     - +141.7
   * - ``u_slice3``, hold
     - +70.2
     - +320.2
     - +226.0
     - +106.4
     - +64.8
     - +135.5
     - +189.7

.. list-table:: Worst slack (ps) through each slice pin group, ``shift`` at FF, run F18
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
     - +16.2
     - +149.3
     - +94.9
     - +41.8
     - +26.2
     - +79.7
     - +91.8
   * - ``u_slice1``, hold
     - +34.4
     - +184.9
     - +146.0
     - +68.1
     - +38.1
     - +64.2
     - +151.4
   * - ``u_slice2``, hold
     - +30.8
     - +172.9
     - +119.4
     - +46.2
     - +34.7
     - +73.7
     - +54.8
   * - ``u_slice3``, hold
     - +21.7
     - +167.5
     - +119.1
     - +35.4
     - +30.1
     - +73.9
     - +85.9
