# Ten cells, three of them SLVT (30%), which slvt-share must refuse
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2160 ) ;
COMPONENTS 12 ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - fill_0 FILLER_ASAP7_75t_SL + PLACED ( 5000 0 ) N ;
    - buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 200 0 ) N ;
    - buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 600 0 ) N ;
    - buffer_2 BUFx4_ASAP7_75t_L + PLACED ( 1000 0 ) N ;
    - nand_0 NAND2xp5_ASAP7_75t_R + PLACED ( 1600 0 ) N ;
    - nand_1 NAND2xp5_ASAP7_75t_SL + PLACED ( 2000 0 ) N ;
    - nor_0 NOR2xp33_ASAP7_75t_SL + PLACED ( 2400 0 ) N ;
    - inverter_0 INVx2_ASAP7_75t_SL + PLACED ( 2800 0 ) N ;
    - inverter_1 INVx2_ASAP7_75t_R + PLACED ( 3200 0 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 1400 270 ) FS ;
END COMPONENTS
END DESIGN
