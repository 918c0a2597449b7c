VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN c2c_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 160 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
- TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
- hold1 BUFx2_ASAP7_75t_R + PLACED ( 1242 1080 ) N ;
- hold2 BUFx2_ASAP7_75t_R + PLACED ( 1620 1080 ) N ;
- u_input/_001_ NAND2x1_ASAP7_75t_SL + PLACED ( 1080 1350 ) FS ;
- u_input/_002_ NAND2x1_ASAP7_75t_SL + PLACED ( 1404 1350 ) FS ;
- u_input/_003_ INVx1_ASAP7_75t_R + PLACED ( 1728 1350 ) FS ;
- u_output/_001_ AND2x2_ASAP7_75t_SL + PLACED ( 1080 1620 ) N ;
- u_output/_002_ INVx1_ASAP7_75t_R + PLACED ( 1566 1620 ) N ;
END COMPONENTS
END DESIGN
