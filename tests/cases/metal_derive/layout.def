VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 12 ;
    - g1 AND2x2_ASAP7_75t_R + PLACED ( 2000 2160 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 4000 2160 ) N ;
    - r0 SDFHx1_ASAP7_75t_R + PLACED ( 6000 2160 ) N ;
    - g2 INVx1_ASAP7_75t_R + PLACED ( 9000 2160 ) N ;
    - r1 SDFHx1_ASAP7_75t_R + PLACED ( 6000 6480 ) N ;
    - g4 INVx1_ASAP7_75t_R + PLACED ( 9000 6480 ) N ;
    - r2 SDFHx1_ASAP7_75t_R + PLACED ( 6000 8640 ) N ;
    - g5 INVx1_ASAP7_75t_R + PLACED ( 9000 8640 ) N ;
    - r3 SDFHx1_ASAP7_75t_R + PLACED ( 6000 12960 ) N ;
    - g6 INVx1_ASAP7_75t_R + PLACED ( 9000 12960 ) N ;
    - spare_g0_tielo0 TIELOx1_ASAP7_75t_R + FIXED ( 4000 4320 ) N ;
    - spare_g0_OR2x2_0 OR2x2_ASAP7_75t_R + FIXED ( 5000 4320 ) N ;
END COMPONENTS
PINS 12 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 10000 ) N ;
    - clk2 + NET clk2 + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 14000 ) N ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 2000 ) N ;
    - b + NET b + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 3000 ) N ;
    - c + NET c + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 6000 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 8000 ) N ;
    - e + NET e + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 13000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 4000 ) N ;
    - q0 + NET q0 + DIRECTION OUTPUT + USE SIGNAL
      + PLACED ( 20000 2000 ) N ;
    - q1 + NET q1 + DIRECTION OUTPUT + USE SIGNAL
      + PLACED ( 20000 6000 ) N ;
    - q2 + NET q2 + DIRECTION OUTPUT + USE SIGNAL
      + PLACED ( 20000 8000 ) N ;
    - q3 + NET q3 + DIRECTION OUTPUT + USE SIGNAL
      + PLACED ( 20000 13000 ) N ;
END PINS
END DESIGN
