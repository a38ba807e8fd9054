VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wsq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
COMPONENTS 12 ;
    - cell_0 INVx1_ASAP7_75t_SL + PLACED ( 2000 2160 ) N ;
    - cell_1 NAND2xp5_ASAP7_75t_SL + PLACED ( 3000 2160 ) N ;
    - cell_2 BUFx2_ASAP7_75t_SL + PLACED ( 4000 2160 ) N ;
    - cell_3 SDFHx1_ASAP7_75t_SL + PLACED ( 5000 2160 ) N ;
    - cell_4 INVx1_ASAP7_75t_L + PLACED ( 6000 2160 ) N ;
    - cell_5 NAND2xp5_ASAP7_75t_L + PLACED ( 7000 2160 ) N ;
    - cell_6 BUFx2_ASAP7_75t_L + PLACED ( 8000 2160 ) N ;
    - cell_7 SDFHx1_ASAP7_75t_L + PLACED ( 9000 2160 ) N ;
    - cell_8 AO22x2_ASAP7_75t_L + PLACED ( 10000 2160 ) N ;
    - cell_9 TIELOx1_ASAP7_75t_L + PLACED ( 11000 2160 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 12000 2160 ) N ;
    - u_macro fakeram7_64x28 + PLACED ( 13000 2160 ) N ;
END COMPONENTS
NETS 0 ;
END NETS
END DESIGN
