VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_trunk_away ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
NONDEFAULTRULES 1 ;
    - clock_trunk
      + LAYER met3 WIDTH 600 SPACING 600
      + LAYER met4 WIDTH 600 SPACING 600
    ;
END NONDEFAULTRULES
COMPONENTS 8 ;
    - clock_root sky130_fd_sc_hd__clkbuf_4 + PLACED ( 50140 19040 ) N ;
    - clock_branch1 sky130_fd_sc_hd__clkbuf_4 + PLACED ( 50140 100640 ) N ;
    - clock_branch2 sky130_fd_sc_hd__clkbuf_4 + PLACED ( 150420 100640 ) N ;
    - clock_branch3 sky130_fd_sc_hd__clkbuf_4 + PLACED ( 100280 160480 ) N ;
    - clock_branch4 sky130_fd_sc_hd__clkbuf_4 + PLACED ( 100280 40800 ) N ;
    - u_state.replica0\[0\]$_DFF_PP0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 30360 130560 ) N ;
    - u_state.replica1\[0\]$_DFF_PP0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 60260 130560 ) N ;
    - u_state.replica2\[0\]$_DFF_PP0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 90160 130560 ) N ;
END COMPONENTS
PINS 1 ;
    - clk_i + NET clk_i + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER met3 ( -300 -300 ) ( 300 300 )
        + PLACED ( 50740 300 ) N ;
END PINS
NETS 3 ;
    - clk_i ( PIN clk_i ) ( clock_root A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED met3 ( 50740 300 ) ( * 12000 )
      NEW met3 TAPER ( 50740 12000 ) ( * 20080 ) M2M3_PR
      NEW met1 ( 50740 20080 ) M1M2_PR
      NEW met1 ( 50740 20080 ) L1M1_PR ;
    - clock_trunk ( clock_root X ) ( clock_branch1 A ) ( clock_branch2 A ) ( clock_branch3 A ) ( clock_branch4 A )
      + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED met3 ( 52000 20080 ) ( 75000 * ) M3M4_PR
      NEW met4 ( 75000 20080 ) ( * 45000 )
      NEW met4 TAPER ( 75000 45000 ) ( * 60000 )
      NEW met4 ( 75000 60000 ) ( * 161520 )
      NEW met3 ( 75000 101680 ) ( 50740 * )
      NEW met3 ( 75000 101680 ) ( 151020 * )
      NEW met3 ( 75000 161520 ) ( 100880 * )
      NEW met3 ( 75000 72125 ) ( 100880 * ) M2M3_PR
      NEW met2 ( 100880 72125 ) ( * 41840 )
      NEW met3 ( 52000 20080 ) M2M3_PR
      NEW met3 ( 75000 101680 ) M3M4_PR
      NEW met3 ( 75000 161520 ) M3M4_PR
      NEW met3 ( 75000 72125 ) M3M4_PR
      NEW met3 ( 50740 101680 ) M2M3_PR
      NEW met3 ( 151020 101680 ) M2M3_PR
      NEW met3 ( 100880 161520 ) M2M3_PR
      NEW met1 ( 52000 20080 ) M1M2_PR
      NEW met1 ( 50740 101680 ) M1M2_PR
      NEW met1 ( 151020 101680 ) M1M2_PR
      NEW met1 ( 100880 161520 ) M1M2_PR
      NEW met1 ( 100880 41840 ) M1M2_PR
      NEW met1 ( 52000 20080 ) L1M1_PR
      NEW met1 ( 50740 101680 ) L1M1_PR
      NEW met1 ( 151020 101680 ) L1M1_PR
      NEW met1 ( 100880 161520 ) L1M1_PR
      NEW met1 ( 100880 41840 ) L1M1_PR ;
    - clock_leaf ( clock_branch1 X ) ( u_state.replica0\[0\]$_DFF_PP0_ CLK ) ( u_state.replica1\[0\]$_DFF_PP0_ CLK )
      ( u_state.replica2\[0\]$_DFF_PP0_ CLK ) + USE CLOCK
      + ROUTED met1 ( 31000 131900 ) ( 91000 131900 ) ;
END NETS
END DESIGN
