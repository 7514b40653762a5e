VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hduc_antenna ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 897200 1247400 ) ;
ROW ROW_0 CoreSite 4800 7560 N DO 1849 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 1236060 FS DO 1849 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - u_state_old.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 4800 7560 ) FS ;
    - u_state_new.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 4800 604800 ) N ;
    - u_coef.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 475680 1001700 ) N ;
END COMPONENTS
PINS 2 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 100000 1247040 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 200000 1247040 ) S ;
END PINS
NETS 2 ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
