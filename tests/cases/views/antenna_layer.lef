VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO views_case
  FOREIGN views_case 0 0 ;
  CLASS BLOCK ;
  SIZE 600 BY 450 ;
  PIN data_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 199.9 0.72 200.1 ;
    END
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
  END data_valid
  PIN data_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 201.9 0.72 202.1 ;
    END
    ANTENNAGATEAREA 0.137800 LAYER Metal3 ;
  END data_in[0]
  PIN data_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 203.9 0.72 204.1 ;
    END
    ANTENNAGATEAREA 0.393900 LAYER Metal3 ;
  END data_in[1]
  PIN data_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 205.9 0.72 206.1 ;
    END
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal3 ;
  END data_in[2]
  PIN data_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 207.9 0.72 208.1 ;
    END
  END data_in[3]
  PIN out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  599.28 219.9 600 220.1 ;
    END
    ANTENNADIFFAREA 0.706800 LAYER Metal3 ;
  END out_valid
  PIN data_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  599.28 221.9 600 222.1 ;
    END
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
  END data_out[0]
  PIN data_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  599.28 223.9 600 224.1 ;
    END
    ANTENNADIFFAREA 3.429000 LAYER Metal2 ;
  END data_out[1]
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  289.9 0 290.1 0.72 ;
    END
    ANTENNAGATEAREA 0.655200 LAYER Metal2 ;
  END rst_n
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  299.9 0 300.1 0.72 ;
    END
    ANTENNAGATEAREA 0.725400 LAYER Metal2 ;
  END clk
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  309.9 0 310.1 0.72 ;
    END
    ANTENNAGATEAREA 0.314600 LAYER Metal4 ;
  END scan_en
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  65 448.36 95 450 ;
        RECT  65 0 95 1.64 ;
        RECT  265 448.36 295 450 ;
        RECT  265 0 295 1.64 ;
        RECT  465 448.36 495 450 ;
        RECT  465 0 495 1.64 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  105 448.36 135 450 ;
        RECT  105 0 135 1.64 ;
        RECT  305 448.36 335 450 ;
        RECT  305 0 335 1.64 ;
        RECT  505 448.36 535 450 ;
        RECT  505 0 535 1.64 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 600 450 ;
    LAYER Metal2 ;
     RECT  0 0 600 450 ;
    LAYER Metal3 ;
     RECT  0 0 600 450 ;
    LAYER Metal4 ;
     RECT  0 0 600 450 ;
    LAYER Metal5 ;
     RECT  0 0 600 450 ;
    LAYER TopMetal1 ;
     RECT  0 0 600 450 ;
  END
END views_case
END LIBRARY
