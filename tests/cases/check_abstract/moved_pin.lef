# Written by write_cases.py in this folder.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO susak_c2c
  FOREIGN susak_c2c 0 0 ;
  CLASS BLOCK ;
  SIZE 230.472 BY 456.84 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0.000 228.768 0.084 228.792 ;
    END
  END clk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0.000 230.928 0.084 230.952 ;
    END
  END rst_n
  PIN pix0_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0.000 370.464 0.084 370.488 ;
    END
  END pix0_valid
  PIN pix0_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0.000 371.328 0.084 371.352 ;
    END
  END pix0_data[0]
  PIN pix0_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0.000 372.192 0.084 372.216 ;
    END
  END pix0_data[1]
  PIN pix_rgn_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0.000 225.312 0.084 225.336 ;
    END
  END pix_rgn_valid
  PIN res0_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  230.388 366.912 230.472 366.936 ;
    END
  END res0_valid
  PIN res_trk_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  230.388 227.040 230.472 227.064 ;
    END
  END res_trk_valid
  PIN ring_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0.000 233.952 0.084 233.976 ;
    END
  END ring_in_valid
  PIN ring_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  230.388 233.088 230.472 233.112 ;
    END
  END ring_out_valid
  PIN scan_in[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0.000 235.248 0.084 235.272 ;
    END
  END scan_in[16]
  PIN scan_out[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  230.388 235.248 230.472 235.272 ;
    END
  END scan_out[16]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  210.200 2.151 211.800 454.689 ;
        RECT  221.000 2.151 222.600 454.689 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  213.000 2.151 214.600 454.689 ;
        RECT  223.800 2.151 225.400 454.689 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 230.472 456.84 ;
    LAYER M2 ;
     RECT  0 0 230.472 456.84 ;
    LAYER M3 ;
     RECT  0 0 230.472 456.84 ;
    LAYER M4 ;
     RECT  0 0 230.472 456.84 ;
    LAYER M5 ;
     RECT  0 0 230.472 456.84 ;
    LAYER M6 ;
     RECT  0 0 230.472 456.84 ;
    LAYER M7 ;
     RECT  0 0 230.472 456.84 ;
    LAYER M8 ;
     RECT  0 0 230.472 456.84 ;
    LAYER M9 ;
     RECT  0 0 230.472 456.84 ;
  END
END susak_c2c
END LIBRARY
