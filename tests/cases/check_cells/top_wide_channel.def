VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN susak_c2c ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 110000 260000 ) ;
ROW ROW_0 asap7sc7p5t 5000 150000 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 5000 105000 N DO 1851 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
- u_lane0 c2c_lane + FIXED ( 5000 205000 ) N ;
- u_lane1 c2c_lane + FIXED ( 5000 135000 ) N ;
- u_lane2 c2c_lane + FIXED ( 5000 55000 ) FS ;
- u_lane3 c2c_lane + FIXED ( 5000 4000 ) FS ;
- hold1 BUFx2_ASAP7_75t_R + PLACED ( 20000 105000 ) N ;
- u_trk_sum/_001_ INVx1_ASAP7_75t_R + PLACED ( 30000 105000 ) N ;
- u_trk_sum/_002_ INVx1_ASAP7_75t_R + PLACED ( 40000 54500 ) N ;
END COMPONENTS
END DESIGN
