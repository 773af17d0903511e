# A floorplan that breaks the targets on purpose: square outline, bank 0
# turned the wrong way and outside its column, a row under a macro, a plain
# flop, and pins on the wrong edges.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slx_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 3500 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 150120 N DO 3500 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_fb.u_fb_b0_k0.u_macro fakeram_256x64 + FIXED ( 20000 150000 ) N ;
    - u_fb.u_fb_b1_k0.u_macro fakeram_256x64 + FIXED ( 60000 1080 ) FN ;
    - u_in.data_q DFFHQNx1_ASAP7_75t_R + PLACED ( 100000 1080 ) FS ;
END COMPONENTS
PINS 3 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -48 ) ( 48 48 )
        + PLACED ( 200000 100000 ) N ;
    - m_axis_tvalid + NET m_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -48 ) ( 48 48 )
        + PLACED ( 0 100000 ) N ;
    - pose_valid + NET pose_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M9 ( -48 -48 ) ( 48 48 )
        + PLACED ( 200000 90000 ) N ;
END PINS
NETS 3 ;
    - clk_core ( PIN clk_core ) ( u_fb.u_fb_b0_k0.u_macro clk ) ( u_in.data_q CLK ) ;
    - m_axis_tvalid ( PIN m_axis_tvalid ) ;
    - pose_valid ( PIN pose_valid ) ( u_in.data_q QN ) ;
END NETS
END DESIGN
