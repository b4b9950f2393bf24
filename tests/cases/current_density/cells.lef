VERSION 5.8 ;

MACRO case_cell
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 4 BY 3.78 ;
  SYMMETRY X Y ;
  SITE CoreSite ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal1 ;
        RECT 0 3.56 4 4 ;
        RECT 0.435 2.22 0.695 4 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER Metal1 ;
        RECT 0 -0.22 4 0.22 ;
    END
  END VSS
END case_cell

MACRO case_ram
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10 BY 20 ;
  SYMMETRY X Y R90 ;
  PIN VDD!
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal4 ;
        RECT 3.595 2 6.405 18 ;
    END
  END VDD!
END case_ram

END LIBRARY
