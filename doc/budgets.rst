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
drives it from a register of its write-back join. Flat timing of run F8
reads its worst setup slack as +276.6 ps (``u_slice0``), +259.4 ps
(``u_slice1``), +413.5 ps (``u_slice2``) and +330.2 ps (``u_slice3``) in
``func`` at SS, and its worst hold slack as +51.2 ps (``u_slice2``) at FF, so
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
pins in each placement (``scripts/flat_timing.sh``, run F8, commit
``aa78811``; its repeat F9 wrote the same reports). Every figure across the slice boundaries is positive, so the
one set of budgets holds in all four placements. The thinnest are the scan
input of ``u_slice0`` in ``func`` at SS (+66.5 ps, ``scan_in[1]`` into a
fragment port register) and, in hold at FF, the fragment inputs of
``u_slice3`` (+25.0 ps in ``func``, +24.6 ps in ``shift``) and the hub
outputs of ``u_slice0`` and ``u_slice1`` (+27.1 and +28.2 ps, the reduction
into the bounds registers). In ``shift`` every setup slack through the slice
pins is at least +3,685 ps, so only hold is listed there. The flat design's
worst setup path in F8, +13.89 ps in ``func`` at SS, lies inside
``u_slice3`` and crosses no slice pin. The four tables
below are generated from flat timing's port-group reports by
``scripts/budget_tables.py``.

.. list-table:: Worst slack (ps) through each slice pin group, ``func`` at SS, run F8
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
     - +115.8
     - +193.1
     - +189.7
     - +130.0
     - +180.4
     - +66.5
     - +276.6
   * - ``u_slice0``, hold
     - +67.0
     - +305.8
     - +199.6
     - +140.2
     - +88.9
     - +149.3
     - +248.0
   * - ``u_slice1``, setup
     - +141.7
     - +160.1
     - +126.7
     - +101.0
     - +166.4
     - +112.8
     - +259.4
   * - ``u_slice1``, hold
     - +90.2
     - +342.2
     - +273.5
     - +137.3
     - +128.3
     - +142.1
     - +270.5
   * - ``u_slice2``, setup
     - +96.6
     - +216.0
     - +168.1
     - +295.9
     - +341.8
     - +139.7
     - +413.5
   * - ``u_slice2``, hold
     - +81.1
     - +292.2
     - +227.7
     - +127.1
     - +90.2
     - +136.6
     - +127.2
   * - ``u_slice3``, setup
     - +109.4
     - +215.6
     - +154.9
     - +199.6
     - +256.8
     - +91.3
     - +330.2
   * - ``u_slice3``, hold
     - +64.4
     - +293.4
     - +226.7
     - +99.9
     - +86.4
     - +178.2
     - +199.9

.. list-table:: Worst slack (ps) through each slice pin group, ``func`` at FF, run F8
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
     - +298.8
     - +366.6
     - +342.1
     - +479.7
     - +537.5
     - +229.7
     - +565.7
   * - ``u_slice0``, hold
     - +35.2
     - +166.4
     - +98.7
     - +77.4
     - +27.1
     - +78.4
     - +128.3
   * - ``u_slice1``, setup
     - +304.1
     - +335.7
     - +299.2
     - +436.9
     - +537.2
     - +261.5
     - +548.1
   * - ``u_slice1``, hold
     - +53.8
     - +191.1
     - +148.8
     - +70.6
     - +28.2
     - +85.8
     - +142.9
   * - ``u_slice2``, setup
     - +276.3
     - +376.6
     - +327.0
     - +556.4
     - +644.8
     - +280.7
     - +650.3
   * - ``u_slice2``, hold
     - +41.9
     - +159.1
     - +119.1
     - +51.2
     - +37.5
     - +70.6
     - +51.2
   * - ``u_slice3``, setup
     - +299.6
     - +374.5
     - +299.6
     - +502.7
     - +583.1
     - +249.9
     - +605.0
   * - ``u_slice3``, hold
     - +25.0
     - +160.8
     - +120.0
     - +36.6
     - +37.7
     - +101.2
     - +92.0

.. list-table:: Worst slack (ps) through each slice pin group, ``shift`` at SS, run F8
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
     - +66.0
     - +306.8
     - +200.7
     - +140.2
     - +88.9
     - +148.2
     - +248.0
   * - ``u_slice1``, hold
     - +89.2
     - +343.2
     - +274.5
     - +137.3
     - +128.3
     - +141.1
     - +270.5
   * - ``u_slice2``, hold
     - +80.1
     - +293.2
     - +228.7
     - +127.1
     - +90.2
     - +135.6
     - +127.2
   * - ``u_slice3``, hold
     - +63.4
     - +294.4
     - +227.7
     - +99.9
     - +86.4
     - +177.2
     - +199.9

.. list-table:: Worst slack (ps) through each slice pin group, ``shift`` at FF, run F8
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
     - +34.8
     - +166.8
     - +99.1
     - +77.4
     - +27.1
     - +78.0
     - +128.3
   * - ``u_slice1``, hold
     - +53.4
     - +191.5
     - +149.2
     - +70.6
     - +28.2
     - +85.4
     - +142.9
   * - ``u_slice2``, hold
     - +41.5
     - +159.5
     - +119.5
     - +51.2
     - +37.5
     - +70.2
     - +51.2
   * - ``u_slice3``, hold
     - +24.6
     - +161.2
     - +120.4
     - +36.6
     - +37.7
     - +100.8
     - +92.0
