Assertions at a random power-on, runs U7, U8, S3 and F21
========================================================

From a random start state, the RTL assertion of the translation hit bound
in ``dtu_top`` stopped some power-on runs at the first ``core_clk`` edge,
while both resets were low and nothing had been requested (run U3). The
mend is commit ``fb73e80``. It changes only code that synthesis leaves out.

Cause
-----

The counters behind the bound (``xlat_waiting``, ``xlat_cycles``,
``xlat_contended``, ``xlat_from_lookup``) had no reset term of their own.
Only ``xlat_waiting`` was cleared, by the translation branch of the reset
tree, and the check itself had no condition on the reset at all. At
power-on the tree starts random as well, so the first edges judged random
counters against a random ``rsp_valid``.

The other three assertion blocks (skid overflow in ``slice_frag_in``, port
sharing in ``dtu_slice``, the select copies and one write-back a slice in
``top_l2_wr``) were armed by the first low edge of their reset. A random
tree can give a branch up to 4 low edges at the start, and the core's
reset is applied only after the 256-cycle drain, so those blocks could be
armed some 250 cycles early and then judge random state and inputs. None
was seen to fire, but the window was the same.

Fix
---

Each block counts the edges on which its reset is low and is armed at the
16th. A real reset holds every branch low for at least 44 edges: 300
cycles of ``core_rst_n`` less the 256 of the drain and the edges of the
synchroniser, the apply register and the two tree stages. A random tree
gives at most 4. The translation hit bound is judged also only while
``core_port_en`` is high, which a low ``core_rst_n`` clears without a
clock edge, so no hit is judged during a reset or its drain.

Runs
----

U7 is ``scripts/power_on.sh``, which builds the bench with Verilator and
``--assert`` at ``LANES`` 8 and 4 and runs ``test=power_on`` from 64
random starts at each (``+verilator+rand+reset+2 +verilator+seed+N``,
N = 1 to 64). It ran on the release 1.2 RTL (``20e9f5b``) and on the mended
RTL. U8 is the same script, 2 seeds at each lane count, on a scratch copy
of the mended RTL with each of the four assertions made false after its
guard (the bound set to 2 cycles, ``!tile_handed[0]``, ``!skid_push``,
``!tag_issue``), the binary then run again with an error limit of 100,000
to count every site. S3 is ``make synth-slice synth-top`` on both RTLs.

.. list-table::
   :header-rows: 1

   * - run
     - release 1.2 RTL
     - mended RTL
   * - U7, 64 seeds at LANES 8
     - 8 fail at 1 ns: seeds 9, 13, 23, 29, 32, 42, 48, 55
     - 64 pass
   * - U7, 64 seeds at LANES 4
     - the same 8 seeds fail at 1 ns
     - 64 pass
   * - U8, four assertions made false
     - not run
     - every site fires, the first at 309 ns, just after the reset ends
   * - S3, ``synth.v`` MD5 sums
     - slice ``3b22f72a``, top ``14940710``
     - the same

The failing runs read, for example::

    [1000] %Error: dtu_top.sv:707: Assertion failed in dtu_tb.dut.unnamedblk2: slice 2: translation hit answered 13 cycles after the request

The first U7 script took the last line of a log as the verdict and failed
every run, because Verilator prints its own report after ``BENCH PASS``;
it now reads the last line before that report. ``signoff run
signoff/dtu_top.toml --only faults`` passed 2 of 2, so the new
``[[fault]]``, which puts the old condition back, gives ``POWER-ON FAIL``.
``--only lock,design,bench,coverage,mutants`` passed 5 of 5 on the mended
RTL.

The top's ``synth.v`` stays byte-equal only because the assertion block of
``top_l2_wr`` keeps its 28 lines: with the block moved to the end of the
module, the netlist was the same but 8 source line references in it moved.

Sign-off again
--------------

F21 is ``make signoff`` from a fresh clone of ``fb73e80`` with an empty
build folder and 8 threads, 170 min 57 s. Synthesis wrote the same two
``synth.v`` as S3, and every later stage ran on them::

    SIGNOFF PASS dtu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dtu_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
    POWER-ON PASS: 128 of 128 random-start runs
    CELL COUNT PASS: flat 101264 cells, limit 108000
    sign-off: nothing failed

Sign-off's bench, gate-level runs (24 of 24 at each level), equivalence
and RTL check ran on the mended RTL, and ``faults`` passed 2 of 2 at the
top. The ``runs/signoff.csv`` that F21 wrote equals the one of F20, and
the figures below are those of F20 to the last digit.

.. list-table::
   :header-rows: 1

   * - figure
     - F20 (``e4060e0``)
     - F21 (``fb73e80``)
   * - setup WNS at SS, slice / top / flat (ps)
     - +6.62 / +23.34 / +4.53
     - +6.62 / +23.34 / +4.53
   * - hold WNS at FF, slice / top / flat (ps)
     - +1.83 / +4.60 / +4.60
     - +1.83 / +4.60 / +4.60
   * - cell area, slice / top (um2)
     - 2,951.7 / 3,614.9
     - 2,951.7 / 3,614.9
   * - power, slice / top (mW)
     - 38.12 / 214.61
     - 38.12 / 214.61
   * - flat cells
     - 101,264
     - 101,264
   * - top mutants, all / control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - router violations at the end of the top's route stage
     - 3
     - 3

The ECO databases of F21 have the MD5 sums ``b7df0cb8`` (slice) and
``2d6b7f81`` (top). F20's build folder is no longer on the machine, so
they were not compared with F20's.

Release bars and hand-off, runs V1 and H4
-----------------------------------------

V1 is ``signoff run --release`` on F21's build, each level with its own
``--out``::

    SIGNOFF PASS dtu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dtu_top: 31 passed; not applicable: frozen, antenna, rebuilt

H4 is ``make handoff RUN_NAME=F21`` on the same build, 11 min 27 s. It
wrote every view, read each of the four SDCs on its own and passed its flat
timing step, which stopped run H3 before the top's ECO changed::

    handoff: dtu_slice.func.sdc reads on its own, 942 ports with their delays
    handoff: dtu_top.func.sdc reads on its own, 1973 ports with their delays
    handoff: views written to build/handoff (run F21, commit fb73e80)
