# Layout with a ring cell far from both spare clusters
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ibc_search ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 254880 254880 ) ;
COMPONENTS 37 ;
    - spare_c000_tielo_0 TIELOx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 10000 9990 ) N ;
    - spare_c000_inv_0 INVx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 10162 9990 ) N ;
    - spare_c000_inv_1 INVx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 10324 9990 ) N ;
    - spare_c000_buf_0 BUFx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 10486 9990 ) N ;
    - spare_c000_nand2_0 NAND2x1_ASAP7_75t_R + SOURCE DIST + PLACED ( 10756 9990 ) N ;
    - spare_c000_nand2_1 NAND2x1_ASAP7_75t_R + SOURCE DIST + PLACED ( 11080 9990 ) N ;
    - spare_c000_nor2_0 NOR2x1_ASAP7_75t_R + SOURCE DIST + PLACED ( 11404 9990 ) N ;
    - spare_c000_nor2_1 NOR2x1_ASAP7_75t_R + SOURCE DIST + PLACED ( 11728 9990 ) N ;
    - spare_c000_and2_0 AND2x2_ASAP7_75t_R + SOURCE DIST + PLACED ( 12052 9990 ) N ;
    - spare_c000_or2_0 OR2x2_ASAP7_75t_R + SOURCE DIST + PLACED ( 10000 10260 ) FS ;
    - spare_c000_xor2_0 XOR2x1_ASAP7_75t_R + SOURCE DIST + PLACED ( 10324 10260 ) FS ;
    - spare_c000_aoi21_0 AOI21x1_ASAP7_75t_R + SOURCE DIST + PLACED ( 10972 10260 ) FS ;
    - spare_c000_oai21_0 OAI21x1_ASAP7_75t_R + SOURCE DIST + PLACED ( 11404 10260 ) FS ;
    - spare_c000_dffhqn_0 DFFHQNx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 10000 10530 ) N ;
    - spare_c001_tielo_0 TIELOx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 30000 9990 ) N ;
    - spare_c001_inv_0 INVx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 30162 9990 ) N ;
    - spare_c001_inv_1 INVx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 30324 9990 ) N ;
    - spare_c001_buf_0 BUFx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 30486 9990 ) N ;
    - spare_c001_nand2_0 NAND2x1_ASAP7_75t_R + SOURCE DIST + PLACED ( 30756 9990 ) N ;
    - spare_c001_nand2_1 NAND2x1_ASAP7_75t_R + SOURCE DIST + PLACED ( 31080 9990 ) N ;
    - spare_c001_nor2_0 NOR2x1_ASAP7_75t_R + SOURCE DIST + PLACED ( 31404 9990 ) N ;
    - spare_c001_nor2_1 NOR2x1_ASAP7_75t_R + SOURCE DIST + PLACED ( 31728 9990 ) N ;
    - spare_c001_and2_0 AND2x2_ASAP7_75t_R + SOURCE DIST + PLACED ( 32052 9990 ) N ;
    - spare_c001_or2_0 OR2x2_ASAP7_75t_R + SOURCE DIST + PLACED ( 30000 10260 ) FS ;
    - spare_c001_xor2_0 XOR2x1_ASAP7_75t_R + SOURCE DIST + PLACED ( 30324 10260 ) FS ;
    - spare_c001_aoi21_0 AOI21x1_ASAP7_75t_R + SOURCE DIST + PLACED ( 30972 10260 ) FS ;
    - spare_c001_oai21_0 OAI21x1_ASAP7_75t_R + SOURCE DIST + PLACED ( 31404 10260 ) FS ;
    - spare_c001_dffhqn_0 DFFHQNx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 30000 10530 ) N ;
    - u_hash.sum_q\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 12000 18090 ) N ;
    - u_candgen._0412_ NAND2x1_ASAP7_75t_R + PLACED ( 28000 4590 ) FS ;
    - u_ring.shift_q\[3\] DFFHQNx1_ASAP7_75t_R + PLACED ( 21000 12150 ) N ;
    - u_validity._117_ INVx1_ASAP7_75t_R + PLACED ( 36000 9990 ) N ;
    - u_result.res_q\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 14000 6210 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 4320 4320 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + PLACED ( 4428 4320 ) N ;
    - DECAP_0_2 DECAPx2_ASAP7_75t_R + PLACED ( 4482 4320 ) N ;
    - u_ring.load_q DFFHQNx1_ASAP7_75t_R + PLACED ( 70000 60210 ) N ;
END COMPONENTS
END DESIGN
