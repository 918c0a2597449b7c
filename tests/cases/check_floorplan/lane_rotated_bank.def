VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN c2c_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 184572 93960 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3372 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 3372 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 3372 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 3372 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 3372 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 3372 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 3372 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 3372 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
- u_linebuf/u_near_0.u_mem fakeram_256x64 + FIXED ( 5000 50000 ) N ;
- u_linebuf/u_near_1.u_mem fakeram_256x64 + FIXED ( 26720 50000 ) N ;
- u_linebuf/u_near_2.u_mem fakeram_256x64 + FIXED ( 48440 50000 ) N ;
- u_linebuf/u_near_3.u_mem fakeram_256x64 + FIXED ( 70160 50000 ) N ;
- u_linebuf/u_far_0.u_mem fakeram_256x64 + FIXED ( 91880 50000 ) N ;
- u_linebuf/u_far_1.u_mem fakeram_256x64 + FIXED ( 113600 50000 ) N ;
- u_linebuf/u_far_2.u_mem fakeram_256x64 + FIXED ( 135320 50000 ) S ;
- u_linebuf/u_far_3.u_mem fakeram_256x64 + FIXED ( 157040 50000 ) N ;
- u_input/q0 SDFHx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
- u_input/q1 SDFHx1_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
END COMPONENTS
PINS 4 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 )
  + PLACED ( 0 40000 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 )
  + PLACED ( 0 2000 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 )
  + PLACED ( 184572 2000 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -12 ) ( 12 12 )
  + PLACED ( 92000 0 ) N ;
END PINS
NETS 5 ;
- scan_in[0] ( PIN scan_in[0] ) ( u_input/q0 SI ) ;
- q0 ( u_input/q0 QN ) ( u_input/q1 SI ) ;
- scan_out[0] ( PIN scan_out[0] ) ( u_input/q1 QN ) ;
- clk ( PIN clk ) ( u_input/q0 CLK ) ( u_input/q1 CLK ) ;
- scan_en ( PIN scan_en ) ( u_input/q0 SE ) ( u_input/q1 SE ) ;
END NETS
END DESIGN
