VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sge_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 93960 46980 ) ;
ROW ROW_0 asap7sc7p5t 35064 2160 N DO 441 BY 148 STEP 54 270 ;
ROW ROW_148 asap7sc7p5t 2160 43200 N DO 1660 BY 6 STEP 54 270 ;
COMPONENTS 30 ;
    - u_slice0 sge_slice + FIXED ( 2160 2160 ) N ;
    - u_slice1 sge_slice + FIXED ( 23616 2160 ) N ;
    - u_slice2 sge_slice + FIXED ( 58896 2160 ) FN ;
    - u_slice3 sge_slice + FIXED ( 80352 2160 ) FN ;
    - u_out.u_stage_ram0.u_macro fakeram7_128x64 + FIXED ( 37200 2160 ) E ;
    - u_out.u_stage_ram1.u_macro fakeram7_128x64 + FIXED ( 37200 18880 ) E ;
    - u_axr0.inv_0 INVx1_ASAP7_75t_R + PLACED ( 2160 43200 ) N ;
    - u_axr1.inv_1 INVx1_ASAP7_75t_R + PLACED ( 2322 43200 ) N ;
    - u_axr2.inv_2 INVx1_ASAP7_75t_R + PLACED ( 2484 43200 ) N ;
    - u_axr3.inv_3 INVx1_ASAP7_75t_R + PLACED ( 2646 43200 ) N ;
    - u_axr0.inv_4 INVx1_ASAP7_75t_R + PLACED ( 2808 43200 ) N ;
    - u_axr1.inv_5 INVx1_ASAP7_75t_R + PLACED ( 2970 43200 ) N ;
    - u_axr2.inv_6 INVx1_ASAP7_75t_R + PLACED ( 3132 43200 ) N ;
    - u_axr3.inv_7 INVx1_ASAP7_75t_R + PLACED ( 3294 43200 ) N ;
    - u_axr0.inv_8 INVx1_ASAP7_75t_R + PLACED ( 3456 43200 ) N ;
    - u_axr1.inv_9 INVx1_ASAP7_75t_R + PLACED ( 3618 43200 ) N ;
    - u_regs.buf_0 BUFx2_ASAP7_75t_R + PLACED ( 3780 43200 ) N ;
    - u_regs.buf_1 BUFx2_ASAP7_75t_R + PLACED ( 4050 43200 ) N ;
    - u_regs.buf_2 BUFx2_ASAP7_75t_R + PLACED ( 4320 43200 ) N ;
    - u_regs.buf_3 BUFx2_ASAP7_75t_R + PLACED ( 4590 43200 ) N ;
    - u_slice0_tie_0 TIEHIx1_ASAP7_75t_L + PLACED ( 4860 43200 ) N ;
    - u_slice0_tie_1 TIEHIx1_ASAP7_75t_L + PLACED ( 5022 43200 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 5184 43200 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + PLACED ( 5292 43200 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_SL + PLACED ( 5400 43200 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_SL + PLACED ( 5508 43200 ) N ;
    - FILLER_2 FILLER_ASAP7_75t_SL + PLACED ( 5616 43200 ) N ;
    - FILLER_3 FILLER_ASAP7_75t_SL + PLACED ( 5724 43200 ) N ;
    - FILLER_4 FILLER_ASAP7_75t_SL + PLACED ( 5832 43200 ) N ;
    - FILLER_5 FILLER_ASAP7_75t_SL + PLACED ( 5940 43200 ) N ;
END COMPONENTS
END DESIGN
