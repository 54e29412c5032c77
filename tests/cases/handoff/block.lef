VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO oeiras_iommu
  FOREIGN oeiras_iommu 0 0 ;
  CLASS BLOCK ;
  SIZE 509.495 BY 105.355 ;
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0.000 3.984 0.384 4.008 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0.000 4.368 0.384 4.392 ;
    END
  END scan_out[0]
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0.000 4.752 0.384 4.776 ;
    END
  END scan_en
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0.000 5.136 0.384 5.160 ;
    END
  END test_mode
  PIN axi_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0.000 5.988 0.384 6.012 ;
    END
  END axi_clk
  PIN err_irq
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0.000 6.372 0.384 6.396 ;
    END
  END err_irq
  PIN rp0_req_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.696 0.000 45.720 0.384 ;
    END
  END rp0_req_valid
  PIN rp0_rsp_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.272 0.000 46.296 0.384 ;
    END
  END rp0_rsp_valid
  PIN rp1_req_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  173.088 0.000 173.112 0.384 ;
    END
  END rp1_req_valid
  PIN rp1_rsp_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  173.664 0.000 173.688 0.384 ;
    END
  END rp1_rsp_valid
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  254.736 0.000 254.760 0.384 ;
    END
  END core_clk
  PIN rp2_req_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  300.408 0.000 300.432 0.384 ;
    END
  END rp2_req_valid
  PIN rp2_rsp_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  300.984 0.000 301.008 0.384 ;
    END
  END rp2_rsp_valid
  PIN rp3_req_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  427.776 0.000 427.800 0.384 ;
    END
  END rp3_req_valid
  PIN rp3_rsp_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  428.352 0.000 428.376 0.384 ;
    END
  END rp3_rsp_valid
  PIN fab_req_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  235.872 104.971 235.896 105.355 ;
    END
  END fab_req_valid
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  502.160 2.151 503.760 103.149 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  504.080 2.151 505.680 103.149 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0.000 0.000 509.495 105.355 ;
    LAYER M2 ;
     RECT  0.000 0.000 509.495 105.355 ;
    LAYER M3 ;
     RECT  0.000 0.000 509.495 105.355 ;
    LAYER M4 ;
     RECT  0.000 0.000 509.495 105.355 ;
    LAYER M5 ;
     RECT  0.000 0.000 509.495 105.355 ;
    LAYER M6 ;
     RECT  0.000 0.000 509.495 105.355 ;
    LAYER M7 ;
     RECT  0.000 0.000 509.495 105.355 ;
    LAYER M8 ;
     RECT  0.000 0.000 509.495 105.355 ;
    LAYER M9 ;
     RECT  0.000 0.000 509.495 105.355 ;
  END
END oeiras_iommu
END LIBRARY
