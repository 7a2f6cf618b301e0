# ============================================================================
# slvt_share_over.def    Placement with 40% SLVT cells, over the limit
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scan_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 12 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - u_page_buffer/g_memory[0].u_memory/u_macro fakeram7_64x256 + FIXED ( 2000 4000 ) N ;
    - cell_0 INVx1_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - cell_1 NAND2xp5_ASAP7_75t_R + PLACED ( 3500 1080 ) N ;
    - cell_2 AO21x1_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - cell_3 SDFHx1_ASAP7_75t_R + PLACED ( 4500 1080 ) N ;
    - cell_4 BUFx2_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;
    - cell_5 INVx2_ASAP7_75t_L + PLACED ( 6500 1080 ) N ;
    - cell_6 NOR2xp33_ASAP7_75t_SL + PLACED ( 7000 1080 ) N ;
    - cell_7 OA21x2_ASAP7_75t_SL
      + PLACED ( 7500 1080 ) N ;
    - cell_8 BUFx4f_ASAP7_75t_SL + PLACED ( 8000 1080 ) N ;
    - cell_9 SDFHx2_ASAP7_75t_SL + PLACED ( 8500 1080 ) N ;
END COMPONENTS
END DESIGN
