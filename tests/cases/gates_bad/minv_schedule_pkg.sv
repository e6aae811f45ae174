// rtl/minv_schedule_pkg.sv with LANE_FIRST cleared at lane 0 phase 3, the first term of d1; sched/test_gate_check.py derives it from the package
package minv_schedule_pkg;

  localparam int MULTIPLIERS = 6;
  localparam int INTERVAL = 22;
  localparam int LATENCY = 73;
  localparam int POSITIONS = 3;
  localparam int NVALUES = 49;
  localparam int NEXPONENTS = 8;
  localparam int NGROUPS = 5;
  localparam int MAXMEMBERS = 16;
  localparam int NORM_CYCLE = 42;
  localparam int NORM_LANE = 4;

  // store values
  localparam int V_D1 = 0;
  localparam int V_T00R = 1;
  localparam int V_T00I = 2;
  localparam int V_T01R = 3;
  localparam int V_T01I = 4;
  localparam int V_T10R = 5;
  localparam int V_T10I = 6;
  localparam int V_T11R = 7;
  localparam int V_T11I = 8;
  localparam int V_CA = 9;
  localparam int V_CD = 10;
  localparam int V_CBR = 11;
  localparam int V_CBI = 12;
  localparam int V_S11 = 13;
  localparam int V_S22 = 14;
  localparam int V_S12R = 15;
  localparam int V_S12I = 16;
  localparam int V_D1SQ = 17;
  localparam int V_D2 = 18;
  localparam int V_U00R = 19;
  localparam int V_U00I = 20;
  localparam int V_U01R = 21;
  localparam int V_U01I = 22;
  localparam int V_U10R = 23;
  localparam int V_U10I = 24;
  localparam int V_U11R = 25;
  localparam int V_U11I = 26;
  localparam int V_W22 = 27;
  localparam int V_W33 = 28;
  localparam int V_W23R = 29;
  localparam int V_W23I = 30;
  localparam int V_N00 = 31;
  localparam int V_N11 = 32;
  localparam int V_N01R = 33;
  localparam int V_N01I = 34;
  localparam int V_M02R = 35;
  localparam int V_M02I = 36;
  localparam int V_M03R = 37;
  localparam int V_M03I = 38;
  localparam int V_M12R = 39;
  localparam int V_M12I = 40;
  localparam int V_M13R = 41;
  localparam int V_M13I = 42;
  localparam int V_M = 43;
  localparam int V_X0 = 44;
  localparam int V_Z0 = 45;
  localparam int V_X1 = 46;
  localparam int V_Z1 = 47;
  localparam int V_RS = 48;

  // exponents and flags
  localparam int X_E1 = 0;
  localparam int X_E2 = 1;
  localparam int X_E3 = 2;
  localparam int X_EN = 3;
  localparam int X_EPN = 4;
  localparam int X_PSIGN = 5;
  localparam int X_PZERO = 6;
  localparam int X_ISHIFT = 7;

  // groups
  localparam int G_K1 = 0;
  localparam int G_K2 = 1;
  localparam int G_K3 = 2;
  localparam int G_KN = 3;
  localparam int G_KO = 4;

  // lane program, index lane * INTERVAL + phase
  localparam logic [132*1-1:0] LANE_VALID = {
    1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1,
    1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1,
    1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1,
    1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1,
    1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1,
    1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1,
    1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1,
    1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1,
    1'b1, 1'b1, 1'b1, 1'b1
  };
  localparam logic [132*8-1:0] LANE_SRC_A = {
    8'd17, 8'd16, 8'd23, 8'd24, 8'd19, 8'd20, 8'd16, 8'd33, 8'd33, 8'd22, 8'd21, 8'd24, 8'd5, 8'd4, 8'd0, 8'd5,
    8'd4, 8'd0, 8'd16, 8'd22, 8'd21, 8'd18, 8'd35, 8'd36, 8'd34, 8'd16, 8'd0, 8'd33, 8'd48, 8'd47, 8'd57, 8'd22,
    8'd21, 8'd23, 8'd62, 8'd5, 8'd4, 8'd0, 8'd5, 8'd4, 8'd1, 8'd0, 8'd37, 8'd38, 8'd34, 8'd24, 8'd23, 8'd20,
    8'd19, 8'd16, 8'd43, 8'd50, 8'd56, 8'd32, 8'd31, 8'd29, 8'd19, 8'd20, 8'd18, 8'd5, 8'd4, 8'd1, 8'd42, 8'd41,
    8'd40, 8'd39, 8'd38, 8'd37, 8'd36, 8'd35, 8'd34, 8'd0, 8'd44, 8'd51, 8'd45, 8'd18, 8'd17, 8'd20, 8'd23, 8'd24,
    8'd22, 8'd5, 8'd4, 8'd1, 8'd60, 8'd16, 8'd16, 8'd59, 8'd16, 8'd24, 8'd23, 8'd20, 8'd19, 8'd16, 8'd55, 8'd52,
    8'd58, 8'd54, 8'd24, 8'd23, 8'd21, 8'd5, 8'd4, 8'd0, 8'd5, 8'd4, 8'd1, 8'd16, 8'd16, 8'd16, 8'd36, 8'd35,
    8'd34, 8'd16, 8'd0, 8'd33, 8'd49, 8'd53, 8'd46, 8'd18, 8'd17, 8'd19, 8'd20, 8'd19, 8'd17, 8'd59, 8'd5, 8'd4,
    8'd0, 8'd16, 8'd38, 8'd37
  };
  localparam logic [132*8-1:0] LANE_SRC_B = {
    8'd6, 8'd2, 8'd11, 8'd10, 8'd7, 8'd6, 8'd15, 8'd30, 8'd31, 8'd31, 8'd32, 8'd29, 8'd6, 8'd7, 8'd11, 8'd7,
    8'd6, 8'd10, 8'd42, 8'd11, 8'd10, 8'd7, 8'd22, 8'd21, 8'd28, 8'd34, 8'd0, 8'd32, 8'd64, 8'd64, 8'd64, 8'd32,
    8'd31, 8'd29, 8'd63, 8'd8, 8'd9, 8'd13, 8'd12, 8'd13, 8'd9, 8'd0, 8'd24, 8'd23, 8'd25, 8'd11, 8'd10, 8'd7,
    8'd6, 8'd14, 8'd64, 8'd64, 8'd64, 8'd32, 8'd31, 8'd30, 8'd32, 8'd31, 8'd30, 8'd13, 8'd12, 8'd8, 8'd24, 8'd23,
    8'd22, 8'd21, 8'd20, 8'd19, 8'd18, 8'd17, 8'd26, 8'd0, 8'd64, 8'd64, 8'd64, 8'd31, 8'd32, 8'd29, 8'd32, 8'd31,
    8'd30, 8'd10, 8'd11, 8'd7, 8'd61, 8'd40, 8'd16, 8'd60, 8'd36, 8'd13, 8'd12, 8'd9, 8'd8, 8'd3, 8'd64, 8'd64,
    8'd64, 8'd64, 8'd32, 8'd31, 8'd30, 8'd9, 8'd8, 8'd12, 8'd11, 8'd10, 8'd6, 8'd41, 8'd37, 8'd38, 8'd22, 8'd21,
    8'd27, 8'd35, 8'd0, 8'd29, 8'd64, 8'd64, 8'd64, 8'd32, 8'd31, 8'd29, 8'd32, 8'd31, 8'd30, 8'd62, 8'd5, 8'd4,
    8'd1, 8'd39, 8'd24, 8'd23
  };
  localparam logic [132*8-1:0] LANE_POS = {
    8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd1, 8'd1, 8'd1, 8'd1, 8'd1, 8'd0, 8'd0, 8'd0, 8'd0,
    8'd0, 8'd0, 8'd2, 8'd1, 8'd1, 8'd1, 8'd1, 8'd1, 8'd1, 8'd1, 8'd0, 8'd1, 8'd2, 8'd2, 8'd2, 8'd1,
    8'd1, 8'd1, 8'd2, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd2, 8'd2, 8'd1, 8'd0, 8'd0, 8'd0,
    8'd0, 8'd0, 8'd2, 8'd2, 8'd2, 8'd1, 8'd1, 8'd1, 8'd1, 8'd1, 8'd1, 8'd0, 8'd0, 8'd0, 8'd2, 8'd2,
    8'd2, 8'd2, 8'd1, 8'd1, 8'd1, 8'd1, 8'd1, 8'd0, 8'd2, 8'd2, 8'd2, 8'd1, 8'd1, 8'd1, 8'd1, 8'd1,
    8'd1, 8'd0, 8'd0, 8'd0, 8'd2, 8'd2, 8'd1, 8'd2, 8'd1, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd2, 8'd2,
    8'd2, 8'd2, 8'd1, 8'd1, 8'd1, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd2, 8'd2, 8'd2, 8'd1, 8'd1,
    8'd1, 8'd1, 8'd0, 8'd1, 8'd2, 8'd2, 8'd2, 8'd1, 8'd1, 8'd1, 8'd1, 8'd1, 8'd1, 8'd2, 8'd0, 8'd0,
    8'd0, 8'd2, 8'd2, 8'd2
  };
  localparam logic [132*1-1:0] LANE_FIRST = {
    1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0,
    1'b0, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1, 1'b0,
    1'b0, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0,
    1'b0, 1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0,
    1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0,
    1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1,
    1'b1, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0,
    1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0,
    1'b0, 1'b1, 1'b0, 1'b0
  };
  localparam logic [132*1-1:0] LANE_SUB = {
    1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1,
    1'b1, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0,
    1'b1, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1,
    1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0,
    1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1,
    1'b0, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0,
    1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0,
    1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1, 1'b1,
    1'b0, 1'b1, 1'b0, 1'b0
  };

  // store chains
  localparam logic [49*8-1:0] VAL_WCYCLE = {
    8'd55, 8'd52, 8'd48, 8'd46, 8'd43, 8'd43, 8'd52, 8'd52, 8'd51, 8'd51, 8'd53, 8'd54, 8'd54, 8'd55, 8'd53, 8'd58,
    8'd55, 8'd57, 8'd56, 8'd56, 8'd58, 8'd57, 8'd46, 8'd45, 8'd44, 8'd43, 8'd42, 8'd41, 8'd40, 8'd39, 8'd38, 8'd32,
    8'd30, 8'd29, 8'd28, 8'd31, 8'd25, 8'd24, 8'd26, 8'd27, 8'd17, 8'd18, 8'd23, 8'd22, 8'd15, 8'd16, 8'd21, 8'd19,
    8'd14
  };
  localparam logic [49*8-1:0] VAL_FIRST = {
    8'd2, 8'd2, 8'd2, 8'd2, 8'd2, 8'd2, 8'd2, 8'd2, 8'd2, 8'd2, 8'd2, 8'd2, 8'd2, 8'd2, 8'd2, 8'd2,
    8'd2, 8'd2, 8'd2, 8'd2, 8'd2, 8'd2, 8'd2, 8'd2, 8'd2, 8'd2, 8'd1, 8'd1, 8'd1, 8'd1, 8'd1, 8'd1,
    8'd1, 8'd1, 8'd1, 8'd1, 8'd1, 8'd1, 8'd1, 8'd1, 8'd0, 8'd0, 8'd1, 8'd1, 8'd0, 8'd0, 8'd1, 8'd0,
    8'd0
  };
  localparam logic [49*8-1:0] VAL_LAST = {
    8'd2, 8'd2, 8'd2, 8'd2, 8'd2, 8'd2, 8'd2, 8'd2, 8'd2, 8'd2, 8'd2, 8'd2, 8'd2, 8'd2, 8'd2, 8'd2,
    8'd2, 8'd2, 8'd2, 8'd2, 8'd2, 8'd2, 8'd2, 8'd2, 8'd2, 8'd2, 8'd2, 8'd2, 8'd1, 8'd1, 8'd1, 8'd1,
    8'd1, 8'd1, 8'd1, 8'd1, 8'd1, 8'd1, 8'd1, 8'd1, 8'd2, 8'd2, 8'd2, 8'd2, 8'd1, 8'd1, 8'd1, 8'd1,
    8'd2
  };
  localparam logic [8*8-1:0] EXP_WCYCLE = {
    8'd2, 8'd43, 8'd43, 8'd43, 8'd51, 8'd38, 8'd28, 8'd14
  };
  localparam logic [8*8-1:0] EXP_FIRST = {
    8'd0, 8'd2, 8'd2, 8'd2, 8'd2, 8'd1, 8'd1, 8'd0
  };
  localparam logic [8*8-1:0] EXP_LAST = {
    8'd2, 8'd2, 8'd2, 8'd2, 8'd2, 8'd2, 8'd2, 8'd2
  };

  // group renormalizers, index group * MAXMEMBERS + member
  localparam logic [80*8-1:0] CAP_CYCLE = {
    8'd59, 8'd59, 8'd59, 8'd59, 8'd59, 8'd61, 8'd58, 8'd60, 8'd60, 8'd60, 8'd60, 8'd61, 8'd61, 8'd61, 8'd61, 8'd60,
    8'd49, 8'd48, 8'd48, 8'd48, 8'd46, 8'd47, 8'd45, 8'd42, 8'd47, 8'd47, 8'd49, 8'd45, 8'd40, 8'd37, 8'd40, 8'd38,
    8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd36, 8'd36, 8'd33, 8'd35, 8'd36, 8'd36, 8'd33, 8'd33, 8'd36,
    8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd25, 8'd21, 8'd22, 8'd22, 8'd26,
    8'd0, 8'd0, 8'd0, 8'd10, 8'd10, 8'd10, 8'd10, 8'd10, 8'd10, 8'd11, 8'd8, 8'd7, 8'd8, 8'd8, 8'd7, 8'd7
  };
  localparam logic [80*8-1:0] CAP_LANE = {
    8'd0, 8'd2, 8'd1, 8'd4, 8'd3, 8'd1, 8'd1, 8'd0, 8'd1, 8'd2, 8'd3, 8'd0, 8'd2, 8'd3, 8'd4, 8'd4,
    8'd5, 8'd1, 8'd2, 8'd0, 8'd1, 8'd1, 8'd1, 8'd0, 8'd4, 8'd0, 8'd3, 8'd2, 8'd4, 8'd5, 8'd0, 8'd5,
    8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd5, 8'd4, 8'd2, 8'd1, 8'd2, 8'd0, 8'd3, 8'd0, 8'd3,
    8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd2, 8'd5, 8'd3, 8'd1, 8'd5,
    8'd0, 8'd0, 8'd0, 8'd255, 8'd255, 8'd255, 8'd255, 8'd4, 8'd1, 8'd5, 8'd5, 8'd4, 8'd3, 8'd2, 8'd1, 8'd0
  };
  localparam logic [80*8-1:0] CAP_BRR = {
    8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0,
    8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0,
    8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0,
    8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0,
    8'd0, 8'd0, 8'd0, 8'd5, 8'd4, 8'd1, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0
  };
  localparam logic [5*8-1:0] GRP_C1 = {
    8'd62, 8'd50, 8'd37, 8'd27, 8'd13
  };
  localparam logic [80*8-1:0] RND_CYCLE = {
    8'd67, 8'd70, 8'd68, 8'd69, 8'd65, 8'd68, 8'd64, 8'd63, 8'd66, 8'd70, 8'd66, 8'd65, 8'd67, 8'd63, 8'd64, 8'd69,
    8'd52, 8'd52, 8'd51, 8'd51, 8'd53, 8'd54, 8'd54, 8'd55, 8'd53, 8'd58, 8'd55, 8'd57, 8'd56, 8'd56, 8'd58, 8'd57,
    8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd46, 8'd45, 8'd44, 8'd43, 8'd42, 8'd41, 8'd40, 8'd39, 8'd38,
    8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd32, 8'd30, 8'd29, 8'd28, 8'd31,
    8'd0, 8'd0, 8'd0, 8'd25, 8'd24, 8'd26, 8'd27, 8'd17, 8'd18, 8'd23, 8'd22, 8'd15, 8'd16, 8'd21, 8'd19, 8'd14
  };
  localparam logic [80*8-1:0] RND_UNIT = {
    8'd1, 8'd1, 8'd1, 8'd1, 8'd1, 8'd0, 8'd1, 8'd1, 8'd1, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0,
    8'd1, 8'd0, 8'd1, 8'd0, 8'd1, 8'd1, 8'd0, 8'd1, 8'd0, 8'd1, 8'd0, 8'd1, 8'd1, 8'd0, 8'd0, 8'd0,
    8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0,
    8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0,
    8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0
  };
  localparam logic [5*8-1:0] GRP_UNITS = {
    8'd2, 8'd2, 8'd1, 8'd1, 8'd1
  };

  // newton products in their lanes' output registers, index 0 y0, 1 x1p, 2 y1, 3 x2p
  localparam logic [4*8-1:0] GLUE_CYCLE = {
    8'd55, 8'd52, 8'd49, 8'd46
  };
  localparam logic [4*8-1:0] GLUE_LANE = {
    8'd4, 8'd0, 8'd2, 8'd2
  };

  // reciprocal seed, index idx
  localparam logic [128*18-1:0] SEED = {
    18'd65664, 18'd65922, 18'd66182, 18'd66444, 18'd66709, 18'd66975, 18'd67243, 18'd67514,
    18'd67787, 18'd68062, 18'd68339, 18'd68618, 18'd68900, 18'd69184, 18'd69471, 18'd69760,
    18'd70051, 18'd70345, 18'd70641, 18'd70940, 18'd71241, 18'd71545, 18'd71851, 18'd72160,
    18'd72472, 18'd72786, 18'd73103, 18'd73423, 18'd73746, 18'd74072, 18'd74400, 18'd74731,
    18'd75066, 18'd75403, 18'd75744, 18'd76087, 18'd76434, 18'd76784, 18'd77137, 18'd77493,
    18'd77853, 18'd78215, 18'd78582, 18'd78952, 18'd79325, 18'd79702, 18'd80082, 18'd80466,
    18'd80854, 18'd81246, 18'd81641, 18'd82040, 18'd82443, 18'd82850, 18'd83262, 18'd83677,
    18'd84096, 18'd84520, 18'd84948, 18'd85380, 18'd85817, 18'd86258, 18'd86704, 18'd87154,
    18'd87609, 18'd88069, 18'd88534, 18'd89004, 18'd89478, 18'd89958, 18'd90443, 18'd90933,
    18'd91429, 18'd91930, 18'd92436, 18'd92949, 18'd93466, 18'd93990, 18'd94520, 18'd95055,
    18'd95597, 18'd96145, 18'd96699, 18'd97259, 18'd97826, 18'd98400, 18'd98981, 18'd99568,
    18'd100162, 18'd100764, 18'd101373, 18'd101989, 18'd102613, 18'd103244, 18'd103884, 18'd104531,
    18'd105186, 18'd105850, 18'd106522, 18'd107203, 18'd107892, 18'd108590, 18'd109298, 18'd110015,
    18'd110741, 18'd111477, 18'd112222, 18'd112978, 18'd113744, 18'd114520, 18'd115307, 18'd116105,
    18'd116914, 18'd117735, 18'd118567, 18'd119411, 18'd120267, 18'd121135, 18'd122016, 18'd122910,
    18'd123817, 18'd124738, 18'd125672, 18'd126620, 18'd127583, 18'd128561, 18'd129554, 18'd130562
  };

endpackage
