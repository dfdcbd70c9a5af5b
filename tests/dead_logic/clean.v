module dead_logic_clean (a,
    b,
    clk,
    en,
    q,
    scan_en,
    scan_in,
    scan_mode,
    scan_out,
    w);
 input a;
 input b;
 input clk;
 input en;
 output q;
 input scan_en;
 input scan_in;
 input scan_mode;
 output scan_out;
 output w;

 wire clk_buf;
 wire net1;
 wire net2;
 wire \u_core/_0_ ;
 wire \u_core/_2_ ;
 wire \u_core/_4_ ;
 wire \u_core/gclk ;
 wire \u_mem/net3 ;
 wire \u_mem/net4 ;
 wire \u_mem/rd[0] ;
 wire \u_mem/rd[1] ;
 wire \u_mem/rd[2] ;
 wire \u_mem/rd[3] ;
 wire \u_mem/rd[4] ;
 wire \u_mem/rd[5] ;
 wire \u_mem/rd[6] ;
 wire \u_mem/rd[7] ;
 wire \u_mem/rd[8] ;
 wire \u_mem/rd[9] ;
 wire \u_mem/rd[10] ;
 wire \u_mem/rd[11] ;
 wire \u_mem/rd[12] ;
 wire \u_mem/rd[13] ;
 wire \u_mem/rd[14] ;
 wire \u_mem/rd[15] ;
 wire \u_mem/rd[16] ;
 wire \u_mem/rd[17] ;
 wire \u_mem/rd[18] ;
 wire \u_mem/rd[19] ;
 wire \u_mem/rd[20] ;
 wire \u_mem/rd[21] ;
 wire \u_mem/rd[22] ;
 wire \u_mem/rd[23] ;
 wire \u_mem/rd[24] ;
 wire \u_mem/rd[25] ;
 wire \u_mem/rd[26] ;
 wire \u_mem/rd[27] ;
 wire \u_mem/rd[28] ;
 wire \u_mem/rd[29] ;
 wire \u_mem/rd[30] ;
 wire \u_mem/rd[31] ;

 BUFx4_ASAP7_75t_R clock_port_buffer_clk (.A(clk),
    .Y(clk_buf));
 BUFx2_ASAP7_75t_R input1 (.A(scan_en),
    .Y(net1));
 ICGx2_ASAP7_75t_R \u_core/u_icg  (.CLK(clk_buf),
    .ENA(en),
    .SE(net1),
    .GCLK(\u_core/gclk ));
 AND2x2_ASAP7_75t_R \u_core/_1_  (.A(a),
    .B(b),
    .Y(\u_core/_0_ ));
 SDFHx1_ASAP7_75t_R \u_core/r1$_DFF_P_  (.CLK(\u_core/gclk ),
    .QN(\u_core/_2_ ),
    .D(\u_core/_0_ ),
    .SE(net1),
    .SI(scan_in));
 INVx1_ASAP7_75t_R \u_core/_3_  (.A(\u_core/_2_ ),
    .Y(q));
 BUFx2_ASAP7_75t_R hold1 (.A(\u_core/_2_ ),
    .Y(net2));
 SDFHx1_ASAP7_75t_R \u_core/r2$_DFF_P_  (.CLK(\u_core/gclk ),
    .QN(\u_core/_4_ ),
    .D(\u_core/_2_ ),
    .SE(net1),
    .SI(net2));
 XOR2x2_ASAP7_75t_R \u_core/_5_  (.A(\u_mem/rd[0] ),
    .B(\u_core/_4_ ),
    .Y(w));
 BUFx2_ASAP7_75t_R scan_port_buffer_scan_out (.A(\u_core/_4_ ),
    .Y(scan_out));
 fakeram7_256x32 \u_mem/u_macro  (.clk(clk_buf),
    .ce_in(\u_mem/net3 ),
    .we_in(\u_core/_4_ ),
    .addr_in({a,
    b,
    \u_mem/net4 ,
    \u_mem/net4 ,
    a,
    b,
    \u_core/_4_ ,
    \u_core/_2_ }),
    .rd_out({\u_mem/rd[31] ,
    \u_mem/rd[30] ,
    \u_mem/rd[29] ,
    \u_mem/rd[28] ,
    \u_mem/rd[27] ,
    \u_mem/rd[26] ,
    \u_mem/rd[25] ,
    \u_mem/rd[24] ,
    \u_mem/rd[23] ,
    \u_mem/rd[22] ,
    \u_mem/rd[21] ,
    \u_mem/rd[20] ,
    \u_mem/rd[19] ,
    \u_mem/rd[18] ,
    \u_mem/rd[17] ,
    \u_mem/rd[16] ,
    \u_mem/rd[15] ,
    \u_mem/rd[14] ,
    \u_mem/rd[13] ,
    \u_mem/rd[12] ,
    \u_mem/rd[11] ,
    \u_mem/rd[10] ,
    \u_mem/rd[9] ,
    \u_mem/rd[8] ,
    \u_mem/rd[7] ,
    \u_mem/rd[6] ,
    \u_mem/rd[5] ,
    \u_mem/rd[4] ,
    \u_mem/rd[3] ,
    \u_mem/rd[2] ,
    \u_mem/rd[1] ,
    \u_mem/rd[0] }),
    .wd_in({\u_mem/net4 ,
    \u_mem/net4 ,
    \u_mem/net4 ,
    \u_mem/net4 ,
    \u_mem/net4 ,
    \u_mem/net4 ,
    \u_mem/net4 ,
    \u_mem/net4 ,
    \u_mem/net4 ,
    \u_mem/net4 ,
    \u_mem/net4 ,
    \u_mem/net4 ,
    \u_mem/net4 ,
    \u_mem/net4 ,
    \u_mem/net4 ,
    \u_mem/net4 ,
    \u_mem/net4 ,
    \u_mem/net4 ,
    \u_mem/net4 ,
    \u_mem/net4 ,
    \u_mem/net4 ,
    \u_mem/net4 ,
    \u_mem/net4 ,
    \u_mem/net4 ,
    \u_mem/net4 ,
    \u_mem/net4 ,
    \u_mem/net4 ,
    \u_mem/net4 ,
    \u_mem/net4 ,
    \u_mem/net4 ,
    \u_core/_4_ ,
    a}));
 TIEHIx1_ASAP7_75t_R \u_mem/u_macro_3  (.H(\u_mem/net3 ));
 TIELOx1_ASAP7_75t_R \u_mem/u_macro_4  (.L(\u_mem/net4 ));
 TAPCELL_ASAP7_75t_R TAP_0 ();
 FILLER_ASAP7_75t_R FILLER_0_1 ();
 FILLERxp5_ASAP7_75t_R FILLER_0_2 ();
endmodule
