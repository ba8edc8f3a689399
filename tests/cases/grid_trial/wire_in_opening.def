VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wasaga_iqc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 225666 151200 ) ;
NETS 1 ;
    - wire_beside_vdd
      + ROUTED M7 ( 221160 60000 ) ( * 70000 ) ;
END NETS
END DESIGN
