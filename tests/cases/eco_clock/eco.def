VERSION 5.8 ;
DESIGN susak_c2c ;
NETS 2 ;
    - clknet_leaf_8 ( clkbuf_leaf_8 Y ) ( u_a/q0$_DFF_P_ CLK ) ( u_a/q1$_DFF_P_ CLK ) ( u_a/q2$_DFF_P_ CLK ) ( u_a/q3$_DFF_P_ CLK ) + USE CLOCK ;
    - eco1/clknet_leaf_tstat ( eco1/clkbuf_leaf_tstat Y ) ( u_trk_stat/accepts\[0\]$_SDFFE_PP0P_ CLK ) ( u_trk_stat/accepts\[1\]$_SDFFE_PP0P_ CLK ) + USE CLOCK ;
END NETS
END DESIGN
