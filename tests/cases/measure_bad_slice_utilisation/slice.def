VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sge_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 11448 41040 ) ;
ROW ROW_0 asap7sc7p5t 864 1080 N DO 180 BY 144 STEP 54 270 ;
COMPONENTS 41 ;
    - u_adder.u_acc_ram0.u_macro fakeregfile_64x64 + FIXED ( 864 1080 ) N ;
    - u_chain.stage_0 INVx1_ASAP7_75t_R + PLACED ( 864 29160 ) N ;
    - u_chain.stage_1 INVx1_ASAP7_75t_R + PLACED ( 1026 29160 ) N ;
    - u_chain.stage_2 INVx1_ASAP7_75t_R + PLACED ( 1188 29160 ) N ;
    - u_chain.stage_3 INVx1_ASAP7_75t_R + PLACED ( 1350 29160 ) N ;
    - u_chain.stage_4 INVx1_ASAP7_75t_R + PLACED ( 1512 29160 ) N ;
    - u_chain.stage_5 INVx1_ASAP7_75t_R + PLACED ( 1674 29160 ) N ;
    - u_chain.stage_6 INVx1_ASAP7_75t_R + PLACED ( 1836 29160 ) N ;
    - u_chain.stage_7 INVx1_ASAP7_75t_R + PLACED ( 1998 29160 ) N ;
    - u_chain.stage_8 INVx1_ASAP7_75t_R + PLACED ( 2160 29160 ) N ;
    - u_chain.stage_9 INVx1_ASAP7_75t_R + PLACED ( 2322 29160 ) N ;
    - u_chain.stage_10 INVx1_ASAP7_75t_R + PLACED ( 2484 29160 ) N ;
    - u_chain.stage_11 INVx1_ASAP7_75t_R + PLACED ( 2646 29160 ) N ;
    - u_chain.stage_12 INVx1_ASAP7_75t_R + PLACED ( 2808 29160 ) N ;
    - u_chain.stage_13 INVx1_ASAP7_75t_R + PLACED ( 2970 29160 ) N ;
    - u_chain.stage_14 INVx1_ASAP7_75t_R + PLACED ( 3132 29160 ) N ;
    - u_chain.stage_15 INVx1_ASAP7_75t_R + PLACED ( 3294 29160 ) N ;
    - u_walker.fast_0 DFFHQNx1_ASAP7_75t_SL + PLACED ( 3456 29160 ) N ;
    - u_walker.fast_1 DFFHQNx1_ASAP7_75t_SL + PLACED ( 4536 29160 ) N ;
    - u_walker.fast_2 DFFHQNx1_ASAP7_75t_SL + PLACED ( 5616 29160 ) N ;
    - u_walker.fast_3 DFFHQNx1_ASAP7_75t_SL + PLACED ( 6696 29160 ) N ;
    - u_walker.fast_4 DFFHQNx1_ASAP7_75t_SL + PLACED ( 7776 29160 ) N ;
    - u_walker.fast_5 DFFHQNx1_ASAP7_75t_SL + PLACED ( 8856 29160 ) N ;
    - u_table.inv_0 INVx1_ASAP7_75t_R + PLACED ( 9936 29160 ) N ;
    - u_table.inv_1 INVx1_ASAP7_75t_R + PLACED ( 10098 29160 ) N ;
    - u_table.inv_2 INVx1_ASAP7_75t_R + PLACED ( 10260 29160 ) N ;
    - u_table.inv_3 INVx1_ASAP7_75t_R + PLACED ( 10422 29160 ) N ;
    - u_adder.buf_0 BUFx2_ASAP7_75t_SL + PLACED ( 864 29430 ) N ;
    - u_adder.buf_1 BUFx2_ASAP7_75t_SL + PLACED ( 1134 29430 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 1404 29430 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + PLACED ( 1512 29430 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_SL + PLACED ( 1620 29430 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_SL + PLACED ( 1728 29430 ) N ;
    - FILLER_2 FILLER_ASAP7_75t_SL + PLACED ( 1836 29430 ) N ;
    - FILLER_3 FILLER_ASAP7_75t_SL + PLACED ( 1944 29430 ) N ;
    - FILLER_4 FILLER_ASAP7_75t_SL + PLACED ( 2052 29430 ) N ;
    - FILLER_5 FILLER_ASAP7_75t_SL + PLACED ( 2160 29430 ) N ;
    - FILLER_6 FILLER_ASAP7_75t_SL + PLACED ( 2268 29430 ) N ;
    - FILLER_7 FILLER_ASAP7_75t_SL + PLACED ( 2376 29430 ) N ;
    - FILLER_8 FILLER_ASAP7_75t_SL + PLACED ( 2484 29430 ) N ;
    - FILLER_9 FILLER_ASAP7_75t_SL + PLACED ( 2592 29430 ) N ;
END COMPONENTS
END DESIGN
