# written by hand: outlines alone, for the floorplan check's failing case
VERSION 5.8 ;
BUSBITCHARS "[]" ;
MACRO fakeregfile_128x64
  CLASS BLOCK ;
  SIZE 8.36 BY 33.6 ;
END fakeregfile_128x64
MACRO SDFHx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.512 BY 0.27 ;
END SDFHx1_ASAP7_75t_R
END LIBRARY
