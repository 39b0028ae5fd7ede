# Abstract of the pins in tests/cases/pins/reference.txt
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO srv6_gateway
  CLASS BLOCK ;
  SIZE 330.48 BY 167.4 ;
  PIN apb_pready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0.000 163.920 0.084 163.944 ;
    END
  END apb_pready
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  329.408 0.000 329.440 0.070 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0.000 84.144 0.084 84.168 ;
    END
  END core_rst_n
  PIN hdr_in_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.168 0.000 9.192 0.084 ;
    END
  END hdr_in_tdata[0]
  PIN hdr_in_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  9.408 0.000 9.440 0.070 ;
    END
  END hdr_in_tdata[1]
  PIN hdr_in_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.600 0.000 9.624 0.084 ;
    END
  END hdr_in_tdata[2]
  PIN hdr_in_tvalid[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.736 0.000 8.760 0.084 ;
    END
  END hdr_in_tvalid[0]
  PIN hdr_out_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  9.152 167.330 9.184 167.400 ;
    END
  END hdr_out_tdata[0]
  PIN hdr_out_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.264 167.316 9.288 167.400 ;
    END
  END hdr_out_tdata[1]
  PIN hdr_out_tdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  9.408 167.330 9.440 167.400 ;
    END
  END hdr_out_tdata[2]
  PIN hdr_out_tready[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  247.872 167.330 247.904 167.400 ;
    END
  END hdr_out_tready[3]
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0.000 2.784 0.084 2.808 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0.000 4.032 0.070 4.064 ;
    END
  END scan_in[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  4.752 2.151 5.296 165.249 ;
        RECT  15.552 2.151 16.096 165.249 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 330.48 167.4 ;
  END
END srv6_gateway
END LIBRARY
