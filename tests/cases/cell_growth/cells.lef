VERSION 5.8 ;
MACRO BUFx2_T
  CLASS CORE ;
  SIZE 0.324 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
    PORT
      LAYER M1 ;
        RECT 0.02 0.05 0.04 0.2 ;
    END
  END A
  PIN Y
    DIRECTION OUTPUT ;
    PORT
      LAYER M1 ;
        RECT 0.02 0.05 0.04 0.2 ;
    END
  END Y
END BUFx2_T

MACRO INVx1_T
  CLASS CORE ;
  SIZE 0.162 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
    PORT
      LAYER M1 ;
        RECT 0.02 0.05 0.04 0.2 ;
    END
  END A
  PIN Y
    DIRECTION OUTPUT ;
    PORT
      LAYER M1 ;
        RECT 0.02 0.05 0.04 0.2 ;
    END
  END Y
END INVx1_T

MACRO HB1_T
  CLASS CORE ;
  SIZE 0.216 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
    PORT
      LAYER M1 ;
        RECT 0.02 0.05 0.04 0.2 ;
    END
  END A
  PIN Y
    DIRECTION OUTPUT ;
    PORT
      LAYER M1 ;
        RECT 0.02 0.05 0.04 0.2 ;
    END
  END Y
END HB1_T

MACRO AND2_T
  CLASS CORE ;
  SIZE 0.216 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
    PORT
      LAYER M1 ;
        RECT 0.02 0.05 0.04 0.2 ;
    END
  END A
  PIN B
    DIRECTION INPUT ;
    PORT
      LAYER M1 ;
        RECT 0.02 0.05 0.04 0.2 ;
    END
  END B
  PIN Y
    DIRECTION OUTPUT ;
    PORT
      LAYER M1 ;
        RECT 0.02 0.05 0.04 0.2 ;
    END
  END Y
END AND2_T

MACRO DFF_T
  CLASS CORE ;
  SIZE 1.08 BY 0.27 ;
  PIN CLK
    DIRECTION INPUT ;
    PORT
      LAYER M1 ;
        RECT 0.02 0.05 0.04 0.2 ;
    END
  END CLK
  PIN D
    DIRECTION INPUT ;
    PORT
      LAYER M1 ;
        RECT 0.02 0.05 0.04 0.2 ;
    END
  END D
  PIN QN
    DIRECTION OUTPUT ;
    PORT
      LAYER M1 ;
        RECT 0.02 0.05 0.04 0.2 ;
    END
  END QN
END DFF_T

MACRO TIELO_T
  CLASS CORE ;
  SIZE 0.108 BY 0.27 ;
  PIN L
    DIRECTION OUTPUT ;
    PORT
      LAYER M1 ;
        RECT 0.02 0.05 0.04 0.2 ;
    END
  END L
END TIELO_T

MACRO TAPCELL_T
  CLASS CORE ;
  SIZE 0.108 BY 0.27 ;
END TAPCELL_T

MACRO FILLER_T
  CLASS CORE ;
  SIZE 0.054 BY 0.27 ;
END FILLER_T

MACRO slice
  CLASS BLOCK ;
  SIZE 20 BY 40 ;
  PIN d[0]
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 1.9 0.0 2.1 0.2 ;
    END
  END d[0]
  PIN d[1]
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 3.9 0.0 4.1 0.2 ;
    END
  END d[1]
  PIN q
    DIRECTION OUTPUT ;
    PORT
      LAYER M4 ;
        RECT 5.9 0.0 6.1 0.2 ;
    END
  END q
END slice

END LIBRARY
