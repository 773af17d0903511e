group,unit,flops,x_um,y_um,reason
in,u_in\.,1,12,75,input unit registers beside the s_axis_ pins on the west edge
tmem,u_tmem\.,1,17,100,template memory write registers on the west edge between the template macros
cfg,u_cfg\.,1,208,84,configuration registers east of the centre
lanes0,u_trk\.u_lanes\.,1,44,104,first quarter of the tracker's lanes
lanes1,u_trk\.u_lanes\.,1,70,104,second quarter of the tracker's lanes
lanes2,u_trk\.u_lanes\.,1,95,104,third quarter of the tracker's lanes
lanes3,u_trk\.u_lanes\.,1,120,104,fourth quarter of the tracker's lanes
cut,u_trk\.u_cut\.,1,72,56,tracker cut registers below the lanes
min,u_trk\.u_min\.,1,175,103,tracker minimum search
frac,u_trk\.u_frac\.,1,184,118,tracker fraction unit
ctrl,u_ctrl\.,1,190,96,slice control and clock enables
bank01,u_fb\.fb_rdata,1,49,68,read registers of bank pair 0 and 1 on the centre line
bank23,u_fb\.fb_rdata,1,92,68,read registers of bank pair 2 and 3 on the centre line
bank45,u_fb\.fb_rdata,1,136,68,read registers of bank pair 4 and 5 on the centre line
bank67,u_fb\.fb_rdata,1,180,68,read registers of bank pair 6 and 7 on the centre line
pose,u_pose\.pose_(angle|x|y),1,240,86,pose filter state registers
map,u_map\.,1,200,55,mapper pipeline
fifo,u_out\.storage,1,243,40,output FIFO storage on the write clock
out,u_out\.m_axis_,1,256,55,output registers on clk_disp by the m_axis_ pins
record0,u_pose\.pose_data,2,254,110,pose record and drop count by the pose_ pins on the east edge
record1,u_pose\.pose_data,2,254,120,pose record by the pose_ pins on the east edge
record2,u_pose\.pose_data,1,248,114,pose record drop and load logic; the trial of revision C needed a fourth AND2 and AOI22 within reach
record3,u_pose\.pose_data,1,261,124,pose record by the pose_ pins; the trial of revision C needed a fourth OAI22 and OR2 within reach
