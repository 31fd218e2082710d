# Layout without spare cells
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ibc_search ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 254880 254880 ) ;
COMPONENTS 8 ;
    - u_hash.sum_q\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 12000 18090 ) N ;
    - u_candgen._0412_ NAND2x1_ASAP7_75t_R + PLACED ( 28000 4590 ) FS ;
    - u_ring.shift_q\[3\] DFFHQNx1_ASAP7_75t_R + PLACED ( 21000 12150 ) N ;
    - u_validity._117_ INVx1_ASAP7_75t_R + PLACED ( 36000 9990 ) N ;
    - u_result.res_q\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 14000 6210 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 4320 4320 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + PLACED ( 4428 4320 ) N ;
    - DECAP_0_2 DECAPx2_ASAP7_75t_R + PLACED ( 4482 4320 ) N ;
END COMPONENTS
END DESIGN
