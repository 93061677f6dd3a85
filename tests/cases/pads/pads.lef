VERSION 5.8 ;

MACRO pad_in
  CLASS PAD INPUT ;
  ORIGIN 0 0 ;
  SIZE 80.0 BY 180.0 ;
  SYMMETRY X Y R90 ;
END pad_in

MACRO pad_out
  CLASS PAD OUTPUT ;
  ORIGIN 0 0 ;
  SIZE 80.0 BY 180.0 ;
  SYMMETRY X Y R90 ;
END pad_out

MACRO pad_vdd
  CLASS PAD POWER ;
  ORIGIN 0 0 ;
  SIZE 80.0 BY 180.0 ;
  SYMMETRY X Y R90 ;
END pad_vdd

MACRO pad_vss
  CLASS PAD POWER ;
  ORIGIN 0 0 ;
  SIZE 80.0 BY 180.0 ;
  SYMMETRY X Y R90 ;
END pad_vss

MACRO corner
  CLASS PAD SPACER ;
  ORIGIN 0 0 ;
  SIZE 180.0 BY 180.0 ;
  SYMMETRY X Y R90 ;
END corner

MACRO bond_70
  CLASS COVER ;
  ORIGIN 0 0 ;
  SIZE 70.0 BY 70.0 ;
  SYMMETRY X Y R90 ;
END bond_70

MACRO buf
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 1.92 BY 3.78 ;
  SYMMETRY X Y ;
END buf

END LIBRARY
