# Layout with the result register far from its pin
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ibc_search ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 254880 254880 ) ;
ROW ROW_0 asap7sc7p5t 4320 4320 FS DO 100 BY 1 STEP 54 0 ;
TRACKS X 0 DO 100 STEP 54 LAYER M1 ;
COMPONENTS 9 ;
    - u_source.data_q\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 120150 ) N ;
    - input1 BUFx2_ASAP7_75t_R + PLACED ( 4860 120150 ) N ;
    - u_writer.rec_q\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 5940 130140 ) FS ;
    - u_writer._0210_ AO22x1_ASAP7_75t_R + PLACED ( 5400 130140 ) FS ;
    - u_writer._0211_ INVx1_ASAP7_75t_R + PLACED ( 7020 130140 ) FS ;
    - u_writer.first_q DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 135000 ) N ;
    - u_align.pv_q\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 140130 ) N ;
    - u_result.res_q\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 110000 30240 ) N ;
    - output1 BUFx2_ASAP7_75t_R + PLACED ( 249480 120150 ) N ;
END COMPONENTS
PINS 6 ;
    - src_data[0] + NET src_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -72 ) ( 12 72 )
        + PLACED ( 36 120285 ) E ;
    - rec_data[0] + NET rec_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -72 ) ( 12 72 )
        + PLACED ( 36 130275 ) E ;
    - rec_first + NET rec_first + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -72 ) ( 12 72 )
        + PLACED ( 36 135135 ) E ;
    - pv_data[0] + NET pv_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -72 ) ( 12 72 )
        + PLACED ( 36 140265 ) E ;
    - res_data[0] + NET res_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -72 ) ( 12 72 )
        + PLACED ( 254844 120285 ) W ;
    - rec_load + NET rec_load + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -72 ) ( 12 72 )
        + PLACED ( 36 131355 ) E ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 4320 4320 ) ( 250560 4320 ) ;
END SPECIALNETS
NETS 11 ;
    - src_data[0] ( PIN src_data[0] ) ( input1 A ) + USE SIGNAL
      + ROUTED M4 ( 36 120285 ) ( 4995 * ) via3
      NEW M2 ( 4995 120285 ) ( * 120200 ) ;
    - net1 ( input1 Y ) ( u_source.data_q\[0\] D ) + USE SIGNAL ;
    - rec_data[0] ( PIN rec_data[0] ) ( u_writer._0210_ A1 ) + USE SIGNAL ;
    - rec_load ( PIN rec_load ) ( u_writer._0210_ A2 ) + USE SIGNAL ;
    - u_writer.rec_q_n ( u_writer.rec_q\[0\] QN ) ( u_writer._0211_ A ) + USE SIGNAL ;
    - u_writer.rec_q ( u_writer._0211_ Y ) ( u_writer._0210_ B1 ) + USE SIGNAL ;
    - u_writer._0212_ ( u_writer._0210_ Y ) ( u_writer.rec_q\[0\] D ) + USE SIGNAL ;
    - rec_first ( PIN rec_first ) ( u_writer.first_q D ) + USE SIGNAL ;
    - pv_data[0] ( PIN pv_data[0] ) ( u_align.pv_q\[0\] D ) + USE SIGNAL ;
    - u_result.res_q_n ( u_result.res_q\[0\] QN ) ( output1 A ) + USE SIGNAL ;
    - res_data[0] ( PIN res_data[0] ) ( output1 Y ) + USE SIGNAL ;
END NETS
END DESIGN
