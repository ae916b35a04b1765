Runs
====

One row for each run that decided something. Stages are those of
``flow/flow.mk``; every run used 8 threads, the SS corner and placement
parasitics with ideal clocks, since no clock tree is built yet. Hold,
global-route overflow and DRC are not measured before routing, so those
columns are empty until then.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - setup WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - S1
     - ``8ebf438``
     - slice, top
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - --
     - `Lane count <lanes.rst>`_
   * - S2
     - ``80ee288``, ``LANES`` 4
     - slice
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - --
     - `Lane count <lanes.rst>`_
   * - P1
     - before ``8ebf438``
     - slice
     - detailed placement
     - -164.6
     - --
     - --
     - --
     - --
     - --
     - `Slice placement <slice_place_frag_ready.rst>`_
   * - P2
     - ``8ebf438``
     - slice
     - detailed placement
     - +34.1
     - 0
     - --
     - --
     - --
     - 3,886
     - `Slice placement <slice_place_frag_ready.rst>`_
   * - T1
     - before ``8ebf438``
     - top
     - detailed placement
     - -56.6
     - --
     - --
     - --
     - --
     - --
     - `Top placement <top_place_repair.rst>`_
   * - T2
     - ``8ebf438`` without the drain hold
     - top
     - detailed placement
     - +10.4
     - 0
     - --
     - --
     - --
     - 47,116
     - `Top placement <top_place_repair.rst>`_
   * - C1
     - ``3f349f9``
     - slice
     - detailed placement (CI)
     - +34.1
     - 0
     - --
     - --
     - --
     - 3,886
     - this table
   * - C1
     - ``3f349f9``
     - top
     - detailed placement (CI)
     - +3.4
     - 0
     - --
     - --
     - --
     - 47,230
     - this table

Run C1 is the whole CI sequence (``bash .ci/run``) in a clean clone with an
empty home folder: 9 steps passed, 0 failed, in 12 min 50 s. Its top netlist
has 17,893 cells of its own, 478 more than at S1, mostly the 256 flip-flops of
the drain timer described in the `four-state record <fourstate.rst>`_.

Other records: `Mutant check <mutants_bounds_select.rst>`_,
`Four-state reset run <fourstate.rst>`_.
