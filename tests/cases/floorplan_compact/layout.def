VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gangway_dcr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2207520 1103760 ) ;
COMPONENTS 29 ;
    - u_row_pass.u_coef_mem.u_coef_row_lo.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 471840 11340 ) FS ;
    - u_row_pass.u_coef_mem.u_coef_row_hi.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 471840 253700 ) N ;
    - u_corner_turn.u_ct_bank0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 471840 629740 ) FS ;
    - u_corner_turn.u_ct_bank1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 471840 901080 ) N ;
    - u_col_pass.u_coef_mem.u_coef_col_lo.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 1340640 11340 ) FS ;
    - u_col_pass.u_coef_mem.u_coef_col_hi.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 1340640 253700 ) N ;
    - u_corner_turn.u_ct_bank2.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1340640 629740 ) FS ;
    - u_corner_turn.u_ct_bank3.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1340640 901080 ) N ;
    - u_out_stream.m_axis_tvalid$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 2144960 521640 ) N ;
    - u_out_stream.m_axis_tlast$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 2161760 521640 ) N ;
    - u_out_stream.m_axis_tuser$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 2144960 525420 ) FS ;
    - u_out_stream.m_axis_tdata\[0\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 2161760 525420 ) FS ;
    - u_out_stream.m_axis_tdata\[1\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 2144960 529200 ) N ;
    - u_out_stream.m_axis_tdata\[2\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 2161760 529200 ) N ;
    - u_out_stream.m_axis_tdata\[3\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 2144960 532980 ) FS ;
    - u_out_stream.m_axis_tdata\[4\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 2161760 532980 ) FS ;
    - u_out_stream.m_axis_tdata\[5\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 2144960 536760 ) N ;
    - u_out_stream.m_axis_tdata\[6\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 2161760 536760 ) N ;
    - u_out_stream.m_axis_tdata\[7\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 2144960 540540 ) FS ;
    - u_out_stream.m_axis_tdata\[8\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 2161760 540540 ) FS ;
    - u_out_stream.m_axis_tdata\[9\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 2144960 544320 ) N ;
    - u_out_stream.m_axis_tdata\[10\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 2161760 544320 ) N ;
    - u_out_stream.m_axis_tdata\[11\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 2144960 548100 ) FS ;
    - u_out_stream.m_axis_tdata\[12\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 2161760 548100 ) FS ;
    - u_out_stream.m_axis_tdata\[13\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 2144960 551880 ) N ;
    - u_out_stream.m_axis_tdata\[14\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 2161760 551880 ) N ;
    - u_out_stream.m_axis_tdata\[15\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 2144960 555660 ) FS ;
    - u_out_stream.tie_4 sg13g2_tiehi + PLACED ( 2178560 521640 ) N ;
    - u_out_stream.buffer_15 sg13g2_buf_2 + PLACED ( 2195040 589680 ) N ;
