VERSION 5.8 ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 2 ;
- root BUFx12f_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- branch BUFx12f_ASAP7_75t_L + PLACED ( 10000 0 ) N ;
END COMPONENTS
NETS 1 ;
- trunk ( root Y ) ( branch A ) + USE CLOCK
  + ROUTED M5 ( 0 0 ) ( 10000 * )
  NEW M4 ( 10000 0 ) ( * 3000 ) ;
END NETS
END DESIGN
