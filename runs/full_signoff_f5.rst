Full sign-off attempt F5 and the runs on its build
==================================================

Run F5 was to be the signing run: ``make signoff`` from a clean checkout
with the fixes of F3's one miss. It signed off the slice and stopped in the
top's ECO. Runs P6 to P8 then worked on F5's build. P6c took the top
through its ECO and sign-off, and everything passed but one clock item,
the port skew of the L2 data port registers. Its cause lies in the ECO's
clock steps. The first fix of them (run P8) failed and was reverted, and the
second (run P10) has only run through the ECO's first session.
Four clean runs started after F5 were stopped before their ECO, each when a
run on F5's build had shown that its commit would fail; they have no row.

F5: the tree fix, stopped in the ECO's reroute
----------------------------------------------

Run F5 is ``make signoff`` in a fresh clone of ``0972882`` with an empty
build folder and 8 threads, the first full run with the leaf-buffer move of
the tree stage, the port cells legalized at global routing and the top's
Vt-swap margin of 20 ps. The slice signed off as in F3::

    SIGNOFF PASS dtu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

At the top the tree stage moved the five ``reg_clk`` leaves that stood 53
to 109 um from their registers, and two ``core_clk`` leaves at 46.8 and
48.6 um::

    leaf buffers: clkbuf_3_3__f_reg_clk moved to 244.7 147.2, its farthest register was 109.2 um away
    leaf buffers: 7 moved

