VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sge_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 11448 41040 ) ;
ROW ROW_0 asap7sc7p5t 864 1080 N DO 180 BY 144 STEP 54 270 ;
COMPONENTS 41 ;
    - u_adder.u_acc_ram0.u_macro fakeregfile_64x64 + FIXED ( 864 1080 ) N ;
    - u_chain.stage_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 864 29160 ) N ;
    - u_chain.stage_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1944 29160 ) N ;
    u_chain.stage_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3024 29160 ) N ;
    - u_chain.stage_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 4104 29160 ) N ;
    - u_chain.stage_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 5184 29160 ) N ;
    - u_chain.stage_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 6264 29160 ) N ;
    - u_chain.stage_6 DFFHQNx1_ASAP7_75t_R + PLACED ( 7344 29160 ) N ;
    - u_chain.stage_7 DFFHQNx1_ASAP7_75t_R + PLACED ( 8424 29160 ) N ;
    - u_chain.stage_8 DFFHQNx1_ASAP7_75t_R + PLACED ( 9504 29160 ) N ;
    - u_chain.stage_9 DFFHQNx1_ASAP7_75t_R + PLACED ( 864 29430 ) N ;
    - u_chain.stage_10 DFFHQNx1_ASAP7_75t_R + PLACED ( 1944 29430 ) N ;
    - u_chain.stage_11 DFFHQNx1_ASAP7_75t_R + PLACED ( 3024 29430 ) N ;
    - u_chain.stage_12 DFFHQNx1_ASAP7_75t_R + PLACED ( 4104 29430 ) N ;
    - u_chain.stage_13 DFFHQNx1_ASAP7_75t_R + PLACED ( 5184 29430 ) N ;
    - u_chain.stage_14 DFFHQNx1_ASAP7_75t_R + PLACED ( 6264 29430 ) N ;
    - u_chain.stage_15 DFFHQNx1_ASAP7_75t_R + PLACED ( 7344 29430 ) N ;
    - u_walker.fast_0 DFFHQNx1_ASAP7_75t_SL + PLACED ( 8424 29430 ) N ;
    - u_walker.fast_1 DFFHQNx1_ASAP7_75t_SL + PLACED ( 9504 29430 ) N ;
    - u_walker.fast_2 DFFHQNx1_ASAP7_75t_SL + PLACED ( 864 29700 ) N ;
    - u_walker.fast_3 DFFHQNx1_ASAP7_75t_SL + PLACED ( 1944 29700 ) N ;
    - u_walker.fast_4 DFFHQNx1_ASAP7_75t_SL + PLACED ( 3024 29700 ) N ;
    - u_walker.fast_5 DFFHQNx1_ASAP7_75t_SL + PLACED ( 4104 29700 ) N ;
    - u_table.inv_0 INVx1_ASAP7_75t_R + PLACED ( 5184 29700 ) N ;
    - u_table.inv_1 INVx1_ASAP7_75t_R + PLACED ( 5346 29700 ) N ;
    - u_table.inv_2 INVx1_ASAP7_75t_R + PLACED ( 5508 29700 ) N ;
    - u_table.inv_3 INVx1_ASAP7_75t_R + PLACED ( 5670 29700 ) N ;
    - u_adder.buf_0 BUFx2_ASAP7_75t_SL + PLACED ( 5832 29700 ) N ;
    - u_adder.buf_1 BUFx2_ASAP7_75t_SL + PLACED ( 6102 29700 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 6372 29700 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + PLACED ( 6480 29700 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_SL + PLACED ( 6588 29700 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_SL + PLACED ( 6696 29700 ) N ;
    - FILLER_2 FILLER_ASAP7_75t_SL + PLACED ( 6804 29700 ) N ;
    - FILLER_3 FILLER_ASAP7_75t_SL + PLACED ( 6912 29700 ) N ;
    - FILLER_4 FILLER_ASAP7_75t_SL + PLACED ( 7020 29700 ) N ;
    - FILLER_5 FILLER_ASAP7_75t_SL + PLACED ( 7128 29700 ) N ;
    - FILLER_6 FILLER_ASAP7_75t_SL + PLACED ( 7236 29700 ) N ;
    - FILLER_7 FILLER_ASAP7_75t_SL + PLACED ( 7344 29700 ) N ;
    - FILLER_8 FILLER_ASAP7_75t_SL + PLACED ( 7452 29700 ) N ;
    - FILLER_9 FILLER_ASAP7_75t_SL + PLACED ( 7560 29700 ) N ;
END COMPONENTS
END DESIGN
