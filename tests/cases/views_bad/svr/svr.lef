VERSION 5.8 ;
MACRO svr_lane
  CLASS BLOCK ;
  SIZE 91.53 BY 61.02 ;
  PIN VDD
    USE POWER ;
  END VDD
  PIN VSS
    USE GROUND ;
  END VSS
END svr_lane
END LIBRARY