From there on the top's stages differ from F3's. The route stage ended with
6 router violations, all M6 shorts at the east edges of the east slices
(F3: 1), and the final stage read setup -29.95 ps at
``u_xlat.rsp_ppn[79]`` (F3: +0.16 ps). The ECO's first session won setup
back (+13.58 ps after its second pass), but it placed 3,414 new cells where
F3's placed 2,177, and 1,742 of them within 20 um of the south edge between
x = 240 and 320 um, where the L2 pins are (F3: 767). Its second pass moved
every minimum input delay by 26.5 ps (F3: 17.4 ps), since the flat port
reference stood that much before the top's at FF, and inserted 459 hold
buffers (F3: 219). The reroute then had 6,424 nets without wires, and the
global router stopped with overflow in 145 gcells of the port rows, each
over by one or two tracks::

    reroute: 6424 nets without wires
    [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 0%
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The reroute keeps the wires of every net that the ECO did not change, and
those wires already hold their tracks. The flow's reserve of 25% on every
layer then counts them a second time. The reroute now lowers the reserve to
15% and then 5% while overflow is left, and stops at 5%. Run P6 tried that
on F5's build: at 5% the global router left no overflow, and after two
sessions that stopped on pins without access points the detailed router
ended with 0 violations. The stage still failed, because the two failed
tries had written ``[ERROR GRT-0116]`` into the log, which the stage script
counts as a tool error. Each try now runs with ``-allow_congestion`` (the
router then warns with GRT-0115) and the congestion report decides.

Run P6b tried that and stopped at 5%, because the congestion report file
was there, with 8 gcells over by one track, while the router had reported
no overflow (no GRT-0115 warning). The report is no guide, so each try now
runs under ``tee`` and is judged on the router's own warning. Seen on the
slice with every wire removed: a reserve of 95% gives GRT-0115, and 25%
after it does not.

P6c: the ECO and sign-off of the top
------------------------------------

Run P6c is F5's build with the ECO of ``b758de7``. The reroute left
overflow at 25% and 15%, none at 5%, and after three sessions (two stopped
on pins without access points, as in F3) the detailed router ended with 0
violations. The ECO's reroute stage took 59 min (F3: 24 min). At the end of
the ECO the flow's own reports read setup +21.02 ps at SS and hold +8.63 ps
at FF.

Sign-off of the top (``--out build/signoff/p6c``, without ``--record``, on
the clone of ``0972882`` whose pending list still held F3's clock row)::

    OPEN  clocks       10 of 13 items passed, 830 s
    FAIL  record       15 of 16 items passed, 0 s
    SIGNOFF FAIL dtu_top (not signed off): 29 passed; failed: record; open: clocks; not applicable: frozen, antenna, rebuilt

The clock slew that F3 missed is met: 42.3 ps at worst against 60 ps at TT,
0 of 4,265 pins over. Every other check passed: setup +22.27 ps at SS,
hold +8.63 ps (``func``) and +7.24 ps (``shift``) at FF, 0 router
violations and 0 shorts, DRC, LVS, IR drop 1.54% and 1.85%, gate-level
runs, equivalence, crossings and the outline goals. The record check failed
only on the cell area against F3's recorded figure (3,979.9 against
3,891.3 um2, 2% allowed), since the run did not record. The miss is the
port skew of ``core_clk``::

    fail port_skew/func/SS/core_clk: 0.061954 ns (at most 0.05), u_l2_wr.l2_wr_data[131]$_DFF_P_/CLK at 0.46, mean 0.398; 512 of 604 port registers over
    fail port_skew/func/TT/core_clk: 0.057844 ns (at most 0.05), ...; 314 of 604 port registers over
    fail port_skew/func/FF/core_clk: 0.053798 ns (at most 0.05), u_l2_wr.l2_wr_data[0]$_DFF_P_/CLK at 0.2994, mean 0.2456; 256 of 604 port registers over

The 512 registers are the L2 read-data and write-data port registers
behind the clock gates ``u_l2_rd.u_fill_gate`` and ``u_l2_wr.u_data_gate``.
The ECO's clock steps had put them there. The chain that feeds both gates
lost two buffers when the top's registers were balanced against the
slices, and the registers then read 111 ps early::

    top tree: chain to clkbuf_leaf_2_core_clk, 512 registers, 2 buffers removed, now -111.4 ps (SS) and -62.6 ps (FF)
    gate u_l2_rd.u_fill_gate.u_icg: 256 port registers, 2 buffers, mean 274.8 ps (was 241.6) against 290.2 ps
    gate u_l2_wr.u_data_gate.u_icg: 256 port registers, 3 buffers, mean 270.2 ps (was 218.9) against 290.2 ps

Those steps read the clock arrivals with the extracted parasitics of the
final stage only, so a net that a step had just made had no parasitics and
read as no wire. Taking a buffer out of the chain left its driver on the
whole branch, which then looked fast. In F3 the same chain lost no buffer
and the gates took none.

P8: the ECO's clock steps on estimates
--------------------------------------

Commit ``ff1aa15`` let the ECO's clock steps read each net that they had
changed from placement estimates, and every other net from the extraction,
as the ECO's second pass already does. Run P8 ran the ECO with it on F5's
build. The steps now decided differently::

    top tree: chain to clkbuf_0_core_clk, 512 registers, 3 buffers removed, now +141.3 ps (SS) and +162.2 ps (FF)
    gate u_l2_rd.u_fill_gate.u_icg: 256 port registers, 0 buffers, mean 474.1 ps (was 474.1) against 350.0 ps
    gate u_l2_wr.u_data_gate.u_icg: 256 port registers, 0 buffers, mean 468.2 ps (was 468.2) against 350.0 ps

P6c's sign-off found the same registers 62 ps late with one buffer fewer
taken out of that chain and five gate buffers more. By that reasoning,
which no run has measured directly, the placement estimate of the branch
reads it well over 100 ps slower than the extraction, so estimates are no
sound basis for these steps either. The session then stopped at the first
design-rule repair::

    [ERROR EST-0104] inconsistent parasitics state
    Error: top_eco.tcl, 209 EST-0104

The estimates had been made before that repair set the long-wire RC that it
runs with. The change was reverted (``8a1cc91``), so the flow at the head
is the one that P6c ran. The ECO's clock steps need arrivals that the
extraction confirms, for example by balancing the gated port registers after
the reroute, on its extracted layout. That is open.


P7: where global routing loses setup
------------------------------------

The F3 record put the loss after the setup repair at global routing (F5:
+1.16 ps after the repair, -51.07 ps at the end of the stage) on the
legalization that follows it. Run P7 repeated the stage on F5's tree with
the slack read after each step, 4 threads::

    after the repair                         worst slack +1.16 ps
    after the legalization, old routes       worst slack +1.16 ps
    after global_route -end_incremental      worst slack -51.07 ps

The legalization moved 10 cells by more than 1 um, all long-wire buffers
that the design-rule repair had inserted (34.4 um at most), and cost
nothing. The loss comes when the incremental router routes the changed
nets again at the end. ``u_xlat.rsp_ppn[79]`` then sees a launch clock
51 ps later than its capture clock and a 29 fF net behind ``place7817``
with 164 ps of wire delay. That is the cause to work on; it is listed as
open.

P9: what the gate buffers cost
------------------------------

Run P9 read P6c's ECO database with the flow's extraction (``eco.spef``)
at SS, 4 threads, and took the delay of each buffer that the ECO had put
at the two L2 gates::

    gatedelay_0_u_l2_rd_u_fill_gate_u_icg14478 A 364.8 Y 388.7 step 23.9
    gatedelay_1_u_l2_rd_u_fill_gate_u_icg14479 A 334.2 Y 364.7 step 30.5
    gatedelay_2_u_l2_wr_u_data_gate_u_icg14482 A 318.0 Y 347.1 step 29.1
    gatedelay_1_u_l2_wr_u_data_gate_u_icg14481 A 347.2 Y 370.6 step 23.4
    gatedelay_0_u_l2_wr_u_data_gate_u_icg14480 A 370.7 Y 394.0 step 23.3

The buffers add 54.4 ps behind the fill gate and 75.8 ps behind the data
gate. Sign-off found those registers at most 62.0 ps after the mean, so
without the buffers they would have stood within about 14 ps of it, by
subtraction and without the change of load that taking a buffer out brings.
The gate step alone made the miss, on an arrival that it read without the
wire of the shortened branch.

P10: the gate step leaves a changed branch alone
------------------------------------------------

The gate step now leaves a gate alone when the tree steps of the same
session changed a net on its branch, since the final stage's extraction
has no wire for that net. Run P10 started the ECO with it on F5's build.
Its first session made the same tree changes as P6c and then::

    gate u_l2_rd.u_fill_gate.u_icg: 256 port registers, left as it is, since its branch changed here (clknet_leaf_2_core_clk)
    gate u_l2_wr.u_data_gate.u_icg: 256 port registers, left as it is, since its branch changed here (clknet_leaf_2_core_clk)

The rest of P10 (reroute, hold sessions, sign-off) ran later. The port
skew stayed at 63.2 ps, and its cause turned out to lie in F5's global
routing of one clock net, not in the ECO's clock steps; the record "Port
skew at the L2 data registers: a clock net on a detour" gives P10's outcome,
the cause and the fix. The chain shortening has the same weakness as the
gate step, since it reads the arrivals again after each buffer that it
takes out.


What was not done
-----------------

- No signing run. A clean ``make signoff`` takes about 2.5 hours, and each
  commit of this record's fixes was first tried on F5's build.
- P6c was not recorded (no ``--record``), and its project checks (flat
  timing, scan shift, total IR, floorplan) were not run, so
  ``runs/signoff.csv`` still holds F3's figures.
- The hand-off and release 1.0 wait for a signing run.
