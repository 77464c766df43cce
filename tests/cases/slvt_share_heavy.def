VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ananke_rbs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12960 4320 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
- tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) FS ;
- fill_0 FILLERxp5_ASAP7_75t_R + PLACED ( 1134 1080 ) FS ;
- u_inv_0 INVx1_ASAP7_75t_R + PLACED ( 1188 1080 ) FS ;
- u_inv_1 INVx1_ASAP7_75t_L + PLACED ( 1404 1080 ) FS ;
- u_nand_0 NAND2xp5_ASAP7_75t_R + PLACED ( 1620 1080 ) FS ;
- u_nand_1 NAND2xp5_ASAP7_75t_SL + PLACED ( 1890 1080 ) FS ;
- u_buf_0 BUFx2_ASAP7_75t_SL + PLACED ( 2160 1080 ) FS ;
- u_buf_1 BUFx2_ASAP7_75t_SL + PLACED ( 1080 1350 ) N ;
- u_and_0 AND2x2_ASAP7_75t_R + PLACED ( 1404 1350 ) N ;
- u_and_1 AND2x2_ASAP7_75t_SL + PLACED ( 1728 1350 ) N ;
- u_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 2052 1350 ) N ;
- u_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 3078 1350 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
