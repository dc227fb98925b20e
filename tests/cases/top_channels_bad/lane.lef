VERSION 5.8 ;
MACRO apc_lane
  CLASS BLOCK ;
  SIZE 100.000 BY 50.000 ;
END apc_lane
END LIBRARY
