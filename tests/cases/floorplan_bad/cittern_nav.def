# A floorplan that breaks the rules: the Ka lane pins sit below the X lane, a test pin lies in the
# east half, ka_word1 is turned R90, x_word2 is lifted off the south edge, the channels have no soft
# blockages, and chain 3 crosses domains.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cittern_nav ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1936140 2904210 ) ;
ROW ROW_0 unithd 10120 10880 N DO 4165 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 10120 1452000 N DO 4165 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 10120 2891360 FS DO 4165 BY 1 STEP 460 0 ;
COMPONENTS 10 ;
    - u_ka_records.u_word0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1242920 2475360 ) N ;
    - u_ka_records.u_word1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1509480 1800000 ) W ;
    - u_ka_records.u_word2.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1242920 1502460 ) N ;
    - u_x_records.u_word0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1242920 984960 ) FS ;
    - u_x_records.u_word1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1242920 529560 ) N ;
    - u_x_records.u_word2.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1242920 60060 ) FS ;
    - u_filter.u_history.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 359720 1502460 ) N ;
    - u_filter.u_state.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 359720 1004000 ) FS ;
    - u_ka.u_nco.phase_reg sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 500000 2000000 ) N ;
    - u_ka_fifo.write_pointer_reg sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 100000 2800000 ) N ;
END COMPONENTS
PINS 5 ;
    - ka_lane_clk + NET ka_lane_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 40000 ) N ;
    - x_lane_clk + NET x_lane_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 2864500 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1452140 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -245 ) ( 140 245 )
        + FIXED ( 1500000 245 ) N ;
    - exc_ka_chip + NET exc_ka_chip + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -245 ) ( 140 245 )
        + FIXED ( 626000 2903965 ) N ;
END PINS
NETS 2 ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_ka.u_nco.phase_reg SCD ) + USE SIGNAL ;
    - phase ( u_ka.u_nco.phase_reg Q ) ( u_ka_fifo.write_pointer_reg SCD ) + USE SIGNAL ;
END NETS
END DESIGN
