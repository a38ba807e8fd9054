VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wsq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
COMPONENTS 13 ;
    - launch_q SDFHx1_ASAP7_75t_L + PLACED ( 2000 2160 ) N ;
    - capture_q SDFHx1_ASAP7_75t_L + PLACED ( 3000 2160 ) N ;
    - next_q SDFHx1_ASAP7_75t_L + PLACED ( 4000 2160 ) N ;
    - logic_0 NAND2xp5_ASAP7_75t_L + PLACED ( 5000 2160 ) N ;
    - logic_1 INVx1_ASAP7_75t_L + PLACED ( 6000 2160 ) N ;
    - hold1 BUFx2_ASAP7_75t_L + PLACED ( 7000 2160 ) N ;
    - hold2 BUFx2_ASAP7_75t_L + PLACED ( 8000 2160 ) N ;
    - hold3 BUFx2_ASAP7_75t_L + PLACED ( 9000 2160 ) N ;
    - rebuffer4 BUFx2_ASAP7_75t_L + PLACED ( 10000 2160 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 11000 2160 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_L + PLACED ( 12000 2160 ) N ;
    - DECAP_0 DECAPx10_ASAP7_75t_L + PLACED ( 13000 2160 ) N ;
    - u_macro fakeram7_64x28 + PLACED ( 14000 2160 ) N ;
END COMPONENTS
NETS 7 ;
    - launch ( launch_q QN ) ( logic_0 A ) ( hold3 A ) + USE SIGNAL ;
    - logic ( logic_0 Y ) ( logic_1 A ) + USE SIGNAL ;
    - late ( logic_1 Y ) ( hold1 A ) + USE SIGNAL ;
    - held_1 ( hold1 Y ) ( hold2 A ) + USE SIGNAL ;
    - held_2 ( hold2 Y ) ( capture_q D ) + USE SIGNAL ;
    - hop ( hold3 Y ) ( next_q SI ) + USE SIGNAL ;
    - far ( capture_q QN ) ( rebuffer4 A ) + USE SIGNAL ;
END NETS
END DESIGN
