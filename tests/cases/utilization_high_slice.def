VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fpi_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 26 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) FS ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 0 270 ) N ;
    - tap_2 TAPCELL_ASAP7_75t_R + FIXED ( 0 540 ) FS ;
    - tap_3 TAPCELL_ASAP7_75t_R + FIXED ( 0 810 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 108 0 ) FS ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 1458 0 ) FS ;
    - flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 2808 0 ) FS ;
    - flop_3 SDFHx1_ASAP7_75t_L + PLACED ( 108 270 ) N ;
    - flop_4 SDFHx1_ASAP7_75t_L + PLACED ( 1458 270 ) N ;
    - flop_5 SDFHx1_ASAP7_75t_R + PLACED ( 2808 270 ) N ;
    - gate_0 NAND2x1_ASAP7_75t_R + PLACED ( 4158 0 ) FS ;
    - gate_1 NAND2x1_ASAP7_75t_R + PLACED ( 4482 0 ) FS ;
    - gate_2 NAND2x1_ASAP7_75t_SL + PLACED ( 4158 270 ) N ;
    - gate_3 NAND2x1_ASAP7_75t_R + PLACED ( 4482 270 ) N ;
    - gate_4 NAND2x1_ASAP7_75t_R + PLACED ( 108 540 ) FS ;
    - gate_5 NAND2x1_ASAP7_75t_L + PLACED ( 432 540 ) FS ;
    - gate_6 NAND2x1_ASAP7_75t_R + PLACED ( 756 540 ) FS ;
    - inverter_0 INVx1_ASAP7_75t_R + PLACED ( 4806 0 ) FS ;
    - inverter_1 INVx1_ASAP7_75t_R + PLACED ( 4806 270 ) N ;
    - inverter_2 INVx1_ASAP7_75t_R + PLACED ( 1080 540 ) FS ;
    - inverter_3 INVx1_ASAP7_75t_R + PLACED ( 108 810 ) N ;
    - inverter_4 INVx1_ASAP7_75t_R + PLACED ( 270 810 ) N ;
    - decap_0 DECAPx2_ASAP7_75t_R + PLACED ( 1242 540 ) FS ;
    - decap_1 DECAPx2_ASAP7_75t_R + PLACED ( 1566 540 ) FS ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 4968 0 ) FS ;
    - fill_1 FILLER_ASAP7_75t_R + PLACED ( 1890 540 ) FS ;
END COMPONENTS
END DESIGN
