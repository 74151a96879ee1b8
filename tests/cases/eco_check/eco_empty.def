VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 192000 7560 ) ;
ROW ROW_0 CoreSite 0 0 N DO 400 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 400 BY 1 STEP 480 0 ;
END DESIGN
