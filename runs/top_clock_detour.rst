Port skew at the L2 data registers: a clock net on a detour
===========================================================

The top's only miss on F5's build was the port skew of the 512 L2 read-data
and write-data port registers. Run P10 took the ECO's buffers at their two
clock gates out, and the skew did not move. The cause is one clock net that
global routing took far round, which P10 measured and P11 routed again.

P10: the ECO without the gate buffers
-------------------------------------

P10 ran the top's ECO and sign-off on F5's build with the gate step of
``bd7bfd8``, which leaves a gate alone when the same session changed its
branch. Both L2 gates kept no buffers::

    gate u_l2_rd.u_fill_gate.u_icg: 256 port registers, left as it is, since its branch changed here (clknet_leaf_2_core_clk)
    gate u_l2_wr.u_data_gate.u_icg: 256 port registers, left as it is, since its branch changed here (clknet_leaf_2_core_clk)

The reroute took 53 min and ended with 0 router violations. Sign-off::

    fail port_skew/func/SS/core_clk: 0.063235 ns (at most 0.05), u_l2_rd.fill_data[126]$_DFF_P_/CLK at 0.4586,
         mean 0.3954; 256 of 604 port registers over
    fail port_skew/func/TT/core_clk: 0.064211 ns (at most 0.05) ... 512 of 604 port registers over
    SIGNOFF FAIL dtu_top (not signed off): 29 passed; failed: record; open: clocks

Every other check passed as in P6c. The port registers stood as late as in
P6c without the five gate buffers, so those buffers were not the cause.
P9's subtraction had taken their delay without the larger load that the gate
then drives itself.

The cause
---------

We read the clock path to ``u_l2_rd.fill_data[126]`` on the final databases
of F3 and F5 at SS (flow extraction, hold path, clock side)::

    F3:  1  20.18  32.68  50.82  190.15 ^ clkbuf_1_1_0_core_clk/Y (BUFx12_ASAP7_75t_L)
         1   5.82  18.31  65.05  255.21 ^ clkbuf_leaf_2_core_clk/Y (BUFx12_ASAP7_75t_L)
                                 448.13 ^ u_l2_rd.fill_data[126]$_DFF_P_/CLK
    F5:  1  41.22  37.29  38.57  175.35 ^ clkbuf_1_1_0_core_clk/Y (BUFx12_ASAP7_75t_L)
         1   5.52  24.93 132.58  307.92 ^ clkbuf_leaf_2_core_clk/Y (BUFx12_ASAP7_75t_L)
                                 504.23 ^ u_l2_rd.fill_data[126]$_DFF_P_/CLK

The buffers of this branch and of the top's delay chains stand at the same
places in both runs. The net between the two buffers,
``clknet_1_1_0_core_clk``, has 41.2 fF in F5 against 20.2 fF in F3. Its pins are 93.5 um apart. F3 routed it in 99 um,
straight east along the hub band and down on M7 at x = 218 um. F5's global
routing sent it 24 um north, east to x = 244 um and back down, 192.5 um in
all, and the detailed router followed that guide. The stage through that net takes
132.6 ps against 65.1 ps, and the fill registers' clock arrives 56 ps later
than in F3. At the ECO's start the 512
registers behind it stood 68.9 ps later than the slices at SS (F3: 7.7 ps).
The ECO's chain step took two buffers out of that branch, and read the
merged net as no wire, so the arrivals that it saw after each removal were
too early. On P10's extracted layout the removals gained 13.9 ps at
``u_l2_rd.fill_data[126]``.

Of all clock nets in F3 and F5, this is the only one whose wire is longer
than 1.5 times its pins' half perimeter plus 20 um (F5: 52.3 um over that
bound; the next net in either run is 13.0 um over).

The fix
-------

The top's route stage (``flow/top_route.tcl``) now looks for such clock
nets after detailed routing. Each loses its wire and is routed again alone,
on the layout where every other net holds its tracks, with a layer reserve
of 5%, since those wires already hold their tracks.

P11 ran that step on F5's routed database::

    detour: clknet_1_1_0_core_clk, 192.5 um of wire for pins 93.5 um apart
    detour: 1 clock nets routed again
    [INFO GRT-0018] Total wirelength: 94 um
    detour: clknet_1_1_0_core_clk now 95.4 um

The detailed router ended with the 6 violations that F5's route stage had
left (the M6 shorts at the slices' east edges, which the ECO's reroute
clears), after its 64 iterations on them. The step took 18 min with 8
threads, most of it in those iterations. P11 did not extract the result,
so its effect on the arrivals is read from P12 below.

P12: the flow from the route stage on F5's build
-------------------------------------------------

P12 ran ``make eco-top`` at ``aa78811`` on a copy of F5's build, 8 threads,
then the top's sign-off without recording. The route stage reran (49 min,
F5: 33 min) and routed the same net again to 95.4 um. At the ECO's start
the 512 L2 data port registers stood 2.7 ps later than the slices at SS,
and the chain step left that branch alone::

    top tree: chain to wire11943, 512 registers, 0 buffers removed, now +2.7 ps (SS) and +20.7 ps (FF)
    gate u_l2_rd.u_fill_gate.u_icg: 256 port registers, 0 buffers, mean 332.4 ps (was 332.4) against 302.4 ps
    gate u_l2_wr.u_data_gate.u_icg: 256 port registers, 0 buffers, mean 327.9 ps (was 327.9) against 302.4 ps

The ECO's reroute had 3,253 nets without wires (P10: 6,603) and took 25 min
(P10: 53 min), with one restart on a pin without an access point. Sign-off::

    PASS  clocks       13 of 13 items passed
          pass port_skew/func/SS/core_clk: 0.030017 ns (at most 0.05), u_l2_rd.fill_data[126]$_DFF_P_/CLK at 0.4213,
               mean 0.3912; 0 of 604 port registers over
    FAIL  record       fail setup_slack_ns: 0.035854, recorded as 0.009296 (within 0.02)
    SIGNOFF FAIL dtu_top (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, rebuilt

Record failed only because P12 did not record and its setup slack rose
26.6 ps over F3's recorded figure. Total IR drop on it passed, 1.91% on VDD
and 2.18% on VSS.

.. list-table::
   :header-rows: 1

   * - figure (top)
     - P12
     - P10
     - F3
   * - port skew, ``core_clk`` at SS
     - 30.0 ps, 0 over
     - 63.2 ps, 256 over
     - passed
   * - clock-pin slew at TT
     - 42.2 ps
     - 42.3 ps
     - 75.5 ps
   * - setup WNS at SS
     - +35.85 ps
     - +19.83 ps
     - +9.30 ps
   * - hold WNS at FF, ``func`` and ``shift``
     - +8.17, +8.01 ps
     - +8.67, +5.80 ps
     - +8.62, +7.99 ps
   * - placed cells
     - 28,964
     - 30,977
     - 29,385
   * - cell area
     - 3,855.9 um2
     - 4,002.6 um2
     - 3,891.3 um2
   * - IR drop of the top, VDD and VSS
     - 1.54%, 1.85%
     - 1.54%, 1.85%
     - 1.54%, 1.85%

Runs not finished
-----------------

F6 (``make signoff`` at ``7a671a1``) and F7, its repeat at nice 10, were
stopped at the top's route stage when P10 showed that the commit would miss
the port skew. Their flow up to the ECO is F5's.
