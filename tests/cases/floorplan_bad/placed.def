VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sge_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 6 ;
    - u_adder.u_acc_ram0.u_macro fakeregfile_64x64 + FIXED ( 20000 10000 ) FS ;
    - u_adder.u_acc_ram1.u_macro fakeregfile_64x64 + FIXED ( 864 50000 ) N ;
    - u_chain.first$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 60000 60000 ) N ;
    - u_chain.second$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 70000 60000 ) N ;
    - u_chain.over_macro BUFx2_ASAP7_75t_R + PLACED ( 22000 12000 ) N ;
    - scan_en_buffer BUFx4_ASAP7_75t_R + PLACED ( 50000 80000 ) N ;
END COMPONENTS
PINS 7 ;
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
NETS 6 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_chain.first$_DFF_P_ SI ) ;
    - first_out ( u_chain.first$_DFF_P_ QN ) ( u_chain.over_macro A ) ;
    - scan_out[0] ( PIN scan_out[0] ) ;
    - scan_en ( PIN scan_en ) ( scan_en_buffer A ) ;
    - scan_en_tree ( scan_en_buffer Y ) ( u_chain.first$_DFF_P_ SE ) ;
    - clk ( PIN clk ) ( u_chain.first$_DFF_P_ CLK ) ( u_chain.second$_DFF_P_ CLK ) ;
END NETS
END DESIGN
