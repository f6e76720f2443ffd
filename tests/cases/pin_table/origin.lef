VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO rte
  FOREIGN rte 0 0 ;
  CLASS BLOCK ;
  ORIGIN 5 2 ;
  SIZE 48.6 BY 27 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.3 -2 19.324 -1.904 ;
    END
  END clk_core
  PIN clk_upd
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.288 24.904 19.312 25 ;
    END
  END clk_upd
  PIN lk_req_tag[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  -5 1.012 -4.904 1.036 ;
    END
  END lk_req_tag[0]
  PIN lk_req_tag[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  -5 2.02 -4.904 2.044 ;
    END
  END lk_req_tag[1]
  PIN lk_req_tag[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  -5 3.028 -4.904 3.052 ;
    END
  END lk_req_tag[2]
  PIN lk_req_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  -5 0.004 -4.904 0.028 ;
    END
  END lk_req_valid
  PIN lk_rsp_tag[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  -5 7.06 -4.904 7.084 ;
    END
  END lk_rsp_tag[0]
  PIN lk_rsp_tag[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  -5 8.068 -4.904 8.092 ;
    END
  END lk_rsp_tag[1]
  PIN lk_rsp_tag[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  -5 9.076 -4.904 9.1 ;
    END
  END lk_rsp_tag[2]
  PIN rst_core_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.076 -2 15.1 -1.904 ;
    END
  END rst_core_n
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.372 -2 16.396 -1.904 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.588 -2 16.612 -1.904 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  -5 13.108 -4.904 13.132 ;
    END
  END scan_in[2]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.26 -2 20.284 -1.904 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.476 -2 20.5 -1.904 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.692 -2 20.716 -1.904 ;
    END
  END scan_out[2]
  PIN upd_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.076 24.904 15.1 25 ;
    END
  END upd_tdata[0]
  PIN upd_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.292 24.904 15.316 25 ;
    END
  END upd_tdata[1]
  PIN upd_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.508 24.904 15.532 25 ;
    END
  END upd_tdata[2]
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  -1.26 -1.469 0.34 24.469 ;
        RECT  18.74 -1.469 20.34 24.469 ;
        RECT  38.74 -1.469 40.34 24.469 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  1.94 -1.469 3.54 24.469 ;
        RECT  21.94 -1.469 23.54 24.469 ;
        RECT  41.94 -1.469 43.54 24.469 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  -5 -2 43.06 25 ;
    LAYER M2 ;
     RECT  -5 -2 43.06 25 ;
    LAYER M3 ;
     RECT  -5 -2 43.06 25 ;
    LAYER M4 ;
     RECT  -5 -2 43.06 25 ;
    LAYER M5 ;
     RECT  -5 -2 43.06 25 ;
    LAYER M6 ;
     RECT  -5 -2 43.06 25 ;
    LAYER M7 ;
     RECT  -5 -2 43.06 25 ;
    LAYER M8 ;
     RECT  -5 -2 43.06 25 ;
    LAYER M9 ;
     RECT  -5 -2 43.06 25 ;
  END
END rte
END LIBRARY
