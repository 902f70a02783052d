VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trunk_spacing_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;

NONDEFAULTRULES 1 ;
- grade3_trunk
  + LAYER li1 WIDTH 170
  + LAYER met1 WIDTH 140
  + LAYER met2 WIDTH 140
  + LAYER met3 WIDTH 600 SPACING 600
  + LAYER met4 WIDTH 600 SPACING 600
  + LAYER met5 WIDTH 1600 ;
END NONDEFAULTRULES

COMPONENTS 1 ;
- root_dsp sky130_fd_sc_hd__clkbuf_4 + PLACED ( 10000 10880 ) N ;
END COMPONENTS

PINS 2 ;
- clk_dsp + NET clk_dsp + DIRECTION INPUT + USE CLOCK
  + LAYER met3 ( -150 -300 ) ( 150 300 ) + PLACED ( 150 10000 ) N ;
- hclk + NET hclk + DIRECTION INPUT + USE CLOCK
  + LAYER met3 ( -150 -300 ) ( 150 300 ) + PLACED ( 150 50000 ) N ;
END PINS

SPECIALNETS 1 ;
- vccd1 + USE POWER
  + ROUTED met4 1600 + SHAPE STRIPE ( 21500 0 ) ( 21500 60000 ) ;
END SPECIALNETS

NETS 4 ;
- clk_dsp ( PIN clk_dsp ) ( root_dsp A ) + USE CLOCK + NONDEFAULTRULE grade3_trunk ;
- clk_dsp_root ( root_dsp X ) + USE CLOCK + NONDEFAULTRULE grade3_trunk
  + ROUTED met3 ( 15000 30000 ) ( 45000 30000 )
    NEW met3 TAPER ( 45000 30000 ) ( 50000 30000 ) ;
- hclk ( PIN hclk ) + USE CLOCK + NONDEFAULTRULE grade3_trunk
  + ROUTED met4 ( 20000 31000 ) ( 20000 55000 ) ;
- data + USE SIGNAL
  + ROUTED met3 ( 15000 31200 ) ( 45000 31200 )
    NEW met3 ( 35000 31200 ) RECT ( -200 -250 200 0 )
    NEW met3 ( 25000 31200 ) M3M4_PR
    NEW met4 ( 25000 31200 ) ( 25000 40000 )
    NEW met3 ( 48000 30700 ) ( 52000 30700 ) ;
END NETS

END DESIGN
