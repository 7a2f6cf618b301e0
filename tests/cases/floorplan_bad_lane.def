# ============================================================================
# floorplan_bad_lane.def    Lane placement that breaks the floorplan rules
# ============================================================================
# Faults: the east page buffer is turned (E), page_data[0] sits on the south
# edge, link_valid is drawn on M7, and the buffer u_spare has no supply.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scan_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 130000 96000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 94650 FS DO 2367 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_west fakeram7_64x256 + FIXED ( 1080 47790 ) FN ;
    - u_east fakeram7_64x256 + FIXED ( 82000 47790 ) E ;
    - u_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 40000 1080 ) N ;
    - u_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 42000 1080 ) N ;
    - u_tap TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - u_spare BUFx2_ASAP7_75t_R + PLACED ( 44000 1080 ) N ;
END COMPONENTS
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -63909 -144 ) ( 63909 144 )
        + FIXED ( 65000 48000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -63909 -144 ) ( 63909 144 )
        + FIXED ( 65000 50000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 65004 42 ) N ;
    - page_data[0] + NET page_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 50000 42 ) N ;
    - link_valid + NET link_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -42 ) ( 12 42 )
        + FIXED ( 30000 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 20000 42 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( u_west VDD ) ( u_east VDD ) ( u_flop_0 VDD ) ( u_flop_1 VDD ) ( u_tap VDD ) + USE POWER ;
    - VSS ( PIN VSS ) ( u_west VSS ) ( u_east VSS ) ( u_flop_0 VSS ) ( u_flop_1 VSS ) ( u_tap VSS ) + USE GROUND ;
END SPECIALNETS
NETS 5 ;
    - clk ( PIN clk ) ( u_flop_0 CLK ) ( u_flop_1 CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_flop_0 SI ) + USE SIGNAL ;
    - chain_0 ( u_flop_0 QN ) ( u_flop_1 SI ) + USE SIGNAL ;
    - page_data[0] ( PIN page_data[0] ) ( u_flop_0 D ) + USE SIGNAL ;
    - link_valid ( PIN link_valid ) ( u_flop_1 QN ) + USE SIGNAL ;
END NETS
END DESIGN
