First sign-off run of the routed slice
======================================

Run F1 took ``dtu_slice`` from the stitched, placed database through the clock
tree, repair at SS and FF, global and detailed routing and fill, then ran
``signoff`` in full on a copy of its final database, GDS and synthesised
netlist (``signoff run signoff/dtu_slice.toml -j 4 -D slice_dir=build/snap_slice``,
about 11 minutes). 24 checks passed; four failed::

   FAIL  electrical   fail port_buffers: 533 ports meet logic with no buffer or pad between
   FAIL  slack        fail hold/func/FF: -0.004038 ns (at least 0),
                      u_miss.store_wr_data[52]$_DFF_P_/QN to u_store.gen_bank[0].u_sram.u_macro/wdata_in[52];
                      11 of 8527 endpoints miss, by 0.01878 ns in all
   FAIL  ir           fail drop/VDD: 0.67843 % (at most 0.6), 4.75 mV at u_store.gen_bank[0].u_sram.u_macro
   ERROR record       runs/signoff.csv has no row for dtu_slice

Figures of F1:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS / TT / FF (func)
     - +11.7 / +143.0 / +196.6 ps
   * - hold slack, SS / TT / FF (func)
     - +8.0 / +3.8 / -4.0 ps
   * - clock latency at SS, skew, clock-pin slew
     - 253 ps, 61 ps, 26 ps
   * - router violations, DRC (judged rules)
     - 0, 0
   * - power on the workload (macros at their limit values)
     - 38.1 mW, of which 34.1 mW in the macros
   * - static drop VDD / VSS
     - 0.68% / 0.67%
   * - placed cells, utilization (cells, taps and macros over the core)
     - 21,475, 60.7%
   * - coverage, mutants (first draw, control)
     - 100% lines and branches, 28 of 30, 20 of 20

Equivalence, RTL match, gate-level runs from random starts, crossings, LVS
(traced from the GDS, since ASAP7 has no LVS deck), routing, and the twelve
bench runs on the final netlist all passed.

Causes and next steps
---------------------

* Port buffers: the flow does not insert input and output buffers at the
  slice's pins, so a pin drives or is driven by logic directly. The next run
  buffers every switching port.
* Hold at FF: the eleven misses are tile-cache write-data pins, which need
  about 50 ps of hold at every corner. The hold repair after the tree has no
  margin at the fast corner, and the deepest pins are 4 ps short.
* IR drop: the worst point is the corner of a tile-cache macro, whose
  current (3 mW assumed for each) enters the grid on the rails beside it. The
  slice grid has no straps over the macros, so its M6 pins feed the macro
  through the rows around it.

The misses stand in ``signoff/pending`` with these figures.
