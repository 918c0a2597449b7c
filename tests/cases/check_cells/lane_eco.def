VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN c2c_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 10800 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 360 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
- TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
- u_input/_001_ NAND2x1_ASAP7_75t_R + PLACED ( 1242 1080 ) N ;
- u_input/_002_ INVx1_ASAP7_75t_R + PLACED ( 1566 1080 ) N ;
- u_output/_001_ AND2x2_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
- spare_g00_inv_0 INVx1_ASAP7_75t_L + FIXED ( 9396 1350 ) FS ;
END COMPONENTS
END DESIGN
