VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fps ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 173664 117180 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3136 BY 1 STEP 54 0 ;
ROW ROW_417 asap7sc7p5t 2160 114750 FS DO 3136 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
    - u_bank0.u_sram.u_macro fakeregfile_32x46 + FIXED ( 26298 52944 ) N ;
    - u_bank1.u_sram.u_macro fakeregfile_32x46 + FIXED ( 32378 52944 ) FN ;
    - u_bank2.u_sram.u_macro fakeregfile_32x46 + FIXED ( 62586 52944 ) N ;
    - u_bank3.u_sram.u_macro fakeregfile_32x46 + FIXED ( 68666 52944 ) FN ;
    - u_bank4.u_sram.u_macro fakeregfile_32x46 + FIXED ( 98928 52944 ) N ;
    - u_bank5.u_sram.u_macro fakeregfile_32x46 + FIXED ( 105008 52944 ) FN ;
    - u_bank6.u_sram.u_macro fakeregfile_32x46 + FIXED ( 135216 52944 ) N ;
    - u_bank7.u_sram.u_macro fakeregfile_32x46 + FIXED ( 141296 52944 ) FN ;
    - u_clock_ctrl.u_gate0.u_icg ICGx1_ASAP7_75t_R + PLACED ( 5000 30000 ) N ;
    - u_clock_ctrl.u_gate1.u_icg ICGx1_ASAP7_75t_R + PLACED ( 5000 30270 ) FS ;
    - first_flop SDFHx1_ASAP7_75t_R + PLACED ( 20000 30000 ) N ;
    - second_flop SDFHx1_ASAP7_75t_R + PLACED ( 40000 30000 ) N ;
    - stray_flop SDFHx1_ASAP7_75t_R + PLACED ( 27000 53000 ) N ;
    - out_buffer BUFx2_ASAP7_75t_R + PLACED ( 3000 40000 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 7596 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 8604 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 9612 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 10620 ) N ;
    - lsu_std_valid + NET lsu_std_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -42 -12 ) ( 42 12 )
        + PLACED ( 80000 117138 ) N ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( u_clock_ctrl.u_gate0.u_icg CLK ) ( u_clock_ctrl.u_gate1.u_icg CLK ) + USE SIGNAL ;
    - group0_clock ( u_clock_ctrl.u_gate0.u_icg GCLK ) ( first_flop CLK ) ( stray_flop CLK ) + USE SIGNAL ;
    - group1_clock ( u_clock_ctrl.u_gate1.u_icg GCLK ) ( second_flop CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( first_flop SE ) ( second_flop SE ) ( stray_flop SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( first_flop SI ) + USE SIGNAL ;
    - first_out ( first_flop QN ) ( second_flop SI ) + USE SIGNAL ;
    - second_out ( second_flop QN ) ( out_buffer A ) + USE SIGNAL ;
    - scan_out[0] ( out_buffer Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
