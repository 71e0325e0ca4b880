VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sfbc_decoder ;
UNITS DISTANCE MICRONS 1000 ;
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 1820580 1039740 ) ( 2041920 1060080 ) ;
END BLOCKAGES
END DESIGN
