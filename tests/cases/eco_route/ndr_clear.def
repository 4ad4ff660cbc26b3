VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ndr_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
NONDEFAULTRULES 1 ;
    - CTS_NDR_0
      + LAYER M4 WIDTH 24 SPACING 48
      + LAYER M5 WIDTH 24 SPACING 48
    ;
END NONDEFAULTRULES
SPECIALNETS 0 ;
END SPECIALNETS
NETS 3 ;
    - clk_root ( PIN clk ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0
      + ROUTED M4 ( 1000 2000 ) ( 9000 2000 ) ;
    - sig_a ( PIN a )
      + ROUTED M4 ( 1000 2072 ) ( 9000 2072 ) ;
    - sig_b ( PIN b )
      + ROUTED M4 ( 1000 1940 ) ( 9000 1940 ) ;
END NETS
END DESIGN
