VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN minv ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2290080 1526490 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 4000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 1511370 FS DO 4700 BY 1 STEP 480 0 ;
COMPONENTS 32 ;
    - u_in_bank0 RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 10500 1392600 ) N ;
    - u_in_bank1 RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 814980 1392600 ) S ;
    - u_in_bank2 RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 10500 800000 ) FS ;
    - u_in_bank3 RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 814980 800000 ) FS ;
    - u_out_bank0 RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 10160 520000 ) N ;
    - u_out_bank1 RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 715760 520000 ) N ;
    - u_out_bank2 RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 10160 11340 ) FS ;
    - u_out_bank3 RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 715760 11340 ) FS ;
    - u_logic_in_keepout sg13g2_nand2_1 + PLACED ( 1900000 200340 ) N ;
    - u_chain_flop0 sg13g2_sdfrbpq_1 + PLACED ( 1000000 1000000 ) N ;
    - u_chain_flop1 sg13g2_sdfrbpq_1 + PLACED ( 1004800 1000000 ) N ;
    - u_chain_flop2 sg13g2_sdfrbpq_1 + PLACED ( 1009600 1000000 ) N ;
    - u_chain_flop3 sg13g2_sdfrbpq_1 + PLACED ( 1014400 1000000 ) N ;
    - u_chain_flop4 sg13g2_sdfrbpq_1 + PLACED ( 1019200 1000000 ) N ;
    - u_chain_flop5 sg13g2_sdfrbpq_1 + PLACED ( 1024000 1000000 ) N ;
    - u_chain_flop6 sg13g2_sdfrbpq_1 + PLACED ( 1028800 1000000 ) N ;
    - u_chain_flop7 sg13g2_sdfrbpq_1 + PLACED ( 1033600 1000000 ) N ;
    - u_chain_flop8 sg13g2_sdfrbpq_1 + PLACED ( 1038400 1000000 ) N ;
    - u_chain_flop9 sg13g2_sdfrbpq_1 + PLACED ( 1043200 1000000 ) N ;
    - u_chain_flop10 sg13g2_sdfrbpq_1 + PLACED ( 1048000 1000000 ) N ;
    - u_chain_flop11 sg13g2_sdfrbpq_1 + PLACED ( 1052800 1000000 ) N ;
    - u_chain_flop12 sg13g2_sdfrbpq_1 + PLACED ( 1057600 1000000 ) N ;
    - u_chain_flop13 sg13g2_sdfrbpq_1 + PLACED ( 1062400 1000000 ) N ;
    - u_chain_flop14 sg13g2_sdfrbpq_1 + PLACED ( 1067200 1000000 ) N ;
    - u_chain_flop15 sg13g2_sdfrbpq_1 + PLACED ( 1072000 1000000 ) N ;
    - u_chain_flop16 sg13g2_sdfrbpq_1 + PLACED ( 1076800 1000000 ) N ;
    - u_chain_flop17 sg13g2_sdfrbpq_1 + PLACED ( 1081600 1000000 ) N ;
    - u_chain_flop18 sg13g2_sdfrbpq_1 + PLACED ( 1086400 1000000 ) N ;
    - u_chain_flop19 sg13g2_sdfrbpq_1 + PLACED ( 1091200 1000000 ) N ;
    - u_chain_flop20 sg13g2_sdfrbpq_1 + PLACED ( 1096000 1000000 ) N ;
    - u_chain_flop21 sg13g2_sdfrbpq_1 + PLACED ( 1100800 1000000 ) N ;
    - u_plain_flop sg13g2_dfrbpq_1 + PLACED ( 1200000 1000000 ) N ;
END COMPONENTS
PINS 5 ;
    - s_axis_tdata[0] + NET s_axis_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -300 ) ( 100 300 )
        + PLACED ( 500000 0 ) N ;
    - eq_addr[0] + NET eq_addr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -300 ) ( 100 300 )
        + PLACED ( 2290080 900000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -300 ) ( 100 300 )
        + PLACED ( 1800000 1526490 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -300 ) ( 100 300 )
        + PLACED ( 400000 1526490 ) N ;
    - status_busy + NET status_busy + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -100 -300 ) ( 100 300 )
        + PLACED ( 2000000 1526490 ) N ;
END PINS
BLOCKAGES 7 ;
    - LAYER Metal1 RECT ( 1603200 0 ) ( 2290080 534240 ) ;
    - LAYER Metal2 RECT ( 1603200 0 ) ( 2290080 534240 ) ;
    - LAYER Metal3 RECT ( 1603200 0 ) ( 2290080 534240 ) ;
    - LAYER Metal4 RECT ( 1603200 0 ) ( 2290080 534240 ) ;
    - LAYER Metal5 RECT ( 1603200 0 ) ( 2290080 534240 ) ;
    - LAYER TopMetal1 RECT ( 1603200 0 ) ( 2290080 534240 ) ;
    - PLACEMENT RECT ( 1603200 0 ) ( 2290080 534240 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal2 2200 + SHAPE STRIPE ( 1900000 100000 ) ( 1900000 1500000 ) ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
