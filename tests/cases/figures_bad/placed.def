VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fps ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20304 4860 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 296 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 296 BY 1 STEP 54 0 ;
COMPONENTS 27 ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 2160 2430 ) FS ;
    - u_clock_ctrl.u_gate0.u_icg ICGx1_ASAP7_75t_R + PLACED ( 2268 2160 ) N ;
    - u_clock_ctrl.u_gate1.u_icg ICGx1_ASAP7_75t_R + PLACED ( 3348 2160 ) N ;
    - u_clock_ctrl.u_gate2.u_icg ICGx1_ASAP7_75t_R + PLACED ( 4428 2160 ) N ;
    - u_clock_ctrl.u_gate3.u_icg ICGx1_ASAP7_75t_R + PLACED ( 5508 2160 ) N ;
    - u_clock_ctrl.scan_phase_q\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 6588 2160 ) N ;
    - u_clock_ctrl.scan_phase_q\[1\] DFFHQNx1_ASAP7_75t_R + PLACED ( 7668 2160 ) N ;
    - clock_buffer_2 BUFx4_ASAP7_75t_R + PLACED ( 8748 2160 ) N ;
    - u_window.u_gate ICGx1_ASAP7_75t_R + PLACED ( 9126 2160 ) N ;
    - clock_buffer_3 BUFx4_ASAP7_75t_R + PLACED ( 10206 2160 ) N ;
    - group0_flop0 SDFHx1_ASAP7_75t_SL + PLACED ( 10584 2160 ) N ;
    - group0_flop1 SDFHx1_ASAP7_75t_SL + PLACED ( 11556 2160 ) N ;
    - group0_flop2 SDFHx1_ASAP7_75t_SL + PLACED ( 12528 2160 ) N ;
    - group0_flop3 SDFHx1_ASAP7_75t_SL + PLACED ( 13500 2160 ) N ;
    - group0_flop4 SDFHx1_ASAP7_75t_SL + PLACED ( 2268 2430 ) FS ;
    - group0_flop5 SDFHx1_ASAP7_75t_SL + PLACED ( 3240 2430 ) FS ;
    - group1_flop0 SDFHx1_ASAP7_75t_SL + PLACED ( 4212 2430 ) FS ;
    - group1_flop1 SDFHx1_ASAP7_75t_SL + PLACED ( 5184 2430 ) FS ;
    - group2_flop0 SDFHx1_ASAP7_75t_SL + PLACED ( 6156 2430 ) FS ;
    - group2_flop1 SDFHx1_ASAP7_75t_SL + PLACED ( 7128 2430 ) FS ;
    - group2_flop2 SDFHx1_ASAP7_75t_SL + PLACED ( 8100 2430 ) FS ;
    - group2_flop3 SDFHx1_ASAP7_75t_SL + PLACED ( 9072 2430 ) FS ;
    - group3_flop0 SDFHx1_ASAP7_75t_SL + PLACED ( 10044 2430 ) FS ;
    - group3_flop1 SDFHx1_ASAP7_75t_SL + PLACED ( 11016 2430 ) FS ;
    - group3_flop2 SDFHx1_ASAP7_75t_SL + PLACED ( 11988 2430 ) FS ;
    - group3_flop3 SDFHx1_ASAP7_75t_SL + PLACED ( 12960 2430 ) FS ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 2400 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 2600 ) N ;
END PINS
NETS 12 ;
    - clk ( PIN clk ) ( u_clock_ctrl.u_gate0.u_icg CLK ) ( u_clock_ctrl.u_gate1.u_icg CLK ) ( u_clock_ctrl.u_gate2.u_icg CLK ) ( u_clock_ctrl.u_gate3.u_icg CLK ) ( u_clock_ctrl.scan_phase_q\[0\] CLK ) ( u_clock_ctrl.scan_phase_q\[1\] CLK ) + USE SIGNAL ;
    - scan_en_n ( u_clock_ctrl.u_gate0.u_icg ENA ) ( u_clock_ctrl.u_gate1.u_icg ENA ) ( u_clock_ctrl.u_gate2.u_icg ENA ) ( u_clock_ctrl.u_gate3.u_icg ENA ) + USE SIGNAL ;
    - tie_low ( u_clock_ctrl.u_gate0.u_icg SE ) ( u_clock_ctrl.u_gate1.u_icg SE ) ( u_clock_ctrl.u_gate2.u_icg SE ) ( u_clock_ctrl.u_gate3.u_icg SE ) + USE SIGNAL ;
    - group0_clock ( u_clock_ctrl.u_gate0.u_icg GCLK ) ( group0_flop0 CLK ) ( group0_flop1 CLK ) ( group0_flop2 CLK ) ( group0_flop3 CLK ) ( group0_flop4 CLK ) ( group0_flop5 CLK ) + USE SIGNAL ;
    - group1_clock ( u_clock_ctrl.u_gate1.u_icg GCLK ) ( group1_flop0 CLK ) ( group1_flop1 CLK ) + USE SIGNAL ;
    - group2_clock ( u_clock_ctrl.u_gate2.u_icg GCLK ) ( clock_buffer_2 A ) + USE SIGNAL ;
    - group3_clock ( u_clock_ctrl.u_gate3.u_icg GCLK ) ( u_window.u_gate CLK ) + USE SIGNAL ;
    - group2_leaf ( clock_buffer_2 Y ) ( group2_flop0 CLK ) ( group2_flop1 CLK ) ( group2_flop2 CLK ) ( group2_flop3 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_window.u_gate SE ) ( group0_flop0 SE ) ( group0_flop1 SE ) ( group0_flop2 SE ) ( group0_flop3 SE ) ( group0_flop4 SE ) ( group0_flop5 SE ) ( group1_flop0 SE ) ( group1_flop1 SE ) ( group2_flop0 SE ) ( group2_flop1 SE ) ( group2_flop2 SE ) ( group2_flop3 SE ) ( group3_flop0 SE ) ( group3_flop1 SE ) ( group3_flop2 SE ) ( group3_flop3 SE ) + USE SIGNAL ;
    - window_enable ( u_window.u_gate ENA ) + USE SIGNAL ;
    - window_clock ( u_window.u_gate GCLK ) ( clock_buffer_3 A ) + USE SIGNAL ;
    - group3_leaf ( clock_buffer_3 Y ) ( group3_flop0 CLK ) ( group3_flop1 CLK ) ( group3_flop2 CLK ) ( group3_flop3 CLK ) + USE SIGNAL ;
END NETS
END DESIGN