END COMPONENTS
PINS 269 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 497280 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 501480 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 505680 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 509880 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 514080 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 518280 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 522480 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 526680 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 530880 ) N ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 535080 ) N ;
    - cfg_rst_n + NET cfg_rst_n + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 539280 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 543480 ) N ;
    - cfg_clk + NET cfg_clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 547680 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 551880 ) N ;
    - cfg_req + NET cfg_req + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 556080 ) N ;
    - cfg_we + NET cfg_we + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 560280 ) N ;
    - cfg_addr[0] + NET cfg_addr[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 564480 ) N ;
    - cfg_addr[1] + NET cfg_addr[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 568680 ) N ;
    - cfg_addr[2] + NET cfg_addr[2] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 572880 ) N ;
    - cfg_addr[3] + NET cfg_addr[3] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 577080 ) N ;
    - cfg_addr[4] + NET cfg_addr[4] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 581280 ) N ;
    - cfg_addr[5] + NET cfg_addr[5] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 585480 ) N ;
    - cfg_addr[6] + NET cfg_addr[6] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 589680 ) N ;
    - cfg_addr[7] + NET cfg_addr[7] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 593880 ) N ;
    - cfg_wdata[0] + NET cfg_wdata[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 598080 ) N ;
    - cfg_wdata[1] + NET cfg_wdata[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 602280 ) N ;
    - cfg_wdata[2] + NET cfg_wdata[2] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 606480 ) N ;
    - cfg_wdata[3] + NET cfg_wdata[3] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 610680 ) N ;
    - cfg_wdata[4] + NET cfg_wdata[4] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 614880 ) N ;
    - cfg_wdata[5] + NET cfg_wdata[5] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 619080 ) N ;
    - cfg_wdata[6] + NET cfg_wdata[6] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 623280 ) N ;
    - cfg_wdata[7] + NET cfg_wdata[7] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 627480 ) N ;
    - cfg_wdata[8] + NET cfg_wdata[8] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 631680 ) N ;
    - cfg_wdata[9] + NET cfg_wdata[9] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 635880 ) N ;
    - cfg_wdata[10] + NET cfg_wdata[10] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 640080 ) N ;
    - cfg_wdata[11] + NET cfg_wdata[11] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 644280 ) N ;
    - cfg_wdata[12] + NET cfg_wdata[12] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 648480 ) N ;
    - cfg_wdata[13] + NET cfg_wdata[13] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 652680 ) N ;
    - cfg_wdata[14] + NET cfg_wdata[14] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 656880 ) N ;
    - cfg_wdata[15] + NET cfg_wdata[15] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 661080 ) N ;
    - cfg_wdata[16] + NET cfg_wdata[16] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 665280 ) N ;
    - cfg_wdata[17] + NET cfg_wdata[17] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 669480 ) N ;
    - cfg_wdata[18] + NET cfg_wdata[18] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 673680 ) N ;
    - cfg_wdata[19] + NET cfg_wdata[19] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 677880 ) N ;
    - cfg_wdata[20] + NET cfg_wdata[20] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 682080 ) N ;
    - cfg_wdata[21] + NET cfg_wdata[21] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 686280 ) N ;
    - cfg_wdata[22] + NET cfg_wdata[22] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 690480 ) N ;
    - cfg_wdata[23] + NET cfg_wdata[23] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 694680 ) N ;
    - cfg_wdata[24] + NET cfg_wdata[24] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 698880 ) N ;
    - cfg_wdata[25] + NET cfg_wdata[25] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 703080 ) N ;
    - cfg_wdata[26] + NET cfg_wdata[26] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 707280 ) N ;
    - cfg_wdata[27] + NET cfg_wdata[27] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 711480 ) N ;
    - cfg_wdata[28] + NET cfg_wdata[28] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 715680 ) N ;
    - cfg_wdata[29] + NET cfg_wdata[29] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 719880 ) N ;
    - cfg_wdata[30] + NET cfg_wdata[30] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 724080 ) N ;
    - cfg_wdata[31] + NET cfg_wdata[31] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 728280 ) N ;
    - cfg_ack + NET cfg_ack + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 732480 ) N ;
    - cfg_rdata[0] + NET cfg_rdata[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 736680 ) N ;
    - cfg_rdata[1] + NET cfg_rdata[1] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 740880 ) N ;
    - cfg_rdata[2] + NET cfg_rdata[2] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 745080 ) N ;
    - cfg_rdata[3] + NET cfg_rdata[3] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 749280 ) N ;
    - cfg_rdata[4] + NET cfg_rdata[4] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 753480 ) N ;
    - cfg_rdata[5] + NET cfg_rdata[5] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 757680 ) N ;
    - cfg_rdata[6] + NET cfg_rdata[6] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 761880 ) N ;
    - cfg_rdata[7] + NET cfg_rdata[7] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 766080 ) N ;
    - cfg_rdata[8] + NET cfg_rdata[8] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 770280 ) N ;
    - cfg_rdata[9] + NET cfg_rdata[9] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 774480 ) N ;
    - cfg_rdata[10] + NET cfg_rdata[10] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 778680 ) N ;
    - cfg_rdata[11] + NET cfg_rdata[11] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 782880 ) N ;
    - cfg_rdata[12] + NET cfg_rdata[12] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 787080 ) N ;
    - cfg_rdata[13] + NET cfg_rdata[13] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 791280 ) N ;
    - cfg_rdata[14] + NET cfg_rdata[14] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 795480 ) N ;
    - cfg_rdata[15] + NET cfg_rdata[15] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 799680 ) N ;
    - cfg_rdata[16] + NET cfg_rdata[16] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 803880 ) N ;
    - cfg_rdata[17] + NET cfg_rdata[17] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 808080 ) N ;
    - cfg_rdata[18] + NET cfg_rdata[18] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 812280 ) N ;
    - cfg_rdata[19] + NET cfg_rdata[19] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 816480 ) N ;
    - cfg_rdata[20] + NET cfg_rdata[20] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 820680 ) N ;
    - cfg_rdata[21] + NET cfg_rdata[21] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 824880 ) N ;
    - cfg_rdata[22] + NET cfg_rdata[22] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 829080 ) N ;
    - cfg_rdata[23] + NET cfg_rdata[23] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 833280 ) N ;
    - cfg_rdata[24] + NET cfg_rdata[24] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 837480 ) N ;
    - cfg_rdata[25] + NET cfg_rdata[25] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 841680 ) N ;
    - cfg_rdata[26] + NET cfg_rdata[26] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 845880 ) N ;
    - cfg_rdata[27] + NET cfg_rdata[27] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 850080 ) N ;
    - cfg_rdata[28] + NET cfg_rdata[28] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 854280 ) N ;
    - cfg_rdata[29] + NET cfg_rdata[29] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 858480 ) N ;
    - cfg_rdata[30] + NET cfg_rdata[30] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 862680 ) N ;
    - cfg_rdata[31] + NET cfg_rdata[31] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 866880 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 871080 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 875280 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 879480 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 883680 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 887880 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 892080 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 896280 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 900480 ) N ;
    - m_axis_tready + NET m_axis_tready + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 2207160 509880 ) N ;
    - m_axis_tvalid + NET m_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 2207160 514080 ) N ;
    - m_axis_tlast + NET m_axis_tlast + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 2207160 518280 ) N ;
    - m_axis_tuser + NET m_axis_tuser + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 2207160 522480 ) N ;
    - m_axis_tdata[0] + NET m_axis_tdata[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 2207160 526680 ) N ;
    - m_axis_tdata[1] + NET m_axis_tdata[1] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 2207160 530880 ) N ;
    - m_axis_tdata[2] + NET m_axis_tdata[2] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 2207160 535080 ) N ;
    - m_axis_tdata[3] + NET m_axis_tdata[3] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 2207160 539280 ) N ;
    - m_axis_tdata[4] + NET m_axis_tdata[4] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 2207160 543480 ) N ;
    - m_axis_tdata[5] + NET m_axis_tdata[5] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 2207160 547680 ) N ;
    - m_axis_tdata[6] + NET m_axis_tdata[6] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 2207160 551880 ) N ;
    - m_axis_tdata[7] + NET m_axis_tdata[7] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 2207160 556080 ) N ;
    - m_axis_tdata[8] + NET m_axis_tdata[8] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 2207160 560280 ) N ;
    - m_axis_tdata[9] + NET m_axis_tdata[9] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 2207160 564480 ) N ;
    - m_axis_tdata[10] + NET m_axis_tdata[10] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 2207160 568680 ) N ;
    - m_axis_tdata[11] + NET m_axis_tdata[11] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 2207160 572880 ) N ;
    - m_axis_tdata[12] + NET m_axis_tdata[12] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 2207160 577080 ) N ;
    - m_axis_tdata[13] + NET m_axis_tdata[13] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 2207160 581280 ) N ;
    - m_axis_tdata[14] + NET m_axis_tdata[14] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 2207160 585480 ) N ;
    - m_axis_tdata[15] + NET m_axis_tdata[15] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 2207160 589680 ) N ;
    - lane_s_data[0] + NET lane_s_data[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 89280 360 ) N ;
    - lane_n_data[0] + NET lane_n_data[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 89280 1103400 ) N ;
    - lane_s_data[1] + NET lane_s_data[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 91200 360 ) N ;
    - lane_n_data[1] + NET lane_n_data[1] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 91200 1103400 ) N ;
    - lane_s_data[2] + NET lane_s_data[2] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 92640 360 ) N ;
    - lane_n_data[2] + NET lane_n_data[2] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 92640 1103400 ) N ;
    - lane_s_data[3] + NET lane_s_data[3] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 94560 360 ) N ;
    - lane_n_data[3] + NET lane_n_data[3] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 94560 1103400 ) N ;
    - lane_s_data[4] + NET lane_s_data[4] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 96480 360 ) N ;
    - lane_n_data[4] + NET lane_n_data[4] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 96480 1103400 ) N ;
    - lane_s_data[5] + NET lane_s_data[5] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 97920 360 ) N ;
    - lane_n_data[5] + NET lane_n_data[5] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 97920 1103400 ) N ;
    - lane_s_data[6] + NET lane_s_data[6] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 99840 360 ) N ;
    - lane_n_data[6] + NET lane_n_data[6] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 99840 1103400 ) N ;
    - lane_s_data[7] + NET lane_s_data[7] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 101280 360 ) N ;
    - lane_n_data[7] + NET lane_n_data[7] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 101280 1103400 ) N ;
    - lane_s_data[8] + NET lane_s_data[8] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 103200 360 ) N ;
    - lane_n_data[8] + NET lane_n_data[8] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 103200 1103400 ) N ;
    - lane_s_data[9] + NET lane_s_data[9] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 104640 360 ) N ;
    - lane_n_data[9] + NET lane_n_data[9] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 104640 1103400 ) N ;
    - lane_s_data[10] + NET lane_s_data[10] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 106560 360 ) N ;
    - lane_n_data[10] + NET lane_n_data[10] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 106560 1103400 ) N ;
    - lane_s_data[11] + NET lane_s_data[11] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 108000 360 ) N ;
    - lane_n_data[11] + NET lane_n_data[11] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 108000 1103400 ) N ;
    - lane_s_data[12] + NET lane_s_data[12] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 109920 360 ) N ;
    - lane_n_data[12] + NET lane_n_data[12] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 109920 1103400 ) N ;
    - lane_s_data[13] + NET lane_s_data[13] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 111840 360 ) N ;
    - lane_n_data[13] + NET lane_n_data[13] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 111840 1103400 ) N ;
    - lane_s_data[14] + NET lane_s_data[14] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 113280 360 ) N ;
    - lane_n_data[14] + NET lane_n_data[14] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 113280 1103400 ) N ;
    - lane_s_data[15] + NET lane_s_data[15] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 115200 360 ) N ;
    - lane_n_data[15] + NET lane_n_data[15] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 115200 1103400 ) N ;
    - lane_s_valid[0] + NET lane_s_valid[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 116640 360 ) N ;
    - lane_n_valid[0] + NET lane_n_valid[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 116640 1103400 ) N ;
    - lane_s_first[0] + NET lane_s_first[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 118560 360 ) N ;
    - lane_n_first[0] + NET lane_n_first[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 118560 1103400 ) N ;
    - lane_s_last[0] + NET lane_s_last[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 120000 360 ) N ;
    - lane_n_last[0] + NET lane_n_last[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 120000 1103400 ) N ;
    - lane_s_data[16] + NET lane_s_data[16] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 121920 360 ) N ;
    - lane_n_data[16] + NET lane_n_data[16] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 121920 1103400 ) N ;
    - lane_s_data[17] + NET lane_s_data[17] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 123840 360 ) N ;
    - lane_n_data[17] + NET lane_n_data[17] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 123840 1103400 ) N ;
    - lane_s_data[18] + NET lane_s_data[18] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 125280 360 ) N ;
    - lane_n_data[18] + NET lane_n_data[18] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 125280 1103400 ) N ;
    - lane_s_data[19] + NET lane_s_data[19] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 127200 360 ) N ;
    - lane_n_data[19] + NET lane_n_data[19] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 127200 1103400 ) N ;
    - lane_s_data[20] + NET lane_s_data[20] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 128640 360 ) N ;
    - lane_n_data[20] + NET lane_n_data[20] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 128640 1103400 ) N ;
    - lane_s_data[21] + NET lane_s_data[21] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 130560 360 ) N ;
    - lane_n_data[21] + NET lane_n_data[21] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 130560 1103400 ) N ;
    - lane_s_data[22] + NET lane_s_data[22] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 132000 360 ) N ;
    - lane_n_data[22] + NET lane_n_data[22] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 132000 1103400 ) N ;
    - lane_s_data[23] + NET lane_s_data[23] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 133920 360 ) N ;
    - lane_n_data[23] + NET lane_n_data[23] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 133920 1103400 ) N ;
    - lane_s_data[24] + NET lane_s_data[24] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 135360 360 ) N ;
    - lane_n_data[24] + NET lane_n_data[24] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 135360 1103400 ) N ;
    - lane_s_data[25] + NET lane_s_data[25] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 137280 360 ) N ;
    - lane_n_data[25] + NET lane_n_data[25] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 137280 1103400 ) N ;
    - lane_s_data[26] + NET lane_s_data[26] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 139200 360 ) N ;
    - lane_n_data[26] + NET lane_n_data[26] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 139200 1103400 ) N ;
    - lane_s_data[27] + NET lane_s_data[27] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 140640 360 ) N ;
    - lane_n_data[27] + NET lane_n_data[27] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 140640 1103400 ) N ;
    - lane_s_data[28] + NET lane_s_data[28] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 142560 360 ) N ;
    - lane_n_data[28] + NET lane_n_data[28] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 142560 1103400 ) N ;
    - lane_s_data[29] + NET lane_s_data[29] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 144000 360 ) N ;
    - lane_n_data[29] + NET lane_n_data[29] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 144000 1103400 ) N ;
    - lane_s_data[30] + NET lane_s_data[30] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 145920 360 ) N ;
    - lane_n_data[30] + NET lane_n_data[30] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 145920 1103400 ) N ;
    - lane_s_data[31] + NET lane_s_data[31] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 147360 360 ) N ;
    - lane_n_data[31] + NET lane_n_data[31] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 147360 1103400 ) N ;
    - lane_s_valid[1] + NET lane_s_valid[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 149280 360 ) N ;
    - lane_n_valid[1] + NET lane_n_valid[1] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 149280 1103400 ) N ;
    - lane_s_first[1] + NET lane_s_first[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 151200 360 ) N ;
    - lane_n_first[1] + NET lane_n_first[1] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 151200 1103400 ) N ;
    - lane_s_last[1] + NET lane_s_last[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 152640 360 ) N ;
    - lane_n_last[1] + NET lane_n_last[1] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 152640 1103400 ) N ;
    - lane_s_data[32] + NET lane_s_data[32] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 154560 360 ) N ;
    - lane_n_data[32] + NET lane_n_data[32] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 154560 1103400 ) N ;
    - lane_s_data[33] + NET lane_s_data[33] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 156000 360 ) N ;
    - lane_n_data[33] + NET lane_n_data[33] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 156000 1103400 ) N ;
    - lane_s_data[34] + NET lane_s_data[34] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 157920 360 ) N ;
    - lane_n_data[34] + NET lane_n_data[34] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 157920 1103400 ) N ;
    - lane_s_data[35] + NET lane_s_data[35] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 159360 360 ) N ;
    - lane_n_data[35] + NET lane_n_data[35] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 159360 1103400 ) N ;
    - lane_s_data[36] + NET lane_s_data[36] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 161280 360 ) N ;
    - lane_n_data[36] + NET lane_n_data[36] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 161280 1103400 ) N ;
    - lane_s_data[37] + NET lane_s_data[37] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 163200 360 ) N ;
    - lane_n_data[37] + NET lane_n_data[37] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 163200 1103400 ) N ;
    - lane_s_data[38] + NET lane_s_data[38] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 164640 360 ) N ;
    - lane_n_data[38] + NET lane_n_data[38] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 164640 1103400 ) N ;
    - lane_s_data[39] + NET lane_s_data[39] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 166560 360 ) N ;
    - lane_n_data[39] + NET lane_n_data[39] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 166560 1103400 ) N ;
    - lane_s_data[40] + NET lane_s_data[40] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 168000 360 ) N ;
    - lane_n_data[40] + NET lane_n_data[40] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 168000 1103400 ) N ;
    - lane_s_data[41] + NET lane_s_data[41] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 169920 360 ) N ;
    - lane_n_data[41] + NET lane_n_data[41] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 169920 1103400 ) N ;
    - lane_s_data[42] + NET lane_s_data[42] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 171360 360 ) N ;
    - lane_n_data[42] + NET lane_n_data[42] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 171360 1103400 ) N ;
    - lane_s_data[43] + NET lane_s_data[43] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 173280 360 ) N ;
    - lane_n_data[43] + NET lane_n_data[43] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 173280 1103400 ) N ;
    - lane_s_data[44] + NET lane_s_data[44] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 174720 360 ) N ;
    - lane_n_data[44] + NET lane_n_data[44] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 174720 1103400 ) N ;
    - lane_s_data[45] + NET lane_s_data[45] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 176640 360 ) N ;
    - lane_n_data[45] + NET lane_n_data[45] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 176640 1103400 ) N ;
    - lane_s_data[46] + NET lane_s_data[46] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 178560 360 ) N ;
    - lane_n_data[46] + NET lane_n_data[46] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 178560 1103400 ) N ;
    - lane_s_data[47] + NET lane_s_data[47] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 180000 360 ) N ;
    - lane_n_data[47] + NET lane_n_data[47] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 180000 1103400 ) N ;
    - lane_s_valid[2] + NET lane_s_valid[2] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 181920 360 ) N ;
    - lane_n_valid[2] + NET lane_n_valid[2] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 181920 1103400 ) N ;
    - lane_s_first[2] + NET lane_s_first[2] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 183360 360 ) N ;
    - lane_n_first[2] + NET lane_n_first[2] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 183360 1103400 ) N ;
    - lane_s_last[2] + NET lane_s_last[2] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 185280 360 ) N ;
    - lane_n_last[2] + NET lane_n_last[2] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 185280 1103400 ) N ;
    - lane_s_data[48] + NET lane_s_data[48] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 186720 360 ) N ;
    - lane_n_data[48] + NET lane_n_data[48] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 186720 1103400 ) N ;
    - lane_s_data[49] + NET lane_s_data[49] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 188640 360 ) N ;
    - lane_n_data[49] + NET lane_n_data[49] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 188640 1103400 ) N ;
    - lane_s_data[50] + NET lane_s_data[50] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 190560 360 ) N ;
    - lane_n_data[50] + NET lane_n_data[50] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 190560 1103400 ) N ;
    - lane_s_data[51] + NET lane_s_data[51] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 192000 360 ) N ;
    - lane_n_data[51] + NET lane_n_data[51] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 192000 1103400 ) N ;
    - lane_s_data[52] + NET lane_s_data[52] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 193920 360 ) N ;
    - lane_n_data[52] + NET lane_n_data[52] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 193920 1103400 ) N ;
    - lane_s_data[53] + NET lane_s_data[53] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 195360 360 ) N ;
    - lane_n_data[53] + NET lane_n_data[53] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 195360 1103400 ) N ;
    - lane_s_data[54] + NET lane_s_data[54] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 197280 360 ) N ;
    - lane_n_data[54] + NET lane_n_data[54] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 197280 1103400 ) N ;
    - lane_s_data[55] + NET lane_s_data[55] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 198720 360 ) N ;
    - lane_n_data[55] + NET lane_n_data[55] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 198720 1103400 ) N ;
    - lane_s_data[56] + NET lane_s_data[56] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 200640 360 ) N ;
    - lane_n_data[56] + NET lane_n_data[56] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 200640 1103400 ) N ;
    - lane_s_data[57] + NET lane_s_data[57] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 202080 360 ) N ;
    - lane_n_data[57] + NET lane_n_data[57] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 202080 1103400 ) N ;
    - lane_s_data[58] + NET lane_s_data[58] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 204000 360 ) N ;
    - lane_n_data[58] + NET lane_n_data[58] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 204000 1103400 ) N ;
    - lane_s_data[59] + NET lane_s_data[59] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 205920 360 ) N ;
    - lane_n_data[59] + NET lane_n_data[59] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 205920 1103400 ) N ;
    - lane_s_data[60] + NET lane_s_data[60] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 207360 360 ) N ;
    - lane_n_data[60] + NET lane_n_data[60] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 207360 1103400 ) N ;
    - lane_s_data[61] + NET lane_s_data[61] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 209280 360 ) N ;
    - lane_n_data[61] + NET lane_n_data[61] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 209280 1103400 ) N ;
    - lane_s_data[62] + NET lane_s_data[62] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 210720 360 ) N ;
    - lane_n_data[62] + NET lane_n_data[62] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 210720 1103400 ) N ;
    - lane_s_data[63] + NET lane_s_data[63] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 212640 360 ) N ;
    - lane_n_data[63] + NET lane_n_data[63] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 212640 1103400 ) N ;
    - lane_s_valid[3] + NET lane_s_valid[3] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 214080 360 ) N ;
    - lane_n_valid[3] + NET lane_n_valid[3] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 214080 1103400 ) N ;
    - lane_s_first[3] + NET lane_s_first[3] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 216000 360 ) N ;
    - lane_n_first[3] + NET lane_n_first[3] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 216000 1103400 ) N ;
    - lane_s_last[3] + NET lane_s_last[3] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 217920 360 ) N ;
    - lane_n_last[3] + NET lane_n_last[3] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 217920 1103400 ) N ;
