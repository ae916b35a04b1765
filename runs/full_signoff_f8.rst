Signing run F8
==============

Run F8 is ``make signoff`` in a fresh clone of ``aa78811``, with an empty
build folder and 8 flow threads. It rebuilt both levels from synthesis to
GDS, the ECOs included, ran ``signoff`` on both levels with ``--record`` and
then the project's own checks. It took 180 min 59 s (real): the slice's
stages 32 min, the top's 121 min (51 of them in the route stage with its
detour step, 25 in the ECO's reroute and 22 in the two last hold sessions),
the top's sign-off 19 min and the project's checks 9 min. The slice's
sign-off ran beside the top's stages.

Its flow up to the top's global routing is F5's, and its databases from
there on are byte for byte those of run P12 (``eco.odb`` of the top has the
same MD5 sum), which ran the same commit on a copy of F5's build.

Verdicts
--------

Both levels signed off, the outline goals included::

    SIGNOFF PASS dtu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dtu_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

Every project check passed::

    --- fourstate passed          FOURSTATE PASS (96 packets, checked until 4573000 ns)
    --- floorplan-slice passed    check_floorplan dtu_slice: PASS
    --- floorplan-top passed      check_floorplan dtu_top: PASS
    --- scan-shift passed         SCAN PASS
    --- total-ir passed           TOTAL IR PASS
        rail     top %   slice %   total %   limit %
        VDD       1.54      0.37      1.91      3.00  ok
        VSS       1.85      0.33      2.18      3.00  ok
    --- flat-timing passed        flat timing (top): nothing failed
    sign-off: nothing failed

Sign-off's gate-level run of the workload on the final top netlist, with the
slices' netlists in it, printed ``FIGURE samples_per_clock 32.000``
(``gatesim/final/run.test=workload.seed1.log`` in the top's sign-off
folder). The power figure, 215.1 mW for the top with its slices, comes from
the activity of that workload run (``test=workload``) in ``func``, read at
TT without cell delays.

Timing, per level, mode and corner (ps)
---------------------------------------

Setup is read at SS and hold at SS and FF, each with extracted parasitics.
T20 is the last top before the closure work, F3 the last clean run before
this one.

.. list-table::
   :header-rows: 1

   * - level, mode
     - setup SS, F8
     - setup SS, F3
     - setup SS, T20
     - hold SS, F8
     - hold FF, F8
     - hold FF, F3
     - hold FF, T20
   * - slice, func
     - +10.48
     - +10.48
     - +10.48
     - +26.71
     - +7.62
     - +7.62
     - +7.62
   * - slice, shift
     - +4,360
     - +4,360
     - +4,360
     - +21.55
     - +7.62
     - +7.62
     - +7.62
   * - top, func
     - +35.85
     - +9.30
     - +8.3
     - +26.62
     - +8.17
     - +8.62
     - +7.8
   * - top, shift
     - +458.0
     - +445.4
     - +373.7
     - +9.68
     - +8.01
     - +7.99
     - +5.6
   * - flat, func
     - +13.89
     - +0.85
     - +7.57
     - +26.62
     - +8.17
     - +7.09
     - +7.82
   * - flat, shift
     - +444.18
     - +434.89
     - +364.46
     - +9.68
     - +8.01
     - +7.09
     - +5.58

No margin was given away. Setup at the top rose by 26.6 ps over F3. The
L2 branch of the tree no longer loses two repeaters in the ECO, and the
top has 2,013 fewer standard cells than P10's (28,964 against 30,977).
In P10 the late L2 clock had needed long hold chains on the L2 inputs, for
example eleven buffers ahead of ``u_l2_rd.fill_data[126]``; the cells were
not counted by kind. Hold at FF stays at the ECO's margin of 8 ps. Across the slice
boundaries the thinnest hold at FF is now +24.6 ps (F3: +7.09 ps, the
reduction into the bounds registers), and the thinnest setup +66.45 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - F8
     - F3
   * - IR drop, top, VDD and VSS
     - 1.54%, 1.85%
     - 1.54%, 1.85%
   * - IR drop, slice, VDD and VSS
     - 0.37%, 0.33%
     - 0.37%, 0.33%
   * - IR drop, both levels, VDD and VSS
     - 1.91%, 2.18%
     - 1.91%, 2.18%
   * - router violations, top route stage
     - 6 (M6 at the slices' east edges)
     - 1
   * - router violations after the ECOs, slice and top
     - 0, 0
     - 0, 0
   * - DRC, judged markers (top)
     - 0 (126,854 markers in rules that stock blocks also break)
     - 0 (127,426)
   * - clock-pin slew at TT, top
     - 42.2 ps, 0 of 4,265 pins over 60
     - 75.5 ps, 22 over
   * - port skew, ``core_clk`` at SS, top and slice
     - 30.0 ps, 47.5 ps
     - passed
   * - top cell area (um2)
     - 3,855.9
     - 3,891.3
   * - standard cells after the ECO, slice and top (fill, decap and tap
       cells left out)
     - 23,893, 28,964
     - 23,893, 29,372

Release checks and hand-off
---------------------------

On F8's build, at ``aa78811``, ``signoff run --release`` passed on both
levels with nothing open (``--out build/signoff/rel_dtu_slice`` and
``rel_dtu_top``)::

    SIGNOFF PASS dtu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dtu_top: 31 passed; not applicable: frozen, antenna, rebuilt

``make handoff RUN_NAME=F8`` took 7 min 55 s. It wrote GDS, LEF, Liberty
at SS and FF, netlists, SPEF and SDC of both levels with a manifest that
names F8 and ``aa78811``, found ``handoff/dtu_top.pins`` equal to the
layout's pin order, and ran flat timing again with the figures above
(`Flat timing F8 <flat_timing_f8.rst>`_). The floorplan check, which holds
that file to the crossbar's order, passed in F8.

What closed the top
-------------------

F3's one miss, the clock slew behind far ``reg_clk`` leaf buffers, closed
with the tree stage's leaf-buffer move (runs P5 and F5). F5's ECO then
stopped in its reroute, and the reroute now lowers its layer reserve while
overflow is left (run P6c). The last miss, the port skew of the L2 data
port registers, came from one clock net that global routing took 192.5 um
round for pins 93.5 um apart; the route stage now routes such a net again
alone (runs P10 to P12, "Port skew at the L2 data registers: a clock net on
a detour").

What was not checked
--------------------

The route stage of the top still ends with 6 router violations, the M6
shorts at the slices' east edges, which the ECO's reroute clears. The
detour step adds 18 min to the route stage (51 min, F5: 33 min), most of
it in the router's 64 iterations on those violations. Every figure that
depends on the SRAM macros rests on their typical-only views and is an
estimate.
