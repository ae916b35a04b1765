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
drives it from a register of its write-back join. Flat timing of run F20
reads its worst setup slack as +321.9 ps (``u_slice0``), +227.0 ps
(``u_slice1``), +392.3 ps (``u_slice2``) and +327.1 ps (``u_slice3``) in
``func`` at SS, and its worst hold slack as +50.6 ps (``u_slice2``) at FF, so no register is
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
F20, commit ``e4060e0``, release 1.2). Every figure across the slice
boundaries is positive. The thinnest in setup are the hub inputs of
``u_slice3`` (+4.5 ps, the broadcast fill data) and of ``u_slice2``
(+19.5 ps). The fragment inputs of ``u_slice3`` read +30.9 ps, because the
top's ECO repairs the fragment inputs 70 ps inside their budget: the slice's
view gives one setup value a pin, whatever the slew there. In hold at FF
the thinnest are the fragment inputs of ``u_slice0`` (+16.2 ps in ``func``,
+15.9 ps in ``shift``). In ``shift`` every setup slack through the slice
pins is far positive, so only hold is listed there. Release 1.1 (run F17)
read +36.8 ps and +23.4 ps for the thinnest setup and hold across the slice
pins, and release 1.0 (run F8) +66.5 ps and +24.6 ps. The four tables
below are generated from flat timing's port-group reports by
``scripts/budget_tables.py``.

.. list-table:: Worst slack (ps) through each slice pin group, ``func`` at SS, run F20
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
     - +51.2
     - +219.9
     - +167.9
     - +46.5
     - +221.9
     - +41.8
     - +321.9
   * - ``u_slice0``, hold
     - +44.9
     - +293.2
     - +190.5
     - +89.0
     - +60.2
     - +151.2
     - +196.4
   * - ``u_slice1``, setup
     - +40.4
     - +151.6
     - +77.9
     - +22.7
     - +193.5
     - +42.9
     - +227.0
   * - ``u_slice1``, hold
     - +87.1
     - +350.4
     - +271.1
     - +180.8
     - +110.2
     - +122.6
     - +278.5
   * - ``u_slice2``, setup
     - +67.3
     - +183.4
     - +129.8
     - +19.5
     - +325.2
     - +50.2
     - +392.2
   * - ``u_slice2``, hold
     - +68.3
     - +328.1
     - +228.8
     - +123.1
     - +79.1
     - +144.6
     - +135.5
   * - ``u_slice3``, setup
     - +30.9
     - +185.7
     - +54.0
     - +4.5
     - +278.2
     - +42.0
     - +327.1
   * - ``u_slice3``, hold
     - +68.8
     - +319.1
     - +231.6
     - +102.4
     - +68.5
     - +132.8
     - +187.6

.. list-table:: Worst slack (ps) through each slice pin group, ``func`` at FF, run F20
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
     - +289.8
     - +386.9
     - +318.9
     - +461.1
     - +548.0
     - +226.1
     - +607.6
   * - ``u_slice0``, hold
     - +16.2
     - +149.1
     - +94.7
     - +40.1
     - +26.3
     - +81.5
     - +89.8
   * - ``u_slice1``, setup
     - +266.4
     - +346.0
     - +268.2
     - +439.4
     - +536.0
     - +218.6
     - +531.5
   * - ``u_slice1``, hold
     - +34.4
     - +184.7
     - +145.5
     - +67.3
     - +39.4
     - +64.2
     - +148.1
   * - ``u_slice2``, setup
     - +286.5
     - +356.9
     - +303.9
     - +394.5
     - +625.1
     - +224.3
     - +652.7
   * - ``u_slice2``, hold
     - +30.6
     - +173.2
     - +119.3
     - +43.8
     - +37.0
     - +70.3
     - +50.6
   * - ``u_slice3``, setup
     - +254.2
     - +368.9
     - +241.3
     - +381.3
     - +596.4
     - +225.0
     - +611.9
   * - ``u_slice3``, hold
     - +21.4
     - +166.6
     - +122.3
     - +32.9
     - +33.2
     - +72.7
     - +84.2

.. list-table:: Worst slack (ps) through each slice pin group, ``shift`` at SS, run F20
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
     - +44.7
     - +293.4
     - +190.7
     - +89.0
     - +60.2
     - +151.0
     - +196.4
   * - ``u_slice1``, hold
     - +86.9
     - +350.6
     - +271.3
     - +180.8
     - +110.2
     - +122.4
     - +278.5
   * - ``u_slice2``, hold
     - +68.1
     - +328.3
     - +229.0
     - +123.1
     - +79.1
     - +144.4
     - +135.5
   * - ``u_slice3``, hold
     - +68.6
     - +319.3
     - +231.8
     - +102.4
     - +68.5
     - +132.6
     - +187.6

.. list-table:: Worst slack (ps) through each slice pin group, ``shift`` at FF, run F20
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
     - +15.9
     - +149.4
     - +95.0
     - +40.1
     - +26.3
     - +81.2
     - +89.8
   * - ``u_slice1``, hold
     - +34.1
     - +185.0
     - +145.8
     - +67.3
     - +39.4
     - +63.9
     - +148.1
   * - ``u_slice2``, hold
     - +30.4
     - +173.5
     - +119.6
     - +43.8
     - +37.0
     - +70.0
     - +50.6
   * - ``u_slice3``, hold
     - +21.1
     - +166.9
     - +122.6
     - +32.9
     - +33.2
     - +72.4
     - +84.2
