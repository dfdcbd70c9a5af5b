Worst paths of the clean-checkout rebuild
=========================================

Excerpts of the reports that ``signoff run signoff/leeboard_tr.toml`` wrote
in ``make signoff`` of the clean-checkout rebuild at commit 142df39
(runs/rebuild.rst). Slack is in ns. The worst paths of the second whole
sign-off run, and why they moved, are in runs/closure.rst.

Setup, func mode, SS: the worst path
------------------------------------

The worst path is a pclk-to-clk_dsp crossing, timed against its one-period
max delay with clock latency ignored. Five hold buffers sit on the
request register's output, which the pclk register and scan paths share
with the crossing.

::

    Startpoint: u_apb/request_address[5]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by pclk)
    Endpoint: u_nco/drop_candidate[23]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk_dsp)
    Path Group: path delay
    Path Type: max
    
    Fanout       Cap      Slew     Delay      Time   Description
    ...
                        0.0148    0.0000    0.0000 ^ u_apb/request_address[5]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
         3    2.4384    0.0433    0.0717    0.0717 ^ u_apb/request_address[5]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
         1    0.6065    0.0119    0.0364    0.1081 ^ u_apb/hold12361/Y (BUFx2_ASAP7_75t_R)
         1    0.7765    0.0120    0.0258    0.1339 ^ u_apb/hold11259/Y (BUFx2_ASAP7_75t_R)
         1    0.9265    0.0130    0.0264    0.1603 ^ u_apb/hold11053/Y (BUFx2_ASAP7_75t_R)
         2    2.6660    0.0254    0.0334    0.1938 ^ u_apb/hold10962/Y (BUFx2_ASAP7_75t_R)
    ...
         1    0.6014    0.0196    0.0549    0.5633 v u_nco/_07180_/Y (OR3x1_ASAP7_75t_R)
         1    0.7546    0.0171    0.0359    0.5992 v u_nco/_07181_/Y (AO221x1_ASAP7_75t_L)
    ...
                        0.0108    0.0000    0.8535 ^ u_nco/drop_candidate[23]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                            0.8535   data arrival time
    
                                  0.8888    0.8888   max_delay
                                 -0.0224    0.8664   library setup time
                                            0.8664   data required time
    -------------------------------------------------------------------------------------
                                            0.8664   data required time
                                           -0.8535   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0129   slack (MET)
        0.0129   slack (MET)

Next endpoints at SS in func mode, worst path each:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Endpoint
     - Startpoint
   * - +12.9, +13.1, +14.8
     - u_nco/drop_candidate[23], [22], [19]
     - u_apb/request_address[5] (crossing, max delay)
   * - +16.8
     - u_nco/pointer[23]
     - u_sleep/profile
   * - +18.0, +18.7, +18.9
     - u_loop/integrator[14], [20], [23]
     - u_apb/request_data[4] (crossing, max delay)
   * - +18.4
     - u_nco/pointer[13]
     - u_loop/partner_pointer[1]
   * - +19.4
     - u_ted/power[46]
     - g_lane[3].u_lane/u_filter_q/sample_out[1]
   * - +19.6
     - u_nco/candidate[236]
     - u_loop/integrator[14]

Hold at FF: the worst path of each mode
---------------------------------------

Both modes share one worst hold path, a functional path from lane 8's Q
filter output into the equalizer output register, on different leaves of
the tree. No scan hop is among the worst.

::

    func and shift:
      Startpoint: g_lane[8].u_lane/u_filter_q/sample_out[1]$_SDFF_PN1_
      Endpoint: u_output/eq_data_q[49]$_DFF_P_
      Path Group: clk_dsp
      0.0069   slack (MET)
