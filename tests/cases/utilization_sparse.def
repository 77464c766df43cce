VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ananke_rbs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12960 4320 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
- tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) FS ;
- tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1620 ) FS ;
- fill_0 FILLERxp5_ASAP7_75t_R + PLACED ( 1134 1080 ) FS ;
- u_inv_0 INVx1_ASAP7_75t_R + PLACED ( 1188 1080 ) FS ;
- u_nand_0 NAND2xp5_ASAP7_75t_R + PLACED ( 1620 1350 ) N ;
- u_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 2052 1890 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
