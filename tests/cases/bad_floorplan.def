VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wpe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1500000 1000000 ) ;
ROW ROW_0 unithd 10120 10880 N DO 3217 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 10120 13600 FS DO 3217 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 10120 16320 N DO 20 BY 1 STEP 460 0 ;
COMPONENTS 4 ;
    - u_bank sky130_sram_2kbyte_1rw1r_32x512_8 + PLACED ( 500000 300000 ) E ;
    - u_cell_a sky130_fd_sc_hd__inv_1 + PLACED ( 495000 400000 ) N ;
    - u_cell_b sky130_fd_sc_hd__inv_1 + PLACED ( 20240 10880 ) N ;
    - u_tap sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 10120 10880 ) N ;
END COMPONENTS
PINS 3 ;
    - fill_valid + NET fill_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 1499600 500000 ) N ;
    - clk_smp + NET clk_smp + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met5 ( -800 -800 ) ( 800 800 )
        + FIXED ( 100000 800 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER met4 ( -800 -800 ) ( 800 800 )
        + FIXED ( 800 500000 ) N ;
END PINS
NETS 2 ;
    - fill_valid ( PIN fill_valid ) ( u_cell_a A ) + USE SIGNAL
      + ROUTED met5 ( 1499600 500000 ) ( 495000 * ) ;
    - clk_smp ( PIN clk_smp ) ( u_cell_b A ) + USE SIGNAL ;
END NETS
END DESIGN
