Reset ports and command ends, runs U1 to U6
===========================================

Four faults were found on the design at ``319af48``, at its ports and in its
hand-off views. This record gives, for each, the cause, the fix and the
bench runs that show it on the old design and on the new one. The RTL fix
is commit ``6149af4``, the bench ``1a340f9`` and the hand-off SDC
``6ca5df4``.

FLUSH under a slow L2
---------------------

FLUSH ended in ``SEQ_SETTLE`` of ``top_regs`` once ``wr_idle`` and
``bnd_idle`` were both high. ``wr_idle`` also counted the write-backs of
packets that the slices took after their answer, and with the L2 taking
beats on 8 to 10% of cycles it never came while packets went on. The top now
marks, at each slice's ``cmd_done``, the write-back whose last beat it holds
for that slice (``tile_due`` of ``top_l2_wr``) and the reduction in the
slice's bounds register, and the settle waits for those alone. Intake stays
open.

The new case in ``test=commands`` runs three rounds (8, 9 and 10% write
ready) of six mapped pages, 40 tiles a slice, a packet offered on every port
in every cycle, 60% of them ALWAYS with cover 0xFF, fills after 1 to 10
cycles, and COMMAND = 1 after 3,000 cycles of traffic. Its bound of 12,000
cycles is derived in the bench from the write-backs a slice can owe and the
round robin over four slices.

Invalidates with a victim burst open
------------------------------------

``SEQ_SLICES`` ended INVAL_PAGE and INVAL_ALL at the last ``cmd_done``. A
slice answers once the top has taken its victim's beats, not once the L2
has, so rows 6 and 7 of a victim of page P were written to P's old frame
after the acknowledge. Every slice command now goes through the same settle
as FLUSH. The new case holds a victim of P after 6 or 7 beats, for
INVAL_PAGE and INVAL_ALL, and the L2 model flags a beat to a retired frame
and an acknowledge while such a burst is open.

Quiet ports at power-on
-----------------------

The valid registers of both L2 channels had a synchronous reset, and the
core's reset is applied only after the drain, so the random state of a
power-on was held on the ports for up to 256 cycles. The same held for
``frag<s>_ready`` and ``pass<s>_valid``, and for ``reg_ack`` for two
``reg_clk`` edges. No synchronous state can tell a power-on from a transfer
pending at a fall, so each reset now also clears a synchroniser of two
DFFASRHQNx1 (``dtu_reset_sync_async``) whose output gates those ports. A
request or beat pending at a fall is now withdrawn, the zero-strobe beats
are gone, and the drain lasts its full 256 cycles (finding W1 of the design
review). A port monitor in every bench run checks the ports from time 0, and
the four-state run checks them against X.

Runs
----

U1 and U2 are ``signoff run signoff/dtu_top.toml --only design,bench`` with
the new bench, U1 on a copy of ``319af48`` and U2 on the new RTL, each at
``LANES`` 8 and in a copy with ``LANES`` 4. U3 runs the bench binary of
``test=power_on`` from 24 random starts (``+verilator+rand+reset+2``). U4
runs all twelve runs of the new RTL from four random starts each. U5 is the
four-state run.

.. list-table::
   :header-rows: 1

   * - run
     - old design (``319af48``)
     - new RTL
   * - U1, U2 FLUSH case, LANES 8
     - no acknowledge within 12,000 cycles in 3 of 3 rounds
     - acknowledged after 6,560 to 8,120 cycles
   * - U1, U2 FLUSH case, LANES 4
     - no acknowledge in 2 of 3 rounds
     - acknowledged after 5,590 to 8,300 cycles
   * - U1, U2 invalidate case, LANES 8 and 4
     - acknowledged 50 cycles (INVAL_PAGE) and 300 cycles (INVAL_ALL)
       after the request with the victim open, in 4 of 4 rounds
     - passes in 4 of 4 rounds
   * - U1, U2 port monitor, start from zeros
     - fails ``core_reset``, ``power_on``, ``both_resets``, ``reg_reset``
       and ``random seed=2`` (``l2_wr_valid high at a core_clk edge 0
       cycles after core_rst_n fell``)
     - 12 of 12 runs pass at LANES 8; at LANES 4 only ``workload`` fails,
       at its expected 16 samples per clock
   * - U3, ``power_on`` from 24 random starts
     - 21 fail, an L2 valid at a power-on edge in 20 of them
     - 21 pass
   * - U4, twelve runs from four random starts
     - not run
     - 48 of 48 pass at LANES 8, 44 of 48 at LANES 4 (the four
       ``workload`` runs)
   * - U5, four-state
     - ``FOURSTATE FAIL (263 findings, stopped at 694000 ns)``
     - ``FOURSTATE PASS``

In U3, three of the 24 seeds (9, 13 and 23) stop on both designs at 1 ns, on
the RTL assertion of the translation hit bound in ``dtu_top``, whose
counters are judged before the reset has acted. Sign-off's gate-level runs
carry no assertions. The assertion was left as it is.

On the new RTL the bench covers 99.82% of lines and 99.60% of branches and
catches 26 of 30 and 19 of 20 mutants. Two survivors are new and cannot be
seen at the ports. The slice compare in ``tile_written`` (``burst_slice[1]``
stuck at 0) only clears another slice's flag, and only one write-back is due
at a time. A lost reset of the first stage of the register port's
synchroniser lets it open one edge early, while ``reg_ack``'s own register
is still held by the synchronous reset.

Cell area
---------

Run U6 synthesised the top of ``319af48`` and of the new RTL on the same day
with the same flow: 18,565 cells and 16,952.9 um2 with the macros against
18,727 cells and 16,958.0 um2. The new RTL therefore costs about 5 um2 at
synthesis, and the 38 um2 by which the top of run F18 exceeds F17's arise in
placement and repair (release record of F18).

Hand-off SDC
------------

``make handoff`` copied the three constraint files of each level, and each
mode file sourced the common one by a repository path and the sign-off
command's ``sdc.tcl``. ``handoff/write_sdc.tcl`` now writes each mode file
with the common part inline and the reference pin that at_mean_arrival picks
on the signed-off layout with both corners loaded, and ``scripts/handoff.sh``
reads each written file in an empty folder. On the copied files the check
failed::

    handoff: dtu_slice.func.sdc does not read on its own: sta exited with status 1, errors in the log, constraints as read not written, no ports listed
    Error: dtu_slice.func.sdc, 9 couldn't read file "constraints/dtu_slice.common.sdc"

On the written files of the slice's ECO database it passed (``reads on its
own, 942 ports with their delays``), and on the top's clock-tree database
with 1,973 ports. Sign-off picks its reference per corner, one session a
corner: on the slice it took ``data_func[0]`` at SS and ``data_depth[68]``
at FF. The hand-off pin lies within 0.1 ps of the mean at both corners on the
slice, and within about 4 ps on the top's clock-tree database.
