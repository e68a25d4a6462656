# Written by make_faults.sh from good.def: s/^ROW .*\n//mg
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN duvetyn_es ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 40000 ) ;
COMPONENTS 3 ;
    - u_port0 es_port + FIXED ( 10000 20000 ) N ;
    - u_port1 es_port + FIXED ( 40000 20000 ) FN ;
    - u_and AND2x2_ASAP7_75t_R + PLACED ( 60000 1080 ) N ;
END COMPONENTS
PINS 8 ;
    - ing0_d[0] + NET ing0_d[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -50 0 ) ( 50 500 )
        + PLACED ( 11000 0 ) N ;
    - ing0_d[1] + NET ing0_d[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -50 0 ) ( 50 500 )
        + PLACED ( 12000 0 ) N ;
    - ing1_d[0] + NET ing1_d[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -50 0 ) ( 50 500 )
        + PLACED ( 41000 0 ) N ;
    - ing1_d[1] + NET ing1_d[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -50 0 ) ( 50 500 )
        + PLACED ( 42000 0 ) N ;
    - apb_paddr[0] + NET apb_paddr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -50 0 ) ( 50 500 )
        + PLACED ( 70000 0 ) N ;
    - apb_paddr[1] + NET apb_paddr[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -50 0 ) ( 50 500 )
        + PLACED ( 71000 0 ) N ;
    - ref_clk + NET ref_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -100 -100 ) ( 100 100 )
        + PLACED ( 50000 30000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -8000 -8000 ) ( 8000 8000 )
        + FIXED ( 25000 20000 ) N
      + PORT
        + LAYER M9 ( -8000 -8000 ) ( 8000 8000 )
        + FIXED ( 75000 20000 ) N ;
END PINS
END DESIGN
