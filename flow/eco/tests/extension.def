VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
NETS 2 ;
    - a ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED met1 ( 1000 2000 ) ( 5000 * )
      NEW met2 ( 5000 2000 ) ( * 9000 0 )
      NEW met1 ( 5000 2000 ) M1M2_PR
      NEW met3 ( 8000 9000 ) RECT ( 0 -150 390 150 ) ;
    - b\[0\] ( u3 Y ) ( u4 A ) + USE SIGNAL
      + ROUTED li1 ( 100 200 ) L1M1_PR_MR
      NEW met1 ( 100 200 ) M1M2_PR ( 700 * ) ( * 900 0 ) ;
END NETS
END DESIGN
