VERSION 5.8 ;
MACRO SDFHx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.08 BY 0.27 ;
  PIN CLK DIRECTION INPUT ; END CLK
  PIN D DIRECTION INPUT ; END D
  PIN SE DIRECTION INPUT ; END SE
  PIN SI DIRECTION INPUT ; END SI
  PIN QN DIRECTION OUTPUT ; END QN
END SDFHx1_ASAP7_75t_R
MACRO LOGICBLOCK
  CLASS CORE ;
  SIZE 30.0 BY 90.0 ;
  PIN A DIRECTION INPUT ; END A
END LOGICBLOCK
MACRO fakeram_256x64
  CLASS BLOCK ;
  SIZE 16.72 BY 42.0 ;
END fakeram_256x64
