VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gds_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 1 ;
    - u_buffer sg13g2_buf_1 + PLACED ( 10080 11340 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( u_buffer VDD ) + USE POWER
      + ROUTED TopMetal2 3000 + SHAPE STRIPE ( 0 20000 ) ( 40000 20000 ) ;
END SPECIALNETS
END DESIGN
