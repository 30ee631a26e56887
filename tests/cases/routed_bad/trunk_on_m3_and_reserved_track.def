VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN zrr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
NETS 2 ;
- core_clk
  + ROUTED M3 ( 1000 1000 ) ( 1000 5000 )
    NEW M6 ( 1000 5000 ) ( 6000 5000 ) ;
- data
  + ROUTED M7 ( 208 1000 ) ( 208 6000 ) ;
END NETS
END DESIGN
