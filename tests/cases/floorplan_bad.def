VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN floorplan_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 600000 ) ;
ROW ROW_0 unithd 10120 510000 N DO 1250 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 10120 512720 FS DO 1250 BY 1 STEP 460 0 ;
COMPONENTS 3 ;
    - u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 20000 20000 ) W ;
    - u_state.replica0\[0\]$_DFF_PP0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 550000 510000 ) N ;
    - u_state.replica1\[0\]$_DFF_PP0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 100000 510000 ) N ;
END COMPONENTS
PINS 3 ;
    - north_in_valid_i[0] + NET north_in_valid_i[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 300000 242 ) N ;
    - scan_in_i[0] + NET scan_in_i[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 310000 242 ) N ;
    - scan_out_o[0] + NET scan_out_o[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 320000 242 ) N ;
END PINS
NETS 3 ;
    - scan_in_i[0] ( PIN scan_in_i[0] ) ( u_state.replica0\[0\]$_DFF_PP0_ SCD ) + USE SIGNAL ;
    - link ( u_state.replica0\[0\]$_DFF_PP0_ Q ) ( u_state.replica1\[0\]$_DFF_PP0_ SCD ) + USE SIGNAL ;
    - scan_out_o[0] ( PIN scan_out_o[0] ) ( u_state.replica1\[0\]$_DFF_PP0_ Q ) + USE SIGNAL ;
END NETS
END DESIGN
