VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 5 ;
    - g1 AND2x2_ASAP7_75t_R + PLACED ( 2000 2160 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 4000 2160 ) N ;
    - r0 SDFHx1_ASAP7_75t_R + PLACED ( 6000 2160 ) N ;
    - g2 INVx1_ASAP7_75t_R + PLACED ( 9000 2160 ) N ;
    - tie TIELOx1_ASAP7_75t_R + PLACED ( 9000 4320 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 10000 ) N ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 2000 ) N ;
    - b + NET b + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 3000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 4000 ) N ;
    - q0 + NET q0 + DIRECTION OUTPUT + USE SIGNAL
      + PLACED ( 20000 2000 ) N ;
    - q1 + NET q1 + DIRECTION OUTPUT + USE SIGNAL
      + PLACED ( 20000 4000 ) N ;
END PINS
END DESIGN
