VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sorter_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2400000 2400000 ) ;
ROW ROW_0 CoreSite 360000 1500000 N DO 3500 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 360000 1503780 N DO 3500 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 360000 1507560 N DO 3500 BY 1 STEP 480 0 ;
COMPONENTS 9 ;
    - corner_sw sg13g2_Corner + PLACED ( 140000 140000 ) N ;
    - u_core/u_regs/ctrl_reg sg13g2_dfrbpq_1 + PLACED ( 720000 1330000 ) N ;
    - u_core/u_view_a/u_ct/u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 360000 1000000 ) W ;
    - u_core/u_view_a/u_lb0/u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 700000 1200000 ) N ;
    - u_core/u_view_a/u_lb1/u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 1000000 1250000 ) FN ;
    - u_pad_clk sg13g2_IOPadIn + PLACED ( 2080000 1200000 ) W ;
    - u_pad_scan_en sg13g2_IOPadIn + PLACED ( 1200000 140000 ) N ;
    - u_pad_vdd_w0 sg13g2_IOPadVdd + PLACED ( 140000 1200000 ) E ;
    - u_pad_vss_e0 sg13g2_IOPadVss + PLACED ( 2080000 1000000 ) W ;
END COMPONENTS
NETS 0 ;
END NETS
END DESIGN
