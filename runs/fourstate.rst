Four-state reset run
====================

``scripts/fourstate.sh`` has Yosys write the RTL out after ``proc`` (Icarus
cannot elaborate some of its selects), then runs ``dtu_top`` in Icarus from
an all-unknown start, with both resets at their minimum lengths, the sweep,
and light traffic, and fails on any unknown control output after that.

Its first run on the RTL of commit ``8ebf438`` failed: every output was
unknown after the reset::

   X at 3303000 ns (register): frag_ready xxxx pass_valid xxxx rd_req_valid x ...
   FOURSTATE FAIL: register access never completed

Three causes were found, one after the other:

* The L2 drain's time limit was a counter cleared only while the reset is
  high, so that a random power-on state cannot hold the core out of reset.
  In four-state simulation it stays unknown through the whole power-on reset,
  so the reset was never applied. It is now a 256-stage shift register that
  fills with ones while the reset is seen low, which reaches the limit from
  any start, an unknown one included.
* The walker's pending bits were updated by a shift by the requesting slice's
  index, which is unknown while no request is valid.
* ``l2_wr_last`` had no reset.

With the three fixed (commit ``1cab1fb``) the run passes::

   checking from 693000 ns
   FOURSTATE PASS (96 packets, checked until 4513000 ns)

It fails as it should on the deliberate fault in
``tests/faults/fourstate_no_reset.patch``, which removes the reset of
``l2_wr_valid``::

   X at 702000 ns (core_clk): ... wr_valid x ...
   FOURSTATE FAIL (50 findings, stopped at 738000 ns)

The two-state Verilator runs had passed throughout, since there the counter
holds some value and reaches its limit.
