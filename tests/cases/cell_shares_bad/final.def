VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN silkworm_ice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6480 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 80 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + PLACED ( 1080 1080 ) N ;
    - fill_0 FILLER_ASAP7_75t_SL + SOURCE DIST + PLACED ( 1134 1080 ) N ;
    - u_a INVx1_ASAP7_75t_SL + PLACED ( 1296 1080 ) N ;
    - u_b NAND2xp5_ASAP7_75t_SL + PLACED ( 1512 1080 ) N ;
    - u_c BUFx2_ASAP7_75t_R + PLACED ( 1836 1080 ) N ;
    - u_d DFFHQNx1_ASAP7_75t_L + PLACED ( 2268 1080 ) N ;
    - u_e INVx1_ASAP7_75t_R
      + PLACED ( 1296 1350 ) FS ;
    - u_f NOR2xp33_ASAP7_75t_SL + PLACED ( 1512 1350 ) FS ;
END COMPONENTS
END DESIGN
