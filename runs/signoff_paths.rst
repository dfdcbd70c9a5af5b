Worst paths of the second whole sign-off run
============================================

Excerpts of the reports that ``signoff run signoff/leeboard_tr.toml``
wrote for the fourth tree's final database (runs/signoff.rst). Slack is in
ns.

Setup, func mode, SS: the worst path
------------------------------------

::

    Startpoint: u_loop/integrator[21]$_SDFFE_PN1P_
                (rising edge-triggered flip-flop clocked by clk_dsp)
    Endpoint: u_nco/candidate[143]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk_dsp)
    Path Group: clk_dsp
    Path Type: max
    ...
        20   18.0974    0.0345    0.0473    0.2852 ^ clkbuf_leaf_30_clock_leaf_driver_1_out/Y (BUFx8_ASAP7_75t_SL)
                        0.0376    0.0058    0.2910 ^ u_loop/integrator[21]$_SDFFE_PN1P_/CLK (SDFHx1_ASAP7_75t_L)
         3    4.7559    0.0624    0.0900    0.3810 v u_loop/integrator[21]$_SDFFE_PN1P_/QN (SDFHx1_ASAP7_75t_L)
         3    7.6956    0.0464    0.0372    0.4182 ^ u_loop/_1509_/Y (INVx4_ASAP7_75t_R)
        26   31.4516    0.0740    0.0369    0.4551 ^ u_nco/place10022/Y (BUFx6f_ASAP7_75t_L)
        20   18.5209    0.1196    0.1343    0.5894 ^ u_nco/place10020/Y (BUFx2_ASAP7_75t_L)
         4    4.7209    0.0754    0.0624    0.6518 v u_nco/_05807_/Y (NAND2x1_ASAP7_75t_R)
         1    0.6166    0.0151    0.0509    0.7027 v u_nco/_05808_/Y (AND2x2_ASAP7_75t_R)
         1    0.4979    0.0226    0.0613    0.7639 v u_nco/_05811_/Y (OA33x2_ASAP7_75t_R)
         1    0.9147    0.0214    0.0591    0.8230 v u_nco/_05819_/Y (OA211x2_ASAP7_75t_R)
         3    1.8150    0.0237    0.0510    0.8740 ^ u_nco/_05820_/Y (XNOR2x2_ASAP7_75t_R)
         3    2.9978    0.0521    0.0534    0.9273 ^ u_nco/_05843_/Y (AO22x1_ASAP7_75t_R)
         1    0.6554    0.0207    0.0212    0.9485 v u_nco/_05847_/Y (AOI21x1_ASAP7_75t_R)
         2    3.0124    0.0194    0.0239    0.9724 v u_nco/_05848_/Y (OA21x2_ASAP7_75t_SL)
         2    3.0914    0.0197    0.0296    1.0019 v u_nco/_06464_/Y (OA21x2_ASAP7_75t_SL)
         2    1.9018    0.0177    0.0304    1.0323 v u_nco/_06537_/Y (MAJx2_ASAP7_75t_SL)
         2    1.6237    0.0157    0.0263    1.0586 v u_nco/_06553_/Y (OA21x2_ASAP7_75t_SL)
         1    0.8727    0.0131    0.0230    1.0815 v u_nco/_06575_/Y (OA21x2_ASAP7_75t_SL)
    ...
    -------------------------------------------------------------------------------------
                                            1.1094   data required time
                                           -1.1088   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0006   slack (MET)

Hold at FF: the worst path of each mode
---------------------------------------

::

    func:
      Startpoint: g_lane[5].u_lane/u_filter_q/address_p2[0]$_DFF_P_
      Endpoint: u_apb/coef_load_enable[15]$_SDFF_PN0_
      0.0031   slack (MET)
    shift:
      Startpoint: g_lane[5].u_lane/u_filter_q/address_p2[0]$_DFF_P_
      Endpoint: u_apb/coef_load_enable[15]$_SDFF_PN0_
      0.0031   slack (MET)
