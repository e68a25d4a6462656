# ======================================================================
# bad_sync.def: synchronizer first stage in the scan chain
# ======================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mini_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30240 80190 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 520 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - u_west.u_mem fakeregfile_128x64 + FIXED ( 1080 5040 ) FN ;
    - u_east.u_mem fakeregfile_128x64 + FIXED ( 20800 5040 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 12000 1080 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 14000 1080 ) N ;
    - flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 16000 1350 ) FS ;
    - flop_3 SDFHx1_ASAP7_75t_R + PLACED ( 12000 1350 ) FS ;
    - u_sync.sync_meta SDFHx1_ASAP7_75t_R + PLACED ( 18000 1080 ) N ;
    - u_sync.sync_meta_q DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 1350 ) FS ;
    - hold_0 BUFx2_ASAP7_75t_R + PLACED ( 15000 1080 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 10000 1080 ) N ;
    - logic_0 AO222x2_ASAP7_75t_R + PLACED ( 13000 1620 ) N ;
    - logic_1 AO222x2_ASAP7_75t_R + PLACED ( 14000 1620 ) N ;
END COMPONENTS
PINS 9 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -13920 -144 ) ( 13920 144 )
        + FIXED ( 15120 2000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -13920 -144 ) ( 13920 144 )
        + FIXED ( 15120 4000 ) N ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 2004 42 ) N ;
    - b[0] + NET b[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 3012 42 ) N ;
    - b[1] + NET b[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 4020 42 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 15132 42 ) N ;
    - c + NET c + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 20028 42 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 25020 42 ) N ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 26028 42 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 1200 2000 ) ( 29040 2000 )
      NEW M5 120 + SHAPE STRIPE ( 5000 1080 ) ( 5000 79110 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 1200 4000 ) ( 29040 4000 )
      NEW M5 120 + SHAPE STRIPE ( 5400 1080 ) ( 5400 79110 ) ;
END SPECIALNETS
NETS 9 ;
    - scan_in ( PIN scan_in ) ( flop_0 SI ) + USE SIGNAL ;
    - chain_0 ( flop_0 QN ) ( flop_1 SI ) ( logic_0 A1 ) + USE SIGNAL ;
    - chain_1 ( flop_1 QN ) ( hold_0 A ) + USE SIGNAL ;
    - chain_2 ( hold_0 Y ) ( flop_2 SI ) + USE SIGNAL ;
    - chain_3 ( flop_2 QN ) ( flop_3 SI ) ( logic_1 A1 ) + USE SIGNAL ;
    - chain_4 ( flop_3 QN ) ( u_sync.sync_meta SI ) + USE SIGNAL ;
    - scan_out ( u_sync.sync_meta QN ) ( PIN scan_out ) + USE SIGNAL ;
    - a ( PIN a ) ( flop_0 D ) ( u_sync.sync_meta_q D ) + USE SIGNAL
      + ROUTED M2 ( 2004 1200 ) ( 12000 * ) NEW M5 ( 2004 42 ) ( * 1200 ) ;
    - clk ( PIN clk ) ( flop_0 CLK ) ( flop_1 CLK ) ( flop_2 CLK ) ( flop_3 CLK ) ( u_sync.sync_meta CLK ) ( u_sync.sync_meta_q CLK ) + USE SIGNAL ;
END NETS
END DESIGN
