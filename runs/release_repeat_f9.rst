Release repeat F9
=================

Run F9 repeats the release from a fresh clone of the release commit
``7684db5``, whose flow and design files are those of ``aa78811``. In a new
clone with an empty build folder and 8 flow threads it ran ``make signoff``
(172 min 59 s) and then ``make handoff RUN_NAME=F9`` (7 min 23 s). The
slice's stages took 31 min, the top's 113 min (47 min in the route stage,
23 min in the ECO's reroute), the top's sign-off 20 min and the project's
checks 9 min. Afterwards ``signoff run --release`` ran on F9's build, one
level after the other (7 min and 20 min), as it had on F8's.

Verdicts
--------

::

    SIGNOFF PASS dtu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dtu_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
    sign-off: nothing failed
    handoff: views written to build/handoff (run F9, commit 7684db5)

The release runs on F9's build (``--out build/signoff/rel_dtu_slice`` and
``rel_dtu_top``)::

    SIGNOFF PASS dtu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dtu_top: 31 passed; not applicable: frozen, antenna, rebuilt

Every project check passed: the four-state run (``FOURSTATE PASS``), the
floorplan checks of both levels, scan shift through every chain
(``SCAN PASS``), total IR drop (1.91% on VDD and 2.18% on VSS against 3%)
and flat timing. ``--record`` wrote the same 14 figures to
``runs/signoff.csv`` that F8 had written, so the clone's checkout was
unchanged after the run.

Against the README
------------------

Every figure that the README takes from F8 reads the same in F9. Of the 83
figures in the slice's sign-off report and the 88 in the top's, only the
RTL simulation time differs (5.25 s and 5.62 s for the slice, 5.47 s and
5.56 s for the top).

.. list-table::
   :header-rows: 1

   * - figure
     - README (F8)
     - F9
   * - setup at SS, slice and top (ps)
     - +10.48, +35.85
     - +10.48, +35.85
   * - hold at FF, slice, top func, top shift (ps)
     - +7.62, +8.17, +8.01
     - +7.62, +8.17, +8.01
   * - flat timing, func SS setup, FF hold (ps)
     - +13.89, +8.17
     - +13.89, +8.17
   * - flat timing, shift SS setup, FF hold (ps)
     - +444.18, +8.01
     - +444.18, +8.01
   * - thinnest setup and hold across a slice boundary (ps)
     - +66.45, +24.60
     - +66.45, +24.60
   * - port skew at SS, slice and top (ps)
     - 47.5, 30.0
     - 47.5, 30.0
   * - clock-pin slew at TT, slice and top (ps)
     - 25.5, 42.2
     - 25.5, 42.2
   * - IR drop, top VDD and VSS; total
     - 1.54%, 1.85%; 1.91%, 2.18%
     - 1.54%, 1.85%; 1.91%, 2.18%
   * - standard cells after the ECO, slice and top
     - 23,893, 28,964
     - 23,893, 28,964
   * - cell area, slice and top (um2)
     - 3,288.5, 3,855.9
     - 3,288.5, 3,855.9
   * - synthesis cells, slice and top
     - 17,093, 19,962
     - 17,093, 19,962
   * - coverage, top lines and branches
     - 99.6%, 99.4%
     - 99.6%, 99.4%
   * - mutants caught, top and slice
     - 28 of 30 and 19 of 20; 28 of 30 and 20 of 20
     - the same
   * - DRC, judged markers of the top
     - 0 (126,854 stock markers)
     - 0 (126,854 stock markers)
   * - power, top with four slices
     - 215.1 mW
     - 215.1 mW
   * - samples per clock, gate-level workload on the final top netlist
     - 32.000
     - 32.000

The throughput line is ``FIGURE samples_per_clock 32.000``, the first line
of ``gatesim/final/run.test=workload.seed1.log`` in the top's sign-off
folder of F9.

Databases and views
-------------------

F9's build was compared with F8's file by file, over every database,
netlist, SPEF, Liberty, LEF, DEF, GDS, SDC, pin-order and report file of
both levels, the hand-off folder and the sign-off folders (513 files). The
comparison was a scratch script outside the repository:

* 290 files are identical byte for byte, among them every ``.odb`` of both
  levels (``eco.odb`` of the top has MD5 ``1df94378a7d5404e23b1167bbf4004da``
  in both), every netlist, Liberty view and LEF, and ``dtu_top.pins``.
* 223 files differ only in the date that the writer stamps into them
  (the ``*DATE`` line of a SPEF, the date records of a GDS stream, the date
  line of a generated SDC) or in the clone's path. The GDS files of both
  levels, in the flow's build and in the hand-off folder, have the same
  MD5 sum once their date records are zeroed.
* 9 files differ in content: the two sign-off reports (the simulation time
  above), six of the simulator's build notes, and the hand-off manifest,
  which names F9 and ``7684db5`` where F8's named F8 and ``aa78811``.

The flat timing reports of the hand-off (summaries, worst paths, crossing
paths and the slack per slice pin group, 16 files) are identical to F8's,
so the budget tables in ``doc/budgets.rst`` and the excerpt in
``runs/flat_timing_f8.rst`` stand for F9 as well.

Pin order
---------

``make handoff`` wrote 1,975 pins to ``build/handoff/dtu_top.pins`` and
found the file equal to the committed ``handoff/dtu_top.pins``. The top's
floorplan check, which holds the pins to the crossbar's order, passed in the
same run.

Not compared
------------

The sign-off folders' logs and the simulator's object files were not
compared. The repeat ran on the same machine and tools as F8, so it shows
that the build repeats from a clean checkout, not that it repeats on another
host.
