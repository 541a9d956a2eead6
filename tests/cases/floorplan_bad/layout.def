VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gangway_dcr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2235360 1130220 ) ;
COMPONENTS 12 ;
    - u_row_pass.u_coef_mem.u_coef_row_lo.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 504480 11340 ) FS ;
    - u_row_pass.u_coef_mem.u_coef_row_hi.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 504480 315700 ) FS ;
    - u_corner_turn.u_ct_bank0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 504480 656200 ) FS ;
    - u_corner_turn.u_ct_bank1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 504480 927540 ) N ;
    - u_col_pass.u_coef_mem.u_coef_col_lo.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 1380960 11340 ) FS ;
    - u_col_pass.u_coef_mem.u_coef_col_hi.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 1380960 315700 ) N ;
    - u_corner_turn.u_ct_bank2.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1380960 656200 ) FS ;
    - u_corner_turn.u_ct_bank3.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1380960 927540 ) N ;
    - u_cfg_port.u_sync_ack.stage1 sg13g2_sdfrbpq_1 + PLACED ( 40320 563220 ) N ;
    - u_regs.ack_level sg13g2_sdfrbpq_1 + PLACED ( 600000 400000 ) N ;
    - u_regs.resp\[0\] sg13g2_dfrbpq_1 + PLACED ( 610080 400000 ) N ;
    - _100_ sg13g2_buf_1 + PLACED ( 30240 563220 ) N ;
END COMPONENTS
PINS 9 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 565110 ) N ;
    - cfg_clk + NET cfg_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 560910 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 556710 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 552510 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 600000 ) N ;
    - lane_s_data[0] + NET lane_s_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 111360 360 ) N ;
    - lane_n_data[0] + NET lane_n_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 113760 1129860 ) N ;
    - m_axis_tvalid + NET m_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 700000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -3000 -500 ) ( 3000 500 )
        + FIXED ( 100000 565000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + ROUTED TopMetal2 6000 + SHAPE STRIPE ( 100000 11340 ) ( 100000 1118880 ) + USE POWER ;
END SPECIALNETS
NETS 6 ;
    - clk ( PIN clk ) ( u_regs.ack_level CLK ) ( u_regs.resp\[0\] CLK ) + USE SIGNAL ;
    - cfg_clk ( PIN cfg_clk ) ( u_cfg_port.u_sync_ack.stage1 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_regs.ack_level SCE ) ( u_cfg_port.u_sync_ack.stage1 SCE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_regs.ack_level SCD ) + USE SIGNAL ;
    - ack ( u_regs.ack_level Q ) ( u_cfg_port.u_sync_ack.stage1 SCD ) + USE SIGNAL ;
    - chain_end ( u_cfg_port.u_sync_ack.stage1 Q ) ( _100_ A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( _100_ X ) + USE SIGNAL ;
END NETS
END DESIGN
