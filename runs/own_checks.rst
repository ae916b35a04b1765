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

Cell count by kind
------------------

``scripts/cell_count.tcl`` (``make cell-count``, and ``cell-count`` in the
own checks of ``scripts/signoff.sh``) reads the ECO databases of both levels,
or the ones that ``CELL_COUNT_SLICE`` and ``CELL_COUNT_TOP`` name, and counts
the placed standard cells of each level by kind, with their area (master
width x height). Fill, decap, tap cells, end caps and macros, the four slices
at the top among them, are left out, as in sign-off's ``placed_cells``. The
flat total of four slices and the top is held to 4 x the slice's
``placed_cells`` max + the top's, read from the ``[[goal]]`` tables of
``signoff/dtu_slice.limits.toml`` and ``signoff/dtu_top.limits.toml``
(20,500 and 26,000, so 108,000). A missing or unreadable database, a missing
goal or a level without cells fails. The tables go to
``build/reports/cell_count.txt``.

Kinds, the first match winning: clock tree (a buffer or inverter that drives
a clock net, and ``clkbuf``, ``clkload``, ``delaybuf``, ``clkdelay``,
``regclk``, ``gatedelay`` names), hold (``hold<N>``), ECO (``eco*``, the
slice ECO's ``eco_hold_<N>``), port (``input<N>``, ``output<N>``),
design-rule repair (``place``, ``load_slew``, ``wire``, ``max_cap``,
``max_length``, ``fanout`` with a number), setup repair (``rebuffer``,
``split``, ``clone``, with or without a number, since run F11's top ECO named
one buffer plain ``split``), logic (``_<N>_``, names with ``.`` or
``$``, and the tie cells) and other. The tie cells of ``repair_tie_fanout``
are named after their load with a number (``u_slice1_11252``,
``u_xlat.g_way\[0\].u_ram.u_macro_11294``), so they are found by their
master and counted as logic: none in the slice, 142 at the top (2 TIEHI, 140
TIELO). The top ECO's own buffers (``regclk_delay_<N>``, ``gatedelay_*``)
drive clock nets and count as clock tree; its repair passes name their
buffers ``hold<N>``, ``place<N>`` and so on, so the top's ECO row is 0.

Run F9 (release 1.0, its ECO databases), the "before" table of the area
recovery. Cells and um2:

.. list-table::
   :header-rows: 1

   * - kind
     - slice cells
     - slice um2
     - top cells
     - top um2
   * - clock tree
     - 527
     - 122.9
     - 503
     - 117.3
   * - hold
     - 5,574
     - 406.4
     - 3,950
     - 288.0
   * - ECO
     - 399
     - 29.1
     - 0
     - 0.0
   * - port
     - 933
     - 68.2
     - 1,955
     - 142.8
   * - design-rule repair
     - 537
     - 69.8
     - 4,531
     - 491.4
   * - setup repair
     - 4
     - 0.3
     - 10
     - 0.7
   * - logic
     - 15,919
     - 2,591.7
     - 18,015
     - 2,815.7
   * - other
     - 0
     - 0.0
     - 0
     - 0.0
   * - total
     - 23,893
     - 3,288.5
     - 28,964
     - 3,855.9

The totals are sign-off's ``placed_cells`` of F9, and the areas agree with
its ``cell_area_um2`` (3,288.49 and 3,855.91 in ``runs/signoff.csv``). In
the slice, design-rule repair is 458 ``place``,
61 ``load_slew`` and 18 ``wire`` buffers; at the top 3,522 ``place``, 461
``load_slew`` and 548 ``wire`` buffers, and two more ``wire`` buffers drive
clock nets and count as clock tree. Nothing fell into other on either level,
nor on F9's ``global_place``, ``repair``, ``cts_repair``, ``global_route``
and ``eco_route`` databases.

Bad input: F9's databases, which are over the new limit::

   flat: 4 x 23893 + 28964 = 124536 cells, limit 4 x 20500 + 26000 = 108000
   CELL COUNT FAIL: flat 124536 cells over the limit of 108000

Bad input: F9's slice with the top's path pointing at a missing file
(``CELL_COUNT_TOP=/tmp/cc/missing/eco.odb``); the slice's table is printed,
then::

   CELL COUNT FAIL: dtu_top: no database /tmp/cc/missing/eco.odb

Both exited with status 1. A copy of the script in a test tree whose top
limits had no ``placed_cells`` goal, with the slice's path on a file that is
not a database, failed with
``CELL COUNT FAIL: dtu_slice: /tmp/cc/junk.odb cannot be read (database file
is not an OpenDB Database); dtu_top: no single placed_cells max in ...``.
F9's ``repair`` databases (before the clock tree) passed with
``CELL COUNT PASS: flat 93592 cells, limit 108000`` and status 0.