END PINS
REGIONS 1 ;
    - stream_output ( 2144960 521640 ) ( 2184960 582120 ) + TYPE FENCE ;
END REGIONS
GROUPS 1 ;
    - stream_output u_out_stream.tie_4 u_out_stream.m_axis_tvalid$_DFFE_PP_ u_out_stream.m_axis_tlast$_DFFE_PP_ u_out_stream.m_axis_tuser$_DFFE_PP_
         u_out_stream.m_axis_tdata\[0\]$_DFFE_PP_ u_out_stream.m_axis_tdata\[1\]$_DFFE_PP_ u_out_stream.m_axis_tdata\[2\]$_DFFE_PP_ u_out_stream.m_axis_tdata\[3\]$_DFFE_PP_
         u_out_stream.m_axis_tdata\[4\]$_DFFE_PP_ u_out_stream.m_axis_tdata\[5\]$_DFFE_PP_ u_out_stream.m_axis_tdata\[6\]$_DFFE_PP_ u_out_stream.m_axis_tdata\[7\]$_DFFE_PP_
         u_out_stream.m_axis_tdata\[8\]$_DFFE_PP_ u_out_stream.m_axis_tdata\[9\]$_DFFE_PP_ u_out_stream.m_axis_tdata\[10\]$_DFFE_PP_ u_out_stream.m_axis_tdata\[11\]$_DFFE_PP_
         u_out_stream.m_axis_tdata\[12\]$_DFFE_PP_ u_out_stream.m_axis_tdata\[13\]$_DFFE_PP_ u_out_stream.m_axis_tdata\[14\]$_DFFE_PP_ u_out_stream.m_axis_tdata\[15\]$_DFFE_PP_ + REGION stream_output ;
