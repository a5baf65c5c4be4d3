VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 320000 60000 ) ;
COMPONENTS 25 ;
    - u_src.data$_DFF_P_ CELL + PLACED ( 0 0 ) N ;
    - rebuffer1 CELL + PLACED ( 75000 0 ) N ;
    - _10_ CELL + PLACED ( 150000 0 ) N ;
    - rebuffer2 CELL + PLACED ( 225000 0 ) N ;
    - u_dst.data$_DFF_P_ CELL + PLACED ( 300000 0 ) N ;
    - u_slice0 CELL + PLACED ( 280000 10000 ) N ;
    - hold4 CELL + PLACED ( 286000 8000 ) N ;
    - u_near.data$_DFF_P_ CELL + PLACED ( 290000 5000 ) N ;
    - load_slew3 CELL + PLACED ( 20000 5000 ) N ;
    - clkbuf_0_clk CELL + PLACED ( 150000 2000 ) N ;
    - input5 CELL + PLACED ( 0 2000 ) N ;
    - _40_ CELL + PLACED ( 10000 10000 ) N ;
    - TAP_1 CELL + PLACED ( 0 20000 ) N ;
    - _20_ CELL + PLACED ( 30000 6000 ) N ;
    - _21_ CELL + PLACED ( 31000 6000 ) N ;
    - _22_ CELL + PLACED ( 32000 6000 ) N ;
    - _23_ CELL + PLACED ( 33000 6000 ) N ;
    - _24_ CELL + PLACED ( 34000 6000 ) N ;
    - _25_ CELL + PLACED ( 35000 6000 ) N ;
    - _26_ CELL + PLACED ( 36000 6000 ) N ;
    - _27_ CELL + PLACED ( 37000 6000 ) N ;
    - _28_ CELL + PLACED ( 38000 6000 ) N ;
    - _29_ CELL + PLACED ( 39000 6000 ) N ;
    - _30_ CELL + PLACED ( 40000 6000 ) N ;
    - rebuffer9 CELL + PLACED ( 175000 6000 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + FIXED ( 150000 0 ) N ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + FIXED ( 0 1000 ) N ;
    - en + NET en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + FIXED ( 0 5000 ) N ;
    - out_z[0] + NET out_z[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + FIXED ( 320000 5000 ) N ;
    - out_z[1] + NET out_z[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + FIXED ( 320000 6000 ) N ;
END PINS
END DESIGN
