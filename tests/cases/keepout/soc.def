VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN soc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 580000 320000 ) ;
COMPONENTS 2 ;
    - u_block rtr_top + FIXED ( 0 23040 ) N ;
    - u_monitor process_monitor + FIXED ( 129488 139820 ) N ;
END COMPONENTS
PINS 4 ;
    - enable + NET enable + DIRECTION INPUT + USE SIGNAL
      + LAYER M3 ( -9 0 ) ( 9 200 ) + FIXED ( 139500 100 ) N ;
    - clock + NET clock + DIRECTION INPUT + USE SIGNAL
      + LAYER M3 ( -9 0 ) ( 9 200 ) + FIXED ( 140508 100 ) N ;
    - count[0] + NET count[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M3 ( -9 0 ) ( 9 200 ) + FIXED ( 141516 100 ) N ;
    - count[1] + NET count[1] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M3 ( -9 0 ) ( 9 200 ) + FIXED ( 142524 100 ) N ;
END PINS
NETS 4 ;
    - enable ( PIN enable ) ( u_monitor enable ) + USE SIGNAL ;
    - clock ( PIN clock ) ( u_monitor clock ) + USE SIGNAL ;
    - count[0] ( PIN count[0] ) ( u_monitor count[0] ) + USE SIGNAL ;
    - count[1] ( PIN count[1] ) ( u_monitor count[1] ) + USE SIGNAL ;
END NETS
END DESIGN
