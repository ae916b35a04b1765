Flat timing across both levels: F3
==================================

``make handoff RUN_NAME=F3`` ran flat timing on F3's build
(``scripts/flat_timing.sh``, 4 sessions of 4 threads): OpenSTA reads the
top's and the slice's netlists after their ECOs, the top's SPEF and the
slice's SPEF once for each of the four copies, and the top's constraints of
each mode. The reports are in ``build/handoff/flat_timing``. F3's top is not
signed off (clock slew at 22 ``reg_clk`` pins), so these are the figures of
the best routed build, not of a release.

Every mode and corner passes::

    top func SS    setup WNS +0.85 ps     hold WNS +25.17 ps
    top func FF    setup WNS +220.85 ps   hold WNS +7.09 ps
    top shift SS   setup WNS +434.89 ps   hold WNS +18.57 ps
    top shift FF   setup WNS +660.50 ps   hold WNS +7.09 ps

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
     - +65.39
     - ``frag1_valid`` to ``u_slice1/u_frag_in.u_port_gate.u_icg/ENA``
     - +65.82
     - ``frag3_depth[174]`` to ``u_slice3/u_frag_in.port_packet[174]``
   * - ``func`` FF
     - +251.49
     - ``scan_in[3]`` to ``u_slice0/u_miss.store_wr_data[4]`` (SI)
     - +7.09
     - ``u_slice0/u_reduce.run_min[17]`` to ``u_bounds.held_min[1]``
   * - ``shift`` SS
     - +3,631.60
     - ``scan_en`` to ``u_slice0/rd_depth[36]`` (SE)
     - +65.69
     - ``frag3_depth[174]`` to ``u_slice3/u_frag_in.port_packet[174]``
   * - ``shift`` FF
     - +4,401.86
     - ``scan_en`` to ``u_slice0/rd_depth[36]`` (SE)
     - +7.09
     - ``u_slice0/u_reduce.run_min[17]`` to ``u_bounds.held_min[1]``

The thinnest is hold at FF from the slice's reduction into the bounds
registers of the top, end to end (``func_FF_crossing_paths.txt``)::

    Fanout    Cap   Slew  Delay   Time   Description
                            0.0    0.0   clock core_clk (rise edge)
         1    7.1   26.0   13.3   13.3 ^ core_clk (in)
         2   31.0   21.7   31.0   57.6 ^ clkbuf_slices/Y (BUFx12_ASAP7_75t_L)
         4   18.8   17.1   28.1   85.8 ^ clkbuf_slices_0/Y (BUFx12_ASAP7_75t_L)
         2    5.4    8.6   23.7  109.5 ^ u_slice0/clkbuf_0_core_clk/Y (BUFx12_ASAP7_75t_L)
         1    1.3   10.6   14.9  184.1 ^ u_slice0/u_reduce.u_run_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
         8    5.4    8.1   17.0  217.8 ^ u_slice0/clkbuf_3_2__f_u_reduce.run_clk/Y (BUFx12_ASAP7_75t_L)
                     8.2    0.3  218.1 ^ u_slice0/u_reduce.run_min[17]$_SDFFE_PP1P_/CLK (SDFHx1_ASAP7_75t_L)
         4    3.3   24.0   34.3  252.4 v u_slice0/u_reduce.run_min[17]$_SDFFE_PP1P_/QN (SDFHx1_ASAP7_75t_L)
         1    2.8   12.4   23.5  275.8 v u_slice0/_18473_/Y (XNOR2x2_ASAP7_75t_R)
         1    1.7    7.3   13.8  289.7 v u_slice0/output895/Y (BUFx2_ASAP7_75t_L)
         1    0.7    6.8   14.6  304.3 v _27434_/Y (AO21x1_ASAP7_75t_R)
                     6.8    0.1  304.3 v u_bounds.held_min[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                 304.3   data arrival time
        14    9.4   12.3   47.0  286.5 ^ clkbuf_leaf_5_core_clk_regs/Y (BUFx12_ASAP7_75t_L)
                    12.7    1.1  287.6 ^ u_bounds.held_min[1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                            8.0  295.6   clock uncertainty
                           -3.5  292.1   clock reconvergence pessimism
                            5.2  297.2   library hold time
                                 297.2   data required time
                                   7.1   slack (MET)

Some clock buffers of the launch and capture trees are left out above.

The worst setup path of the flat design crosses no slice pin. It is the L2
input ``l2_rd_rsp_id[1]`` to ``u_l2_rd.walk_rsp_valid`` at +0.8 ps in
``func`` at SS (``func_SS_worst_paths.txt``), which the top's own sign-off
reads at +9.30 ps: flat timing counts the port budgets from the mean clock
arrival over the slices' registers as well, and at SS that reference stands
later than the top's.
