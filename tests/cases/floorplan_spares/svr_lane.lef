VERSION 5.8 ;
MACRO svr_lane
  CLASS BLOCK ;
  SIZE 91.53 BY 61.02 ;
END svr_lane
END LIBRARY
