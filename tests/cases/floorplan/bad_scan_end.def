# A placed design whose only chain ends on the register of a pose record bit,
# so scan_out[0] and pose_data[0] hang on one flop output.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slx_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 160000 100000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2900 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_pose.pose_data[0] SDFHx1_ASAP7_75t_R + PLACED ( 150000 1080 ) N ;
    - u_out_buffer BUFx2_ASAP7_75t_R + PLACED ( 155000 1080 ) N ;
END COMPONENTS
PINS 5 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -48 ) ( 48 48 )
        + PLACED ( 0 50000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -48 ) ( 48 48 )
        + PLACED ( 0 40000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -48 ) ( 48 48 )
        + PLACED ( 0 30000 ) N ;
    - pose_data[0] + NET pose_q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -48 ) ( 48 48 )
        + PLACED ( 160000 60000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -48 ) ( 48 48 )
        + PLACED ( 160000 30000 ) N ;
END PINS
NETS 5 ;
    - clk_core ( PIN clk_core ) ( u_pose.pose_data[0] CLK ) ;
    - scan_en ( PIN scan_en ) ( u_pose.pose_data[0] SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_pose.pose_data[0] SI ) ;
    - pose_q ( u_pose.pose_data[0] QN ) ( u_out_buffer A ) ( PIN pose_data[0] ) ;
    - scan_out[0] ( u_out_buffer Y ) ( PIN scan_out[0] ) ;
END NETS
END DESIGN
