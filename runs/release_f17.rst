Release 1.1, run F17
====================

Run F17 is ``make signoff`` in a fresh clone of ``2d5cbb9`` with an empty
build folder and 8 flow threads. It took 174 min 59 s, beside the top
stages and sign-off of run F16 (at lower priority) and the CI run C33 for
about half of that time. The slice's stages took 40 min to its GDS, 6.5 min
of them in the new stage that routes nets against supply shapes again. The
slice's sign-off ran beside the top's stages, the top's sign-off took
22.5 min and the project's checks 12 min. Both levels signed off, and every
project check passed::

    SIGNOFF PASS dtu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dtu_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
    FOURSTATE PASS (96 packets, checked until 4573000 ns)
    check_floorplan dtu_slice: PASS
    check_floorplan dtu_top: PASS
    SCAN PASS
    TOTAL IR PASS
    flat timing (top): nothing failed
    CELL COUNT PASS: flat 100998 cells, limit 108000
    sign-off: nothing failed

The slice's ECO databases up to the reroute equal those of F16 (same MD5
sum). The new stage found ``frag_tile[20]`` against VDD in its first round
and nothing in its second, as it had on F16's database, and the slice's
routing check passed (``0 violations``, ``0 shorts``). The slice's slack,
cell and area figures equal F16's. The top's differ a little from F16's,
because the slice's timing views changed with that one wire and the top's
placement reads them.

Release runs
------------

On F17's build ``signoff run --release`` ran on the slice (5 min 46 s) and
then on the top (14 min 5 s), with ``--out build/signoff/rel_dtu_slice``
and ``rel_dtu_top``. Beside them ``make handoff RUN_NAME=F17`` (9 min
47 s) wrote the views, found the committed pin order equal to the layout's
and passed flat timing, whose port-group reports give the tables of the
budgets document::

    SIGNOFF PASS dtu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dtu_top: 31 passed; not applicable: frozen, antenna, rebuilt
    handoff: views written to build/handoff (run F17, commit 2d5cbb9)

``--record`` in ``make signoff`` wrote the 27 figures of both levels to
``runs/signoff.csv``, which the release runs then compared (``record``,
15 of 15 items in the slice, 16 of 16 at the top).

1.0 against 1.1
---------------

Release 1.0 is run F9 (the repeat of F8 from the release commit
``7684db5``). Setup is read at SS and hold at FF, both with extracted
parasitics; the flat figures are those of ``scripts/flat_timing.sh``.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (F9)
     - 1.1 (F17)
     - goal of 1.1
   * - placed cells, slice
     - 23,893
     - 18,929
     - at most 20,500
   * - placed cells, top
     - 28,964
     - 25,282
     - at most 26,000
   * - placed cells, flat (four slices and the top)
     - 124,536
     - 100,998
     - at most 108,000
   * - cell area, slice (um2)
     - 3,288.5
     - 2,951.7
     - at most 3,100
   * - cell area, top (um2)
     - 3,855.9
     - 3,620.8
     - at most 3,650
   * - power, slice (mW)
     - 38.27
     - 38.12
     - at most 38.3
   * - power, top with four slices (mW)
     - 215.13
     - 214.52
     - at most 215.2
   * - setup WNS, slice / top / flat ``func`` (ps)
     - +10.48 / +35.85 / +13.89
     - +6.62 / +29.38 / +14.70
     - at least 0
   * - hold WNS at FF, slice / top / flat (ps)
     - +7.62 / +8.01 / +8.01
     - +1.83 / +6.34 / +6.34
     - at least 0
   * - thinnest setup / hold across a slice boundary, flat (ps)
     - +66.45 / +24.60
     - +36.78 / +23.43
     - at least 0
   * - static IR drop, top plus slice, VDD / VSS
     - 1.91% / 2.18%
     - 1.78% / 2.08%
     - at most 3%
   * - port skew at SS, slice / top (ps)
     - 47.5 / 30.0
     - 45.0 / 24.0
     - at most 50
   * - ``make signoff`` run time
     - 172 min 59 s
     - 174 min 59 s
     - --

Cells by kind, from ``make cell-count`` on the ECO databases:

.. list-table::
   :header-rows: 1

   * - kind
     - slice 1.0
     - slice 1.1
     - top 1.0
     - top 1.1
   * - logic from synthesis
     - 15,919
     - 15,919
     - 18,015
     - 17,272
   * - hold cells
     - 5,574
     - 922
     - 3,950
     - 1,363
   * - ECO hold cells
     - 399
     - 84
     - 0
     - 0
   * - port buffers
     - 933
     - 933
     - 1,955
     - 1,955
   * - clock tree
     - 527
     - 531
     - 503
     - 524
   * - design-rule repair
     - 537
     - 537
     - 4,531
     - 4,163
   * - setup repair
     - 4
     - 3
     - 10
     - 5
   * - total
     - 23,893
     - 18,929
     - 28,964
     - 25,282
   * - area (um2)
     - 3,288.5
     - 2,951.7
     - 3,855.9
     - 3,620.8

Setup and hold
--------------

Both levels keep less setup slack than in 1.0. The slice's worst path is
inside it, ``data_forward`` to ``u_depth.test_row[142]`` (+6.62 ps). The
top's is an output path, ``u_l2_wr.g_join[3].u_join.half_data[88]`` to
``scan_out[16]`` in ``func`` (+29.38 ps), and its worst path between
registers runs from ``u_xlat.op_stage[2]`` to ``u_xlat.rsp_ppn[61]``
(+33.86 ps). Flat
timing's worst setup path is 0.81 ps better than in 1.0. The thinnest setup
path across a slice boundary, a fragment input of ``u_slice1``
(``frag1_depth[100]``, +36.78 ps in ``func`` at SS), lost 29.7 ps against
1.0, where the thinnest was a scan input. The hold cells that the flow now
puts at the slice's port registers sit on those paths (see the plan, Hold
repair), and this run did not measure how much of the loss is theirs.

The slice's hold WNS is +1.83 ps at FF in ``shift`` (``scan_en`` to
``u_miss.fill_ppn[17]``) and +2.78 ps in ``func`` (``frag_depth[126]`` to
``u_frag_in.port_packet[126]``), against +7.62 ps in 1.0. The top's is
+6.34 ps (``reg_wdata[15]`` into ``u_regs.host_wdata[15]``).

Not run
-------

The release was not repeated from a second clone, so F17 has no repeat
such as F9 was for 1.0. The CI sequence passed at ``2a7af2d`` (C33) and at
``0ff5740`` (C34), whose flow, design and constraints equal ``2d5cbb9``'s.
