VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pin_stub_crossed ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1080 810 ) ;
COMPONENTS 1 ;
    - gate OAI21x1_ASAP7_75t_R + PLACED ( 432 270 ) FN ;
END COMPONENTS
NETS 1 ;
    - gate_a2 ( gate A2 ) + USE SIGNAL
      + ROUTED M1 ( 621 387 ) RECT ( 9 28 16 47 )
      NEW M1 ( 621 387 ) RECT ( 9 -11 16 10 )
      NEW M2 ( 405 387 ) ( 621 * )
      NEW M2 ( 621 423 ) ( 1017 * )
      NEW M1 ( 621 406 ) ( * 423 )
      NEW M1 ( 621 387 ) ( * 406 )
      NEW M1 ( 621 423 ) VIA12
      NEW M1 ( 621 387 ) VIA12 ;
END NETS
END DESIGN
