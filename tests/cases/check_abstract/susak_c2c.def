VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN susak_c2c ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 230472 456840 ) ;
COMPONENTS 4 ;
    - u_lane0 c2c_lane + FIXED ( 20160 358560 ) N ;
    - u_lane1 c2c_lane + FIXED ( 20160 261360 ) N ;
    - u_lane2 c2c_lane + FIXED ( 20160 99360 ) FS ;
    - u_lane3 c2c_lane + FIXED ( 20160 2160 ) FS ;
END COMPONENTS
END DESIGN
