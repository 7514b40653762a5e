VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kit_probe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 700000 600000 ) ;

PINS 24 ;
- metal1_west + NET probe_metal1 + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal1 ( -80 -80 ) ( 80 80 ) + FIXED ( 100000 100000 ) N ;
- metal1_east + NET probe_metal1 + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal1 ( -80 -80 ) ( 80 80 ) + FIXED ( 600000 100000 ) N ;
- metal1_side_west + NET side_metal1 + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal1 ( -80 -80 ) ( 80 80 ) + FIXED ( 100000 100420 ) N ;
- metal1_side_east + NET side_metal1 + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal1 ( -80 -80 ) ( 80 80 ) + FIXED ( 600000 100420 ) N ;
- metal2_south + NET probe_metal2 + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + FIXED ( 300000 50000 ) N ;
- metal2_north + NET probe_metal2 + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + FIXED ( 300000 550000 ) N ;
- metal2_side_south + NET side_metal2 + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + FIXED ( 300480 50000 ) N ;
- metal2_side_north + NET side_metal2 + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + FIXED ( 300480 550000 ) N ;
- metal3_west + NET probe_metal3 + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + FIXED ( 100000 250000 ) N ;
- metal3_east + NET probe_metal3 + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + FIXED ( 600000 250000 ) N ;
- metal3_side_west + NET side_metal3 + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + FIXED ( 100000 250420 ) N ;
- metal3_side_east + NET side_metal3 + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + FIXED ( 600000 250420 ) N ;
- metal4_south + NET probe_metal4 + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal4 ( -100 -100 ) ( 100 100 ) + FIXED ( 400000 50000 ) N ;
- metal4_north + NET probe_metal4 + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal4 ( -100 -100 ) ( 100 100 ) + FIXED ( 400000 550000 ) N ;
- metal4_side_south + NET side_metal4 + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal4 ( -100 -100 ) ( 100 100 ) + FIXED ( 400480 50000 ) N ;
- metal4_side_north + NET side_metal4 + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal4 ( -100 -100 ) ( 100 100 ) + FIXED ( 400480 550000 ) N ;
- metal5_west + NET probe_metal5 + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal5 ( -100 -100 ) ( 100 100 ) + FIXED ( 100000 400000 ) N ;
- metal5_east + NET probe_metal5 + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal5 ( -100 -100 ) ( 100 100 ) + FIXED ( 600000 400000 ) N ;
- metal5_side_west + NET side_metal5 + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal5 ( -100 -100 ) ( 100 100 ) + FIXED ( 100000 400420 ) N ;
- metal5_side_east + NET side_metal5 + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal5 ( -100 -100 ) ( 100 100 ) + FIXED ( 600000 400420 ) N ;
- topmetal1_south + NET probe_topmetal1 + DIRECTION INPUT + USE SIGNAL
  + LAYER TopMetal1 ( -820 -820 ) ( 820 820 ) + FIXED ( 500000 50000 ) N ;
- topmetal1_north + NET probe_topmetal1 + DIRECTION OUTPUT + USE SIGNAL
  + LAYER TopMetal1 ( -820 -820 ) ( 820 820 ) + FIXED ( 500000 550000 ) N ;
- topmetal1_side_south + NET side_topmetal1 + DIRECTION INPUT + USE SIGNAL
  + LAYER TopMetal1 ( -820 -820 ) ( 820 820 ) + FIXED ( 502280 50000 ) N ;
- topmetal1_side_north + NET side_topmetal1 + DIRECTION OUTPUT + USE SIGNAL
  + LAYER TopMetal1 ( -820 -820 ) ( 820 820 ) + FIXED ( 502280 550000 ) N ;
END PINS

NETS 12 ;
- probe_metal1 ( PIN metal1_west ) ( PIN metal1_east )
  + ROUTED Metal1 ( 100000 100000 ) ( 600000 * )
  + USE SIGNAL ;
- side_metal1 ( PIN metal1_side_west ) ( PIN metal1_side_east )
  + ROUTED Metal1 ( 100000 100420 ) ( 600000 * )
  + USE SIGNAL ;
- probe_metal2 ( PIN metal2_south ) ( PIN metal2_north )
  + ROUTED Metal2 ( 300000 50000 ) ( * 550000 )
  + USE SIGNAL ;
- side_metal2 ( PIN metal2_side_south ) ( PIN metal2_side_north )
  + ROUTED Metal2 ( 300480 50000 ) ( * 550000 )
  + USE SIGNAL ;
- probe_metal3 ( PIN metal3_west ) ( PIN metal3_east )
  + ROUTED Metal3 ( 100000 250000 ) ( 600000 * )
  + USE SIGNAL ;
- side_metal3 ( PIN metal3_side_west ) ( PIN metal3_side_east )
  + ROUTED Metal3 ( 100000 250420 ) ( 600000 * )
  + USE SIGNAL ;
- probe_metal4 ( PIN metal4_south ) ( PIN metal4_north )
  + ROUTED Metal4 ( 400000 50000 ) ( * 550000 )
  + USE SIGNAL ;
- side_metal4 ( PIN metal4_side_south ) ( PIN metal4_side_north )
  + ROUTED Metal4 ( 400480 50000 ) ( * 550000 )
  + USE SIGNAL ;
- probe_metal5 ( PIN metal5_west ) ( PIN metal5_east )
  + ROUTED Metal5 ( 100000 400000 ) ( 600000 * )
  + USE SIGNAL ;
- side_metal5 ( PIN metal5_side_west ) ( PIN metal5_side_east )
  + ROUTED Metal5 ( 100000 400420 ) ( 600000 * )
  + USE SIGNAL ;
- probe_topmetal1 ( PIN topmetal1_south ) ( PIN topmetal1_north )
  + ROUTED TopMetal1 ( 500000 50000 ) ( * 550000 )
  + USE SIGNAL ;
- side_topmetal1 ( PIN topmetal1_side_south ) ( PIN topmetal1_side_north )
  + ROUTED TopMetal1 ( 502280 50000 ) ( * 550000 )
  + USE SIGNAL ;
END NETS

END DESIGN
