# Placed cells with an SLVT share over the limit
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 10 ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - u_ram fakeram_256x64 + FIXED ( 5000 5000 ) N ;
    - inv_0 INVx1_ASAP7_75t_SL + PLACED ( 2000 0 ) N ;
    - inv_1 INVx1_ASAP7_75t_SL + PLACED ( 2500 0 ) N ;
    - buf_0 BUFx2_ASAP7_75t_SL + PLACED ( 3000 0 ) N ;
    - nand_0 NAND2xp5_ASAP7_75t_L + PLACED ( 0 1000 ) N ;
    - nand_1 NAND2xp5_ASAP7_75t_L + PLACED ( 500 1000 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 1000 1000 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 2000 1000 ) N ;
END COMPONENTS
END DESIGN
