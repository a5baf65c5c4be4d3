VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN harq_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30000 ) ;
COMPONENTS 2 ;
    - u_part0 harq_part + FIXED ( 5040 6480 ) N ;
    - u_top_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
END COMPONENTS
PINS 6 ;
    - llr_in_valid + NET llr_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + FIXED ( 250 1500 ) N ;
    - llr_in[0] + NET llr_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -250 -16 ) ( 250 16 )
        + FIXED ( 250 1680 ) N ;
    - job0_valid + NET job0_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + FIXED ( 59750 20000 ) N ;
    - fb_valid + NET fb_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + FIXED ( 30000 29750 ) N ;
    - fb_ready + NET fb_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -250 ) ( 16 250 )
        + FIXED ( 30384 29750 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + FIXED ( 30000 250 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 20000 6000 ) ( 20000 28000 )
      NEW M8 1600 + SHAPE STRIPE ( 1000 9510 ) ( 59000 9510 )
      NEW M8 1600 + SHAPE STRIPE ( 1000 20370 ) ( 59000 20370 )
      NEW M9 1600 + SHAPE STRIPE ( 9480 1000 ) ( 9480 29000 )
      NEW M9 1600 + SHAPE STRIPE ( 20280 1000 ) ( 20280 29000 )
      NEW M9 1600 + SHAPE STRIPE ( 31080 1000 ) ( 31080 29000 )
      NEW M9 0 + SHAPE STRIPE ( 31080 9510 ) via8_9_1600_1600_1_1_114_114 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M8 1600 + SHAPE STRIPE ( 1000 4080 ) ( 59000 4080 )
      NEW M8 1600 + SHAPE STRIPE ( 1000 14940 ) ( 59000 14940 )
      NEW M9 1600 + SHAPE STRIPE ( 4080 1000 ) ( 4080 29000 )
      NEW M9 1600 + SHAPE STRIPE ( 14880 1000 ) ( 14880 29000 ) ;
END SPECIALNETS
END DESIGN
