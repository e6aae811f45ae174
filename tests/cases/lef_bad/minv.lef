VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO minv
  FOREIGN minv 0 0 ;
  CLASS BLOCK ;
  SIZE 120 BY 80 ;
  PIN s_axis_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0 40 0.72 40.2 ;
    END
  END s_axis_tdata[0]
  PIN s_axis_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 119.28 50 120 50.2 ;
    END
  END s_axis_tready
  PIN eq_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 119.28 45 120 45.2 ;
    END
  END eq_addr[0]
  PIN eq_rdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 119.28 60 120 60.2 ;
    END
  END eq_rdata[0]
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 90 79.28 90.2 80 ;
    END
  END clk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 92 79.28 92.2 80 ;
    END
  END rst_n
  PIN bist_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 94 79.28 94.2 80 ;
    END
  END bist_en
  PIN status_busy
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 96 79.28 96.2 80 ;
    END
  END status_busy
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 98 79.28 98.2 80 ;
    END
  END scan_en
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 100 79.28 100.2 80 ;
    END
  END test_mode
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT 20 10 22 70 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT 10 10 84 70 ;
     RECT 84 28 110 70 ;
    LAYER Metal2 ;
     RECT 10 10 84 70 ;
     RECT 84 28 110 70 ;
    LAYER Metal3 ;
     RECT 10 10 110 70 ;
    LAYER Metal4 ;
     RECT 10 10 60 70 ;
     RECT 84 28 110 70 ;
    LAYER Metal5 ;
     RECT 10 10 84 70 ;
     RECT 84 28 110 70 ;
    LAYER TopMetal1 ;
     RECT 10 10 19 70 ;
     RECT 23 10 84 70 ;
    LAYER TopMetal2 ;
     RECT 0 30 120 80 ;
  END
END minv

END LIBRARY
