VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_trunk_thin ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 unithd 10120 40800 N DO 180 BY 1 STEP 460 0 ;
COMPONENTS 6 ;
    - clock_root sky130_fd_sc_hd__clkbuf_4 + PLACED ( 50140 40800 ) N ;
    - u_state.replica0\[0\]$_DFF_PP0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 10120 40800 ) N ;
    - u_state.replica1\[0\]$_DFF_PP0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 24840 40800 ) N ;
    - u_state.replica2\[0\]$_DFF_PP0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 70000 40800 ) N ;
    - u_state.replica0\[1\]$_DFF_PP0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 10120 81600 ) N ;
    - u_state.replica2\[1\]$_DFF_PP0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 70000 81600 ) N ;
END COMPONENTS
PINS 1 ;
    - clk_i + NET clk_i + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 50370 242 ) N ;
END PINS
NETS 2 ;
    - clk_i ( PIN clk_i ) ( clock_root A ) + USE CLOCK
      + ROUTED met2 ( 50370 242 ) ( 50370 42000 ) ;
    - clock_leaf ( clock_root X ) ( u_state.replica0\[0\]$_DFF_PP0_ CLK ) ( u_state.replica1\[0\]$_DFF_PP0_ CLK )
      ( u_state.replica2\[0\]$_DFF_PP0_ CLK ) + USE CLOCK
      + ROUTED met1 ( 11000 42000 ) ( 71000 42000 ) ;
END NETS
END DESIGN
