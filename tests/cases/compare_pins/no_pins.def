VERSION 5.8 ;
DESIGN rmm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 308016 205200 ) ;
END DESIGN
