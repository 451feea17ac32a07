VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN crewel_scu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 696600 219240 ) ;
COMPONENTS 12 ;
    - u_part0 scu_partition + FIXED ( 5424 129888 ) N ;
    - u_part1 scu_partition + FIXED ( 179568 129888 ) N ;
    - u_part2 scu_partition + FIXED ( 353712 129888 ) N ;
    - u_part3 scu_partition + FIXED ( 527856 129888 ) N ;
    - u_part4 scu_partition + FIXED ( 5424 5430 ) FS ;
    - u_part5 scu_partition + FIXED ( 179568 5430 ) FS ;
    - u_part6 scu_partition + FIXED ( 353712 5430 ) N ;
    - u_part7 scu_partition + FIXED ( 527856 5430 ) FS ;
    - u_tvmon tv_monitor + FIXED ( 107100 97728 ) N ;
    - flop0 SDFHx1_ASAP7_75t_L + PLACED ( 60000 110000 ) N ;
    - flop1 SDFHx1_ASAP7_75t_L + PLACED ( 300000 110000 ) N ;
    - buffer0 BUFx2_ASAP7_75t_L + PLACED ( 106000 100000 ) N ;
END COMPONENTS
PINS 8 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND ;
    - strm0_valid + NET strm0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 288 ) + PLACED ( 20000 0 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -288 -12 ) ( 0 12 ) + PLACED ( 696600 110000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 288 12 ) + PLACED ( 0 110000 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 288 12 ) + PLACED ( 0 111000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 288 12 ) + PLACED ( 0 112000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 288 12 ) + PLACED ( 0 113000 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 103100 93728 ) ( 129100 115728 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 3780 1080 ) ( 3780 218160 )
      NEW M8 1600 + SHAPE STRIPE ( 1080 3780 ) ( 695520 3780 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 9180 1080 ) ( 9180 218160 )
      NEW M8 1600 + SHAPE STRIPE ( 1080 9180 ) ( 695520 9180 ) ;
END SPECIALNETS
NETS 6 ;
    - strm0_valid ( PIN strm0_valid ) ( u_part0 in_valid ) + USE SIGNAL ;
    - out_valid ( PIN out_valid ) ( buffer0 Y ) + USE SIGNAL ;
    - clk ( PIN clk ) ( flop0 CLK ) ( flop1 CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop0 SI ) + USE SIGNAL ;
    - chain0 ( flop0 QN ) ( u_part0 scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_part7 scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