END GROUPS
NETS 21 ;
    - m_axis_tvalid ( PIN m_axis_tvalid ) ( u_out_stream.m_axis_tvalid$_DFFE_PP_ Q ) + USE SIGNAL ;
    - m_axis_tlast ( PIN m_axis_tlast ) ( u_out_stream.m_axis_tlast$_DFFE_PP_ Q ) + USE SIGNAL ;
    - m_axis_tuser ( PIN m_axis_tuser ) ( u_out_stream.m_axis_tuser$_DFFE_PP_ Q ) + USE SIGNAL ;
    - m_axis_tdata[0] ( PIN m_axis_tdata[0] ) ( u_out_stream.m_axis_tdata\[0\]$_DFFE_PP_ Q ) + USE SIGNAL ;
    - m_axis_tdata[1] ( PIN m_axis_tdata[1] ) ( u_out_stream.m_axis_tdata\[1\]$_DFFE_PP_ Q ) + USE SIGNAL ;
    - m_axis_tdata[2] ( PIN m_axis_tdata[2] ) ( u_out_stream.m_axis_tdata\[2\]$_DFFE_PP_ Q ) + USE SIGNAL ;
    - m_axis_tdata[3] ( PIN m_axis_tdata[3] ) ( u_out_stream.m_axis_tdata\[3\]$_DFFE_PP_ Q ) + USE SIGNAL ;
    - m_axis_tdata[4] ( PIN m_axis_tdata[4] ) ( u_out_stream.m_axis_tdata\[4\]$_DFFE_PP_ Q ) + USE SIGNAL ;
    - m_axis_tdata[5] ( PIN m_axis_tdata[5] ) ( u_out_stream.m_axis_tdata\[5\]$_DFFE_PP_ Q ) + USE SIGNAL ;
    - m_axis_tdata[6] ( PIN m_axis_tdata[6] ) ( u_out_stream.m_axis_tdata\[6\]$_DFFE_PP_ Q ) + USE SIGNAL ;
    - m_axis_tdata[7] ( PIN m_axis_tdata[7] ) ( u_out_stream.m_axis_tdata\[7\]$_DFFE_PP_ Q ) + USE SIGNAL ;
    - m_axis_tdata[8] ( PIN m_axis_tdata[8] ) ( u_out_stream.m_axis_tdata\[8\]$_DFFE_PP_ Q ) + USE SIGNAL ;
    - m_axis_tdata[9] ( PIN m_axis_tdata[9] ) ( u_out_stream.m_axis_tdata\[9\]$_DFFE_PP_ Q ) + USE SIGNAL ;
    - m_axis_tdata[10] ( PIN m_axis_tdata[10] ) ( u_out_stream.m_axis_tdata\[10\]$_DFFE_PP_ Q ) + USE SIGNAL ;
    - m_axis_tdata[11] ( PIN m_axis_tdata[11] ) ( u_out_stream.m_axis_tdata\[11\]$_DFFE_PP_ Q ) + USE SIGNAL ;
    - m_axis_tdata[12] ( PIN m_axis_tdata[12] ) ( u_out_stream.m_axis_tdata\[12\]$_DFFE_PP_ Q ) + USE SIGNAL ;
    - m_axis_tdata[13] ( PIN m_axis_tdata[13] ) ( u_out_stream.m_axis_tdata\[13\]$_DFFE_PP_ Q ) + USE SIGNAL ;
    - m_axis_tdata[14] ( PIN m_axis_tdata[14] ) ( u_out_stream.m_axis_tdata\[14\]$_DFFE_PP_ Q ) + USE SIGNAL ;
    - stream_15 ( u_out_stream.m_axis_tdata\[15\]$_DFFE_PP_ Q ) ( u_out_stream.buffer_15 A ) + USE SIGNAL ;
    - m_axis_tdata[15] ( PIN m_axis_tdata[15] ) ( u_out_stream.buffer_15 X ) + USE SIGNAL ;
    - stream_high ( u_out_stream.tie_4 L_HI ) ( u_out_stream.m_axis_tvalid$_DFFE_PP_ RESET_B ) + USE SIGNAL ;
END NETS
END DESIGN
