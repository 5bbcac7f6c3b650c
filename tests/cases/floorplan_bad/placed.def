VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sge_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 18 ;
    - u_adder.u_acc_ram0.u_macro fakeregfile_64x64 + FIXED ( 20000 10000 ) FS ;
    - u_adder.u_acc_ram1.u_macro fakeregfile_64x64 + FIXED ( 864 50000 ) N ;
    - u_chain.first$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 60000 60000 ) N ;
    - u_chain.second$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 70000 60000 ) N ;
    - u_chain.over_macro BUFx2_ASAP7_75t_R + PLACED ( 22000 12000 ) N ;
    - scan_en_buffer BUFx4_ASAP7_75t_R + PLACED ( 50000 80000 ) N ;
    - u_chain.plain$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 80000 60000 ) N ;
    - u_table.muxed$_DFF_PP0_ DFFASRHQNx1_ASAP7_75t_R + PLACED ( 60000 70000 ) N ;
    - u_table.muxed$_DFF_PP0__scan_mux AO22x1_ASAP7_75t_R + PLACED ( 60000 71000 ) N ;
    - u_reset_sync.u_stage1 DFFASRHQNx1_ASAP7_75t_R + PLACED ( 70000 70000 ) N ;
    - u_reset_sync.u_stage1_scan_mux AO22x1_ASAP7_75t_R + PLACED ( 70000 71000 ) N ;
    - u_table.unstitched$_DFF_PP0_ DFFASRHQNx1_ASAP7_75t_R + PLACED ( 80000 70000 ) N ;
    - u_table.unstitched$_DFF_PP0__scan_mux AO22x1_ASAP7_75t_R + PLACED ( 80000 71000 ) N ;
    - u_table.fast$_DFF_PP0_ DFFASRHQNx1_ASAP7_75t_R + PLACED ( 60000 75000 ) N ;
    - u_table.unlisted$_DFF_PP0_ DFFASRHQNx1_ASAP7_75t_R + PLACED ( 70000 75000 ) N ;
    - u_table.unmuxed$_DFF_PP0_ DFFASRHQNx1_ASAP7_75t_R + PLACED ( 80000 75000 ) N ;
    - scan_en_inverter_0 INVx2_ASAP7_75t_R + PLACED ( 50000 85000 ) N ;
    - scan_en_wrong_inverter INVx2_ASAP7_75t_R + PLACED ( 50000 86000 ) N ;
END COMPONENTS
PINS 10 ;
    - axr_rdata[0] + NET axr_rdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 40000 42 ) N ;
    - wk_in_valid + NET wk_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 0 ) ( 16 84 )
        + PLACED ( 50000 99958 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 30000 99958 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 31000 99958 ) S ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 35000 99958 ) S ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 36000 99958 ) S ;
    - scan_in[2] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 37000 99958 ) S ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 32000 99958 ) S ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 33000 99958 ) S ;
    - VDD_SW + NET VDD_SW + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M5 ( -60 0 ) ( 60 84 )
        + FIXED ( 34000 99958 ) S ;
END PINS
NETS 17 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_chain.first$_DFF_P_ SI ) ;
    - first_out ( u_chain.first$_DFF_P_ QN ) ( u_chain.over_macro A ) ;
    - first_buffered ( u_chain.over_macro Y ) ( u_table.muxed$_DFF_PP0__scan_mux B1 ) ;
    - muxed_out ( u_table.muxed$_DFF_PP0_ QN ) ( u_reset_sync.u_stage1_scan_mux B1 ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_reset_sync.u_stage1 QN ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_chain.second$_DFF_P_ SI ) ;
    - scan_out[1] ( PIN scan_out[1] ) ;
    - second_out ( u_chain.second$_DFF_P_ QN ) ;
    - scan_en ( PIN scan_en ) ( scan_en_buffer A ) ( scan_en_wrong_inverter A ) ;
    - scan_en_tree ( scan_en_buffer Y ) ( u_chain.first$_DFF_P_ SE ) ( scan_en_inverter_0 A ) ( u_reset_sync.u_stage1_scan_mux B2 ) ( u_table.unstitched$_DFF_PP0__scan_mux B2 ) ( u_table.muxed$_DFF_PP0__scan_mux A2 ) ;
    - scan_en_inverted_0 ( scan_en_inverter_0 Y ) ( u_reset_sync.u_stage1_scan_mux A2 ) ( u_table.unstitched$_DFF_PP0__scan_mux A2 ) ;
    - scan_en_wrong ( scan_en_wrong_inverter Y ) ( u_table.muxed$_DFF_PP0__scan_mux B2 ) ;
    - muxed_d ( u_table.muxed$_DFF_PP0__scan_mux Y ) ( u_table.muxed$_DFF_PP0_ D ) ;
    - sync_d ( u_reset_sync.u_stage1_scan_mux Y ) ( u_reset_sync.u_stage1 D ) ;
    - unstitched_d ( u_table.unstitched$_DFF_PP0__scan_mux Y ) ( u_table.unstitched$_DFF_PP0_ D ) ;
    - functional_d ( u_chain.plain$_DFF_P_ QN ) ( u_table.muxed$_DFF_PP0__scan_mux A1 ) ( u_reset_sync.u_stage1_scan_mux A1 ) ( u_table.unstitched$_DFF_PP0__scan_mux A1 ) ;
    - clk ( PIN clk ) ( u_chain.first$_DFF_P_ CLK ) ( u_chain.second$_DFF_P_ CLK ) ( u_chain.plain$_DFF_P_ CLK ) ( u_table.muxed$_DFF_PP0_ CLK ) ( u_reset_sync.u_stage1 CLK ) ( u_table.unstitched$_DFF_PP0_ CLK ) ( u_table.fast$_DFF_PP0_ CLK ) ( u_table.unlisted$_DFF_PP0_ CLK ) ( u_table.unmuxed$_DFF_PP0_ CLK ) ;
END NETS
END DESIGN
