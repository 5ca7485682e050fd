# adder_arc.lef   Abstract of the small netlist, for linking its model in a parent
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO adder_arc
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 8.64 BY 2.16 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.144 2.088 0.216 2.160 ;
    END
  END clk
  PIN ci
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.720 2.088 0.792 2.160 ;
    END
  END ci
  PIN a[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 1.296 2.088 1.368 2.160 ;
    END
  END a[0]
  PIN a[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 1.872 2.088 1.944 2.160 ;
    END
  END a[1]
  PIN a[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 2.448 2.088 2.520 2.160 ;
    END
  END a[2]
  PIN b[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 3.024 2.088 3.096 2.160 ;
    END
  END b[0]
  PIN b[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 3.600 2.088 3.672 2.160 ;
    END
  END b[1]
  PIN b[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 4.176 2.088 4.248 2.160 ;
    END
  END b[2]
  PIN sum_q[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 4.752 2.088 4.824 2.160 ;
    END
  END sum_q[0]
  PIN sum_q[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 5.328 2.088 5.400 2.160 ;
    END
  END sum_q[1]
  PIN sum_q[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 5.904 2.088 5.976 2.160 ;
    END
  END sum_q[2]
  PIN carry_q
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 6.480 2.088 6.552 2.160 ;
    END
  END carry_q
END adder_arc

END LIBRARY
