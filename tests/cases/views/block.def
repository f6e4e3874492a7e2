VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN views_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 450000 ) ;
COMPONENTS 14 ;
    - u_valid sg13g2_buf_1 + PLACED ( 20000 200000 ) N ;
    - u_in0 sg13g2_sdfbbp_1 + PLACED ( 20000 202000 ) N ;
    - u_in1_a sg13g2_buf_1 + PLACED ( 20000 204000 ) N ;
    - u_in1_b sg13g2_buf_2 + PLACED ( 30000 204000 ) N ;
    - u_in2 sg13g2_buf_1 + PLACED ( 20000 206000 ) N ;
    - u_in2_diode sg13g2_antennanp + PLACED ( 30000 206000 ) N ;
    - u_out_valid sg13g2_buf_2 + PLACED ( 580000 220000 ) N ;
    - u_out0 sg13g2_buf_1 + PLACED ( 580000 222000 ) N ;
    - u_out1 sg13g2_buf_4 + PLACED ( 580000 224000 ) N ;
    - u_out1_diode sg13g2_antennanp + PLACED ( 570000 224000 ) N ;
    - u_rst_sync0 sg13g2_dfrbp_1 + PLACED ( 290000 20000 ) N ;
    - u_rst_sync1 sg13g2_dfrbp_1 + PLACED ( 290000 30000 ) N ;
    - u_clk sg13g2_buf_8 + PLACED ( 300000 20000 ) N ;
    - u_scan_en sg13g2_buf_4 + PLACED ( 310000 20000 ) N ;
END COMPONENTS
PINS 13 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -15000 0 ) ( 15000 1640 )
        + FIXED ( 80000 0 ) N
      + PORT
        + LAYER TopMetal1 ( -15000 0 ) ( 15000 1640 )
        + FIXED ( 80000 448360 ) N
      + PORT
        + LAYER TopMetal1 ( -15000 0 ) ( 15000 1640 )
        + FIXED ( 280000 0 ) N
      + PORT
        + LAYER TopMetal1 ( -15000 0 ) ( 15000 1640 )
        + FIXED ( 280000 448360 ) N
      + PORT
        + LAYER TopMetal1 ( -15000 0 ) ( 15000 1640 )
        + FIXED ( 480000 0 ) N
      + PORT
        + LAYER TopMetal1 ( -15000 0 ) ( 15000 1640 )
        + FIXED ( 480000 448360 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -15000 0 ) ( 15000 1640 )
        + FIXED ( 120000 0 ) N
      + PORT
        + LAYER TopMetal1 ( -15000 0 ) ( 15000 1640 )
        + FIXED ( 120000 448360 ) N
      + PORT
        + LAYER TopMetal1 ( -15000 0 ) ( 15000 1640 )
        + FIXED ( 320000 0 ) N
      + PORT
        + LAYER TopMetal1 ( -15000 0 ) ( 15000 1640 )
        + FIXED ( 320000 448360 ) N
      + PORT
        + LAYER TopMetal1 ( -15000 0 ) ( 15000 1640 )
        + FIXED ( 520000 0 ) N
      + PORT
        + LAYER TopMetal1 ( -15000 0 ) ( 15000 1640 )
        + FIXED ( 520000 448360 ) N ;
    - data_valid + NET data_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 200000 ) N ;
    - data_in[0] + NET data_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 202000 ) N ;
    - data_in[1] + NET data_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 204000 ) N ;
    - data_in[2] + NET data_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 206000 ) N ;
    - data_in[3] + NET data_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 208000 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 599640 220000 ) N ;
    - data_out[0] + NET data_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 599640 222000 ) N ;
    - data_out[1] + NET data_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 599640 224000 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 290000 360 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 300000 360 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 310000 360 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED TopMetal1 30000 + SHAPE STRIPE ( 80000 0 ) ( 80000 450000 )
      NEW TopMetal1 30000 + SHAPE STRIPE ( 280000 0 ) ( 280000 450000 )
      NEW TopMetal1 30000 + SHAPE STRIPE ( 480000 0 ) ( 480000 450000 ) ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED TopMetal1 30000 + SHAPE STRIPE ( 120000 0 ) ( 120000 450000 )
      NEW TopMetal1 30000 + SHAPE STRIPE ( 320000 0 ) ( 320000 450000 )
      NEW TopMetal1 30000 + SHAPE STRIPE ( 520000 0 ) ( 520000 450000 ) ;
END SPECIALNETS
NETS 11 ;
    - data_valid ( PIN data_valid ) ( u_valid A ) + USE SIGNAL ;
    - data_in[0] ( PIN data_in[0] ) ( u_in0 D ) + USE SIGNAL ;
    - data_in[1] ( PIN data_in[1] ) ( u_in1_a A ) ( u_in1_b A ) + USE SIGNAL ;
    - data_in[2] ( PIN data_in[2] ) ( u_in2 A ) ( u_in2_diode A ) + USE SIGNAL ;
    - data_in[3] ( PIN data_in[3] ) + USE SIGNAL ;
    - out_valid ( PIN out_valid ) ( u_out_valid X ) + USE SIGNAL ;
    - data_out[0] ( PIN data_out[0] ) ( u_out0 X ) + USE SIGNAL ;
    - data_out[1] ( PIN data_out[1] ) ( u_out1 X ) ( u_out1_diode A ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( u_rst_sync0 RESET_B ) ( u_rst_sync1 RESET_B ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_clk A ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_scan_en A ) + USE SIGNAL ;
END NETS
END DESIGN
