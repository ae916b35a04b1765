Own checks on bad inputs
========================

Each check of our own was run once on an input that must fail it. The inputs
were made outside the repository and are described here.

Floorplan check on a final or placed database
---------------------------------------------

``make check-floorplan-level`` runs ``scripts/check_floorplan.tcl`` on one
level and stage (``CHECK_STAGE``, ``placed`` by default, ``eco`` or ``final``
in ``make signoff``). It covers utilization, SLVT share, the channel between
the slice columns, keep-outs, pin sides and order, macro orientation, scan
chains and layers. Fill and decap cells are left out of the utilization.

Good inputs: the slice's routed database of run E1 passed (60,786 checks,
utilization 62.1%, SLVT 8.6%), and the top's placement of run G3 passed
(39,037 checks, utilization 66.7%, SLVT 2.8%).

Bad input: G3's placement with S2 and S3 moved 1 um east and every RVT cell
that has an SLVT twin swapped to it::

   utilization 66.7%, 26486 cells, SLVT 40.5%
   39087 checks, 4 faults
   SLVT at 40.5% of cells
   PHY_EDGE_ROW_696_3_Left_2580 sits in the keep-out of u_slice2
   place3942 sits in the keep-out of u_slice3
   channel between slice columns is 12.81 um

The check also holds the hand-off's pin order (``handoff/dtu_top.pins``,
written by ``handoff/pin_order.tcl``) to the layout and to the crossbar's
order: every pin listed once, on its edge, layer and position, and the south
edge in the crossbar's order. On T20's routed database it passed (141,417
checks). With two pins of ``frag0_depth`` swapped in the file
(``tests/faults/pin_order_swapped.patch``) it failed::

   141417 checks, 3 faults
   pin order file: frag0_depth[1] is not at 3.728 0.096
   pin order file: frag0_depth[0] is not at 3.856 0.096
   pin order file: the south edge is not in the crossbar's order

Total static IR drop
--------------------

``scripts/total_ir.sh`` adds the worst percentage drop of each rail at the
top and in the slice, from the sign-off runs of the two levels, and holds the
sum to 3%. Test folders held copies of the slice's IR logs of run F1:

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - slice and top logs both at 0.68% (VDD) and 0.67% (VSS)
     - pass, 1.36% and 1.34%
   * - both logs edited to 2.50%
     - fail, ``TOTAL IR FAIL: VDD, VSS over 3% for top and slice together``
   * - top folder missing
     - fail, ``TOTAL IR FAIL: top: no sign-off folder``

Not measured
------------

The SDC sets no transition limit on clock paths, so there is no clock slew
check of our own. Sign-off's electrical check still holds every pin,
clock pins included, to the Liberty limits.

Flat timing
-----------

``scripts/flat_timing.sh`` reads the netlists of both levels, links
``dtu_top``, and reads the top's SPEF and the slice's SPEF once for each
copy (``read_spef -path u_sliceN``), one session for each corner and mode
(SS and FF, ``func`` and ``shift``). It fails on a missing input, an
unlinked module, a SPEF line that is not read, a driver without parasitics,
or a negative slack. ``scripts/flat_timing.sh slice`` runs the same script on
the slice alone, which tests its timing part against the slice's sign-off.

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - the top today (no ``final.v`` or ``final.spef``)
     - fail, ``missing input build/dtu_top/final.v``
   * - slice of run E1 alone, ``func`` at SS and FF
     - pass, setup +9.37 ps (sign-off +9.77), hold +0.20 ps (sign-off +0.198)
   * - slice of run R11 alone, ``func``
     - pass, setup +4.95 ps at SS, hold +5.93 ps at FF
   * - R11's netlist with the SPEF from before its ECO
     - fail, 66 drivers without parasitics and ``Warning 1651`` on SPEF lines

Flat timing of the top has not run, since the top is not routed.

Changes after the first make signoff run
----------------------------------------

Two checks failed in run M1 on faults of their own, and were changed:

- ``scripts/check_floorplan.tcl`` took the filler cells that the top's fill
  stage puts in the channel between the slice columns for logic. Filler and
  decap cells are now left out there, as buffers and taps already were. Its
  failure on a channel of 12.81 um is unchanged.
- ``scripts/flat_timing.sh`` counted 130 drivers without parasitics, each an
  unused macro output or an unread input port, whose nets have no load and
  no wire. They are now listed apart as "no load" and not counted. A driver
  with a load and no parasitics still fails the run, as the mismatched SPEF
  above showed with 66 drivers; that case was not run again after the change.
