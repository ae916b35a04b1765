Flat timing across both levels: F8
==================================

Flat timing ran as the last step of the signing run F8
(``scripts/flat_timing.sh``, 8 threads): OpenSTA reads the top's and the
slice's netlists after their ECOs, the top's SPEF and the slice's SPEF once
for each of the four copies, and the top's constraints of each mode.
``make handoff RUN_NAME=F8`` ran it again on F8's build and copied the
reports to ``build/handoff/flat_timing``.

Every mode and corner passes::

    top func SS    setup WNS +13.89 ps    hold WNS +26.62 ps
    top func FF    setup WNS +220.03 ps   hold WNS +8.17 ps
    top shift SS   setup WNS +444.18 ps   hold WNS +9.68 ps
    top shift FF   setup WNS +667.03 ps   hold WNS +8.01 ps

Across the slice boundary
-------------------------

The worst path through a pin of any slice copy, in ps:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - path
     - hold
     - path
   * - ``func`` SS
     - +66.45
     - ``scan_in[1]`` to ``u_slice0/u_frag_in.port_packet[270]`` (SI)
     - +64.40
     - ``frag3_depth[174]`` to ``u_slice3/u_frag_in.port_packet[174]``
   * - ``func`` FF
     - +229.73
     - ``scan_in[1]`` to ``u_slice0/u_frag_in.port_packet[270]`` (SI)
     - +25.01
     - ``frag3_depth[174]`` to ``u_slice3/u_frag_in.port_packet[174]``
   * - ``shift`` SS
     - +3,685.44
     - ``scan_en`` to ``u_slice0/rd_depth[36]`` (SE)
     - +63.39
     - ``frag3_depth[174]`` to ``u_slice3/u_frag_in.port_packet[174]``
   * - ``shift`` FF
     - +4,446.70
     - ``scan_en`` to ``u_slice0/rd_depth[36]`` (SE)
     - +24.60
     - ``frag3_depth[174]`` to ``u_slice3/u_frag_in.port_packet[174]``

The thinnest is hold at FF at a fragment input of ``u_slice3``, end to end
(``func_FF_crossing_paths.txt``). The input's minimum delay of 0 ps counts
from the flat design's reference register, here a fragment port register
of ``u_slice0``, and ``u_slice3``'s port tree arrives 43 ps after it::

    Fanout    Cap   Slew  Delay   Time   Description
                            0.0    0.0   clock core_clk (rise edge)
         1    7.1   26.1   13.3   13.3 ^ core_clk (in)
         2   27.3   20.7   30.1   56.6 ^ clkbuf_slices/Y (BUFx12_ASAP7_75t_L)
         4   19.7   17.8   29.0   85.7 ^ clkbuf_slices_0/Y (BUFx12_ASAP7_75t_L)
         1    1.3   10.6   13.1  166.6 ^ u_slice0/u_frag_in.u_port_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
         9    6.1    8.5   18.2  221.4 ^ u_slice0/clkbuf_leaf_21_u_frag_in.port_clk/Y (BUFx12_ASAP7_75t_L)
                     8.6    0.3  221.7 ^ u_slice0/u_frag_in.port_packet[97]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                            0.0  221.7 v input external delay
         1    0.8    5.2    1.2  222.8 v frag3_depth[174] (in)
         1    9.1   25.9   17.0  239.9 v input971/Y (BUFx2_ASAP7_75t_L)
         2    8.1   24.1   26.5  266.3 v u_slice3/input79/Y (BUFx2_ASAP7_75t_L)
         1    0.5    5.7   24.0  290.3 v u_slice3/_26887_/Y (AND2x2_ASAP7_75t_R)
         1    0.6    6.2   11.8  302.1 v u_slice3/_26888_/Y (AO21x1_ASAP7_75t_R)
                     6.2    0.0  302.1 v u_slice3/u_frag_in.port_packet[174]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                 302.1   data arrival time
         2   27.8   21.1   34.7   64.8 ^ clkbuf_slices/Y (BUFx12_ASAP7_75t_L)
         4   21.8   19.3   38.5  103.3 ^ clkbuf_slices_1/Y (BUFx12_ASAP7_75t_L)
         1    1.6   12.4   15.7  201.3 ^ u_slice3/u_frag_in.u_port_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        10    7.4    9.3   20.2  263.4 ^ u_slice3/clkbuf_leaf_22_u_frag_in.port_clk/Y (BUFx12_ASAP7_75t_L)
                     9.8    1.1  264.5 ^ u_slice3/u_frag_in.port_packet[174]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                            8.0  272.5   clock uncertainty
                            4.6  277.1   library hold time
                                 277.1   data required time
                                  25.0   slack (MET)

Some clock buffers of the launch and capture trees are left out above.

The worst setup path of the flat design lies inside ``u_slice3``, from
``data_forward`` to ``u_depth.test_row[15]``, at +13.89 ps in ``func`` at SS
(``func_SS_worst_paths.txt``). The slice's own sign-off reads its worst path
at +10.48 ps, and the top's sign-off reads
the top's worst at +35.85 ps.
