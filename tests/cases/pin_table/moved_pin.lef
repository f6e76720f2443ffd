VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO rte
  FOREIGN rte 0 0 ;
  CLASS BLOCK ;
  SIZE 48.6 BY 27 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.3 0 24.324 0.096 ;
    END
  END clk_core
  PIN clk_upd
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.288 26.904 24.312 27 ;
    END
  END clk_upd
  PIN lk_req_tag[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.012 0.096 3.036 ;
    END
  END lk_req_tag[0]
  PIN lk_req_tag[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.02 0.096 4.044 ;
    END
  END lk_req_tag[1]
  PIN lk_req_tag[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5.028 0.096 5.052 ;
    END
  END lk_req_tag[2]
  PIN lk_req_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.004 0.096 2.028 ;
    END
  END lk_req_valid
  PIN lk_rsp_tag[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 9.06 0.096 9.084 ;
    END
  END lk_rsp_tag[0]
  PIN lk_rsp_tag[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 10.068 0.096 10.092 ;
    END
  END lk_rsp_tag[1]
  PIN lk_rsp_tag[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 13.076 0.096 13.1 ;
    END
  END lk_rsp_tag[2]
  PIN rst_core_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.076 0 20.1 0.096 ;
    END
  END rst_core_n
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.372 0 21.396 0.096 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.588 0 21.612 0.096 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 15.108 0.096 15.132 ;
    END
  END scan_in[2]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.26 0 25.284 0.096 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.476 0 25.5 0.096 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.692 0 25.716 0.096 ;
    END
  END scan_out[2]
  PIN upd_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.076 26.904 20.1 27 ;
    END
  END upd_tdata[0]
  PIN upd_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.292 26.904 20.316 27 ;
    END
  END upd_tdata[1]
  PIN upd_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.508 26.904 20.532 27 ;
    END
  END upd_tdata[2]
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  3.74 0.531 5.34 26.469 ;
        RECT  23.74 0.531 25.34 26.469 ;
        RECT  43.74 0.531 45.34 26.469 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  6.94 0.531 8.54 26.469 ;
        RECT  26.94 0.531 28.54 26.469 ;
        RECT  46.94 0.531 48.54 26.469 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 48.06 27 ;
    LAYER M2 ;
     RECT  0 0 48.06 27 ;
    LAYER M3 ;
     RECT  0 0 48.06 27 ;
    LAYER M4 ;
     RECT  0 0 48.06 27 ;
    LAYER M5 ;
     RECT  0 0 48.06 27 ;
    LAYER M6 ;
     RECT  0 0 48.06 27 ;
    LAYER M7 ;
     RECT  0 0 48.06 27 ;
    LAYER M8 ;
     RECT  0 0 48.06 27 ;
    LAYER M9 ;
     RECT  0 0 48.06 27 ;
  END
END rte
END LIBRARY
