VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN probe_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 98064 207360 ) ;

COMPONENTS 11 ;
    - stage0 fakeram7_64x256 + FIXED ( 1080 5400 ) N ;
    - stage1 fakeram7_64x256 + FIXED ( 63734 5400 ) N ;
    - stage2 fakeram7_64x256 + FIXED ( 1080 56520 ) FS ;
    - stage3 fakeram7_64x256 + FIXED ( 63734 56520 ) N ;
    - context0 fakeram_32x46 + FIXED ( 45992 107640 ) N ;
    - context1 fakeram_32x46 + FIXED ( 45992 123160 ) N ;
    - context2 fakeram_32x46 + FIXED ( 45992 138680 ) N ;
    - flop0 SDFHx1_ASAP7_75t_L + PLACED ( 40000 180090 ) N ;
    - flop1 SDFHx1_ASAP7_75t_L + PLACED ( 50000 180090 ) N ;
    - flop2 SDFHx1_ASAP7_75t_L + PLACED ( 35100 30240 ) N ;
    - flop3 SDFHx1_ASAP7_75t_L + PLACED ( 60000 180090 ) N ;
END COMPONENTS

PINS 9 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
        + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 49032 207210 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
        + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 44016 207210 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
        + LAYER M3 ( -9 -150 ) ( 9 150 ) + PLACED ( 40023 207210 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
        + LAYER M3 ( -9 -150 ) ( 9 150 ) + PLACED ( 40131 207210 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
        + LAYER M3 ( -9 -150 ) ( 9 150 ) + PLACED ( 58023 207210 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
        + LAYER M3 ( -9 -150 ) ( 9 150 ) + PLACED ( 58131 207210 ) N ;
    - mem_rd_valid + NET mem_rd_valid + DIRECTION INPUT + USE SIGNAL
        + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 70032 207210 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
        + LAYER M5 ( -60 -100000 ) ( 60 100000 ) + FIXED ( 10060 103680 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
        + LAYER M5 ( -60 -100000 ) ( 60 100000 ) + FIXED ( 10276 103680 ) N ;
END PINS

SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER ;
    - VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS

NETS 8 ;
    - clk ( PIN clk ) ( flop0 CLK ) ( flop1 CLK ) ( flop2 CLK ) ( flop3 CLK ) ;
    - scan_en ( PIN scan_en ) ( flop0 SE ) ( flop1 SE ) ( flop2 SE ) ( flop3 SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop0 SI ) ;
    - chain0 ( flop0 QN ) ( flop1 SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop1 QN ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop2 SI ) ;
    - scan_out[1] ( PIN scan_out[1] ) ( flop2 QN ) ;
    - mem_rd_valid ( PIN mem_rd_valid ) ;
END NETS

END DESIGN
