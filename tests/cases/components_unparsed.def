# Layout with a component keyword that no reader knows
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ibc_search ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 254880 254880 ) ;
COMPONENTS 3 ;
    - u_hash.sum_q\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 12000 18090 ) N ;
    - u_candgen._0412_ NAND2x1_ASAP7_75t_R + PLACED ( 28000 4590 ) FS ;
    - u_ring._0031_ BUFx2_ASAP7_75t_R + PLACED ( 21000 12150 ) N + PLACEMENT_GROUP ring ;
END COMPONENTS
END DESIGN
