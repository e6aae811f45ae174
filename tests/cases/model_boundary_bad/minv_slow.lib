/* written by cut_case.py from build/flow/views/minv_slow.lib: setup of s_axis_tdata[1] +0.250 ns, hold of s_axis_tvalid +0.050 ns */
library (minv_slow) {
  comment : "";
  delay_model : table_lookup;
  simulation : false;
  define (same_signal, pin, string);
  capacitive_load_unit (1,pF);
  leakage_power_unit : 1pW;
  current_unit : "1uA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ns";
  voltage_unit : "1V";
  library_features(report_delay_calculation);

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  slew_derate_from_library : 1.000;

  nom_process : 1.0;
  nom_temperature : 125.0;
  nom_voltage : 1.08;

  voltage_map("VDD", 1.08);
  voltage_map("VSS", 0.00);
  lu_table_template(template_3) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.0186,0.038561,0.0966,0.174,0.3294,0.6408,1.263,2.467918");
    index_2("0,0.0186,0.039178,0.0966,0.174,0.3294,0.6408,1.263,2.507364");
  }
  lu_table_template(template_4) {
    variable_1 : related_pin_transition;
    index_1("0,0.0186,0.038561,0.0966,0.174,0.3294,0.6408,1.263,2.467918");
  }
  lu_table_template(template_5) {
    variable_1 : input_net_transition;
    index_1("0,0.0186,0.038561,0.0966,0.174,0.3294,0.6408,1.263,2.467918");
  }
  lu_table_template(template_6) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.0186,0.038561,0.0966,0.174,0.3294,0.6408,1.263,2.467918");
    index_2("0,0.0186,0.03917,0.0966,0.174,0.3294,0.6408,1.263,2.506881");
  }
  lu_table_template(template_7) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.0186,0.038561,0.0966,0.174,0.3294,0.6408,1.263,2.467918");
    index_2("0,0.0186,0.039178,0.0966,0.174,0.3294,0.6408,1.263,2.507365");
  }
  lu_table_template(template_8) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.0966,0.174,0.3294,0.6408,1.263,2.467918");
    index_2("0.0023298,0.0468,0.36,0.6");
  }
  lu_table_template(template_9) {
    variable_1 : total_output_net_capacitance;
    index_1("0.0023298,0.0468,0.078,0.216,0.36,0.6");
  }
  lu_table_template(template_10) {
    variable_1 : total_output_net_capacitance;
    index_1("0.0023298,0.0468,0.078,0.1296,0.216,0.36,0.6");
  }
  lu_table_template(template_12) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.0186,0.038561,0.0966,0.174,0.3294,0.6408,1.263,2.467918");
    index_2("0,0.0186,0.039177,0.0966,0.174,0.3294,0.6408,1.263,2.507306");
  }
  lu_table_template(template_34) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.0186,0.038561,0.0966,0.174,0.3294,0.6408,1.263,2.467918");
    index_2("0,0.0186,0.039177,0.0966,0.174,0.3294,0.6408,1.263,2.507334");
  }
  lu_table_template(template_36) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.0186,0.038561,0.0966,0.174,0.3294,0.6408,1.263,2.467918");
    index_2("0,0.0186,0.039177,0.0966,0.174,0.3294,0.6408,1.263,2.507318");
  }
  lu_table_template(template_457) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.0966,0.174,0.3294,0.6408,1.263,2.467918");
    index_2("0.1266593,0.18,0.3");
  }
  lu_table_template(template_458) {
    variable_1 : total_output_net_capacitance;
    index_1("0.1266593,0.18,0.3");
  }
  type ("eq_addr") {
    base_type : array;
    data_type : bit;
    bit_width : 1;
    bit_from : 0;
    bit_to : 0;
  }
  type ("eq_rdata") {
    base_type : array;
    data_type : bit;
    bit_width : 1;
    bit_from : 0;
    bit_to : 0;
  }
  type ("s_axis_tdata") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }

  cell ("minv") {
    area : 3049466.534;
    is_macro_cell : true;
    timing_model_type : extracted;
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.1531;
      rise_capacitance : 0.153082;
      rise_capacitance_range (0.153082, 0.153082);
      fall_capacitance : 0.151828;
      fall_capacitance_range (0.151828, 0.151828);
      max_transition : 2.46792;
      timing() {
        related_pin : "clk";
        timing_type : min_pulse_width;
        rise_constraint(template_4) {
 values("0.69979,0.70151,0.70336,0.70622,0.70836,0.71248,0.72097,0.73872,0.76758");
        }
        fall_constraint(template_4) {
 values("0.46447,0.46485,0.46525,0.46816,0.47245,0.47894,0.48629,0.49159,0.49651");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("7.90981");
        }
        fall_constraint(scalar) {
          values("7.90981");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_5) {
 values("0.79313,0.80391,0.81548,0.849,0.88439,0.94106,1.02235,1.13594,1.28955");
        }
        cell_fall(template_5) {
 values("0.79831,0.80836,0.81914,0.85043,0.88699,0.94456,1.02567,1.13401,1.27799");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_5) {
 values("1.85371,1.86441,1.87589,1.90459,1.93624,1.98893,2.06888,2.18568,2.35475");
        }
        cell_fall(template_5) {
 values("1.77288,1.78291,1.79369,1.82242,1.85516,1.90902,1.98838,2.09913,2.25694");
        }
      }
    }
    pin("rst_n") {
      direction : input;
      capacitance : 0.0143;
      rise_capacitance : 0.014274;
      rise_capacitance_range (0.014274, 0.014274);
      fall_capacitance : 0.013944;
      fall_capacitance_range (0.013944, 0.013944);
      max_transition : 2.50688;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_6) {
 values("-1.00299,-0.99111,-0.97798,-0.94136,-0.89908,-0.82953,-0.7262,-0.57634,-0.36225",\
 "-1.01319,-1.00131,-0.98818,-0.95156,-0.90929,-0.83973,-0.7364,-0.58654,-0.37245",\
 "-1.02414,-1.01226,-0.99913,-0.96251,-0.92023,-0.85068,-0.74735,-0.59749,-0.3834",\
 "-1.05161,-1.03973,-1.0266,-0.98998,-0.94771,-0.87815,-0.77482,-0.62496,-0.41087",\
 "-1.08204,-1.07017,-1.05704,-1.02042,-0.97814,-0.90859,-0.80525,-0.6554,-0.44131",\
 "-1.1328,-1.12093,-1.1078,-1.07118,-1.0289,-0.95935,-0.85602,-0.70616,-0.49207",\
 "-1.20989,-1.19801,-1.18488,-1.14826,-1.10598,-1.03643,-0.9331,-0.78324,-0.56915",\
 "-1.32216,-1.31029,-1.29716,-1.26054,-1.21826,-1.14871,-1.04537,-0.89552,-0.68143",\
 "-1.48451,-1.47263,-1.4595,-1.42288,-1.3806,-1.31105,-1.20772,-1.05786,-0.84377");
        }
        fall_constraint(template_6) {
 values("-1.01433,-1.00363,-0.9918,-0.95881,-0.92012,-0.85965,-0.77529,-0.66654,-0.52383",\
 "-1.02453,-1.01384,-1.00201,-0.96902,-0.93032,-0.86986,-0.78549,-0.67674,-0.53403",\
 "-1.03548,-1.02478,-1.01295,-0.97996,-0.94127,-0.8808,-0.79644,-0.68769,-0.54498",\
 "-1.06295,-1.05226,-1.04043,-1.00744,-0.96874,-0.90828,-0.82391,-0.71516,-0.57245",\
 "-1.09339,-1.08269,-1.07086,-1.03787,-0.99918,-0.93871,-0.85434,-0.7456,-0.60289",\
 "-1.14415,-1.13345,-1.12162,-1.08863,-1.04994,-0.98947,-0.9051,-0.79636,-0.65365",\
 "-1.22123,-1.21053,-1.1987,-1.16571,-1.12702,-1.06655,-0.98219,-0.87344,-0.73073",\
 "-1.33351,-1.32281,-1.31098,-1.27799,-1.2393,-1.17883,-1.09446,-0.98572,-0.84301",\
 "-1.49585,-1.48515,-1.47332,-1.44033,-1.40164,-1.34117,-1.2568,-1.14806,-1.00535");
        }
      }
    }
    pin("s_axis_tlast") {
      direction : input;
      capacitance : 0.0037;
      rise_capacitance : 0.003664;
      rise_capacitance_range (0.003664, 0.003664);
      fall_capacitance : 0.003595;
      fall_capacitance_range (0.003595, 0.003595);
      max_transition : 2.50736;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_7) {
 values("0.9122,0.90279,0.89239,0.86336,0.83516,0.78955,0.72681,0.63755,0.50386",\
 "0.92346,0.91405,0.90365,0.87462,0.84642,0.80081,0.73807,0.64881,0.51512",\
 "0.93554,0.92614,0.91573,0.88671,0.85851,0.81289,0.75015,0.6609,0.52721",\
 "0.96583,0.95643,0.94602,0.917,0.8888,0.84318,0.78044,0.69119,0.5575",\
 "0.99938,0.98997,0.97957,0.95054,0.92234,0.87673,0.81399,0.72473,0.59104",\
 "1.05535,1.04595,1.03554,1.00652,0.97832,0.9327,0.86996,0.7807,0.64701",\
 "1.14025,1.13084,1.12044,1.09141,1.06321,1.0176,0.95486,0.8656,0.73191",\
 "1.2636,1.2542,1.24379,1.21477,1.18657,1.14095,1.07821,0.98896,0.85526",\
 "1.44121,1.43181,1.4214,1.39238,1.36418,1.31856,1.25582,1.16657,1.03288");
        }
        fall_constraint(template_7) {
 values("0.91888,0.90985,0.89986,0.87199,0.84215,0.7982,0.73792,0.6574,0.54649",\
 "0.93014,0.92111,0.91112,0.88325,0.85341,0.80946,0.74918,0.66866,0.55775",\
 "0.94222,0.93319,0.9232,0.89533,0.86549,0.82155,0.76127,0.68074,0.56983",\
 "0.97251,0.96348,0.95349,0.92562,0.89578,0.85184,0.79156,0.71103,0.60012",\
 "1.00606,0.99703,0.98704,0.95917,0.92933,0.88538,0.8251,0.74458,0.63367",\
 "1.06203,1.053,1.04301,1.01514,0.9853,0.94136,0.88107,0.80055,0.68964",\
 "1.14692,1.1379,1.12791,1.10004,1.0702,1.02625,0.96597,0.88545,0.77454",\
 "1.27028,1.26125,1.25126,1.22339,1.19355,1.14961,1.08933,1.0088,0.89789",\
 "1.44789,1.43886,1.42887,1.401,1.37116,1.32722,1.26694,1.18641,1.0755");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_7) {
 values("-0.60435,-0.59396,-0.58246,-0.55038,-0.51921,-0.46879,-0.39945,-0.3008,-0.15303",\
 "-0.61454,-0.60415,-0.59265,-0.56057,-0.5294,-0.47898,-0.40964,-0.31099,-0.16322",\
 "-0.62547,-0.61508,-0.60358,-0.5715,-0.54033,-0.48991,-0.42057,-0.32192,-0.17415",\
 "-0.65288,-0.64248,-0.63099,-0.59891,-0.56774,-0.51732,-0.44797,-0.34932,-0.20156",\
 "-0.68323,-0.67284,-0.66134,-0.62926,-0.59809,-0.54767,-0.47832,-0.37968,-0.23191",\
 "-0.73387,-0.72348,-0.71198,-0.6799,-0.64873,-0.59831,-0.52897,-0.43032,-0.28255",\
 "-0.81068,-0.80029,-0.78879,-0.75671,-0.72554,-0.67512,-0.60578,-0.50713,-0.35936",\
 "-0.92229,-0.91189,-0.9004,-0.86832,-0.83715,-0.78673,-0.71738,-0.61873,-0.47097",\
 "-1.08298,-1.07259,-1.06109,-1.02901,-0.99784,-0.94742,-0.87808,-0.77943,-0.63167");
        }
        fall_constraint(template_7) {
 values("-0.57916,-0.56918,-0.55814,-0.52734,-0.49435,-0.44578,-0.37916,-0.29016,-0.16757",\
 "-0.58935,-0.57937,-0.56833,-0.53752,-0.50454,-0.45597,-0.38935,-0.30034,-0.17776",\
 "-0.60028,-0.5903,-0.57926,-0.54846,-0.51547,-0.46691,-0.40028,-0.31128,-0.1887",\
 "-0.62769,-0.61771,-0.60667,-0.57586,-0.54288,-0.49431,-0.42768,-0.33868,-0.2161",\
 "-0.65804,-0.64806,-0.63702,-0.60621,-0.57323,-0.52466,-0.45804,-0.36903,-0.24645",\
 "-0.70868,-0.6987,-0.68766,-0.65686,-0.62387,-0.5753,-0.50868,-0.41968,-0.29709",\
 "-0.78549,-0.77551,-0.76447,-0.73367,-0.70068,-0.65212,-0.58549,-0.49649,-0.37391",\
 "-0.8971,-0.88712,-0.87608,-0.84527,-0.81229,-0.76372,-0.69709,-0.60809,-0.48551",\
 "-1.05779,-1.04781,-1.03677,-1.00597,-0.97299,-0.92442,-0.85779,-0.76879,-0.64621");
        }
      }
    }
    pin("s_axis_tready") {
      direction : output;
      capacitance : 0.0023;
      rise_capacitance : 0.002330;
      rise_capacitance_range (0.002330, 0.002330);
      fall_capacitance : 0.002330;
      fall_capacitance_range (0.002330, 0.002330);
      max_transition : 2.50740;
      max_capacitance : 0.60000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_8) {
 values("2.96564,3.07792,3.75915,4.28793",\
 "3.01672,3.129,3.81024,4.33901",\
 "3.04866,3.16095,3.84218,4.37096",\
 "3.10197,3.21426,3.89549,4.42426",\
 "3.18283,3.29511,3.97634,4.50512",\
 "3.30031,3.41259,4.09382,4.6226",\
 "3.46946,3.58174,4.26298,4.79175");
        }
        rise_transition(template_9) {
 values("0.04243,0.15984,0.25509,0.68217,1.1349,1.88547");
        }
        cell_fall(template_8) {
 values("2.85859,2.96038,3.54078,3.98406",\
 "2.90967,3.01146,3.59186,4.03514",\
 "2.94161,3.04341,3.62381,4.06709",\
 "2.99492,3.09672,3.67712,4.1204",\
 "3.07578,3.17757,3.75797,4.20125",\
 "3.19326,3.29505,3.87545,4.31873",\
 "3.36241,3.46421,4.0446,4.48788");
        }
        fall_transition(template_10) {
 values("0.03776,0.1344,0.21059,0.33902,0.55548,0.91746,1.52054");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_8) {
 values("2.9677,3.07998,3.76121,4.28999",\
 "3.01878,3.13106,3.81229,4.34107",\
 "3.05072,3.16301,3.84424,4.37302",\
 "3.10403,3.21631,3.89755,4.42632",\
 "3.18489,3.29717,3.9784,4.50718",\
 "3.30237,3.41465,4.09588,4.62466",\
 "3.47152,3.5838,4.26504,4.79381");
        }
        rise_transition(template_9) {
 values("0.0425,0.15991,0.25516,0.68224,1.13497,1.88553");
        }
        cell_fall(template_8) {
 values("2.86143,2.96322,3.54362,3.9869",\
 "2.91251,3.0143,3.5947,4.03798",\
 "2.94445,3.04625,3.62665,4.06993",\
 "2.99776,3.09956,3.67996,4.12323",\
 "3.07862,3.18041,3.76081,4.20409",\
 "3.1961,3.29789,3.87829,4.32157",\
 "3.36525,3.46705,4.04744,4.49072");
        }
        fall_transition(template_10) {
 values("0.03776,0.1344,0.21059,0.33902,0.55548,0.91746,1.52054");
        }
      }
    }
    pin("s_axis_tvalid") {
      direction : input;
      capacitance : 0.0056;
      rise_capacitance : 0.005593;
      rise_capacitance_range (0.005593, 0.005593);
      fall_capacitance : 0.005495;
      fall_capacitance_range (0.005495, 0.005495);
      max_transition : 2.50731;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_12) {
 values("0.99971,0.98961,0.97844,0.94728,0.91436,0.86122,0.78353,0.67319,0.51363",\
 "1.01097,1.00087,0.98970,0.95854,0.92562,0.87248,0.79479,0.68445,0.52489",\
 "1.02305,1.01296,1.00179,0.97063,0.93770,0.88456,0.80687,0.69653,0.53697",\
 "1.05335,1.04325,1.03208,1.00092,0.96799,0.91485,0.83716,0.72682,0.56726",\
 "1.08689,1.07679,1.06562,1.03446,1.00154,0.94840,0.87071,0.76037,0.60081",\
 "1.14286,1.13277,1.12160,1.09043,1.05751,1.00437,0.92668,0.81634,0.65678",\
 "1.22776,1.21766,1.20649,1.17533,1.14241,1.08927,1.01158,0.90124,0.74168",\
 "1.35111,1.34102,1.32985,1.29868,1.26576,1.21262,1.13493,1.02459,0.86503",\
 "1.52873,1.51863,1.50746,1.47630,1.44337,1.39023,1.31254,1.20220,1.04264");
        }
        fall_constraint(template_12) {
 values("0.99242,0.98292,0.97241,0.94310,0.90912,0.85579,0.78123,0.68093,0.53870",\
 "1.00368,0.99418,0.98367,0.95436,0.92038,0.86705,0.79249,0.69219,0.54996",\
 "1.01576,1.00626,0.99575,0.96644,0.93246,0.87913,0.80457,0.70427,0.56204",\
 "1.04605,1.03655,1.02605,0.99673,0.96276,0.90942,0.83486,0.73456,0.59233",\
 "1.07960,1.07010,1.05959,1.03028,0.99630,0.94297,0.86841,0.76811,0.62588",\
 "1.13557,1.12607,1.11556,1.08625,1.05227,0.99894,0.92438,0.82408,0.68185",\
 "1.22046,1.21097,1.20046,1.17115,1.13717,1.08384,1.00928,0.90898,0.76674",\
 "1.34382,1.33432,1.32381,1.29450,1.26052,1.20719,1.13263,1.03233,0.89010",\
 "1.52143,1.51193,1.50143,1.47211,1.43814,1.38480,1.31024,1.20994,1.06771");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_12) {
 values("-0.11592,-0.10476,-0.09241,-0.05797,-0.0216,0.0371,0.12285,0.24445,0.42012",\
 "-0.12611,-0.11495,-0.1026,-0.06816,-0.03179,0.02691,0.11266,0.23426,0.40994",\
 "-0.13704,-0.12588,-0.11354,-0.07909,-0.04272,0.01598,0.10173,0.22333,0.399",\
 "-0.16445,-0.15329,-0.14094,-0.1065,-0.07012,-0.01143,0.07432,0.19593,0.3716",\
 "-0.1948,-0.18364,-0.17129,-0.13685,-0.10047,-0.04178,0.04397,0.16558,0.34125",\
 "-0.24544,-0.23428,-0.22193,-0.18749,-0.15112,-0.09242,-0.00667,0.11493,0.29061",\
 "-0.32225,-0.31109,-0.29875,-0.2643,-0.22793,-0.16923,-0.08348,0.03812,0.21379",\
 "-0.43386,-0.4227,-0.41035,-0.37591,-0.33953,-0.28084,-0.19509,-0.07348,0.10219",\
 "-0.59455,-0.58339,-0.57105,-0.53661,-0.50023,-0.44154,-0.35578,-0.23418,-0.05851");
        }
        fall_constraint(template_12) {
 values("-0.12871,-0.11822,-0.10661,-0.07423,-0.03674,0.02196,0.10379,0.21349,0.36774",\
 "-0.13889,-0.1284,-0.1168,-0.08442,-0.04693,0.01177,0.0936,0.2033,0.35755",\
 "-0.14983,-0.13934,-0.12773,-0.09535,-0.05786,0.00084,0.08267,0.19237,0.34662",\
 "-0.17723,-0.16674,-0.15514,-0.12276,-0.08527,-0.02656,0.05526,0.16496,0.31921",\
 "-0.20758,-0.19709,-0.18549,-0.15311,-0.11562,-0.05692,0.02491,0.13461,0.28886",\
 "-0.25822,-0.24773,-0.23613,-0.20375,-0.16626,-0.10756,-0.02573,0.08397,0.23822",\
 "-0.33504,-0.32455,-0.31294,-0.28056,-0.24307,-0.18437,-0.10254,0.00716,0.16141",\
 "-0.44664,-0.43615,-0.42455,-0.39217,-0.35468,-0.29597,-0.21415,-0.10445,0.0498",\
 "-0.60734,-0.59685,-0.58524,-0.55286,-0.51537,-0.45667,-0.37484,-0.26514,-0.11089");
        }
      }
    }
    pin("scan_en") {
      direction : input;
      capacitance : 0.0043;
      rise_capacitance : 0.004334;
      rise_capacitance_range (0.004334, 0.004334);
      fall_capacitance : 0.004236;
      fall_capacitance_range (0.004236, 0.004236);
      max_transition : 2.50736;
    }
    bus("eq_addr") {
      bus_type : eq_addr;
      direction : input;
      capacitance : 0.0000;
    pin("eq_addr[0]") {
      direction : input;
      capacitance : 0.0038;
      rise_capacitance : 0.003764;
      rise_capacitance_range (0.003764, 0.003764);
      fall_capacitance : 0.003666;
      fall_capacitance_range (0.003666, 0.003666);
      max_transition : 2.50736;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_3) {
 values("0.23777,0.2276,0.21636,0.18498,0.15175,0.09993,0.02411,-0.08356,-0.23357",\
 "0.249,0.23883,0.22759,0.19621,0.16298,0.11116,0.03534,-0.07233,-0.22234",\
 "0.26105,0.25088,0.23964,0.20827,0.17504,0.12321,0.04739,-0.06028,-0.21028",\
 "0.29116,0.28099,0.26975,0.23837,0.20514,0.15332,0.0775,-0.03017,-0.18018",\
 "0.32435,0.31419,0.30294,0.27157,0.23834,0.18651,0.1107,0.00302,-0.14698",\
 "0.37956,0.3694,0.35815,0.32678,0.29355,0.24172,0.16591,0.05824,-0.09177",\
 "0.46331,0.45314,0.4419,0.41052,0.37729,0.32547,0.24965,0.14198,-0.00803",\
 "0.58564,0.57547,0.56423,0.53285,0.49962,0.4478,0.37198,0.26431,0.1143",\
 "0.76305,0.75288,0.74164,0.71027,0.67704,0.62521,0.54939,0.44172,0.29172");
        }
        fall_constraint(template_3) {
 values("0.27621,0.26666,0.2561,0.22664,0.19308,0.14031,0.06807,-0.02785,-0.16376",\
 "0.28744,0.27789,0.26733,0.23787,0.20431,0.15154,0.0793,-0.01662,-0.15253",\
 "0.29949,0.28994,0.27938,0.24992,0.21636,0.16359,0.09135,-0.00457,-0.14048",\
 "0.3296,0.32005,0.30949,0.28003,0.24647,0.1937,0.12146,0.02554,-0.11037",\
 "0.36279,0.35325,0.34269,0.31322,0.27966,0.2269,0.15465,0.05874,-0.07718",\
 "0.418,0.40846,0.3979,0.36843,0.33487,0.28211,0.20987,0.11395,-0.02197",\
 "0.50175,0.4922,0.48164,0.45218,0.41862,0.36585,0.29361,0.19769,0.06178",\
 "0.62408,0.61453,0.60397,0.57451,0.54095,0.48818,0.41594,0.32002,0.18411",\
 "0.80149,0.79194,0.78138,0.75192,0.71836,0.66559,0.59335,0.49743,0.36152");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_3) {
 values("0.1439,0.15513,0.16756,0.20224,0.23896,0.29625,0.38004,0.49905,0.66484",\
 "0.13373,0.14497,0.1574,0.19207,0.2288,0.28608,0.36988,0.48889,0.65468",\
 "0.12283,0.13407,0.14649,0.18117,0.2179,0.27518,0.35898,0.47798,0.64378",\
 "0.09559,0.10682,0.11925,0.15393,0.19066,0.24794,0.33174,0.45074,0.61654",\
 "0.06556,0.07679,0.08922,0.1239,0.16063,0.21791,0.3017,0.42071,0.5865",\
 "0.0156,0.02684,0.03927,0.07394,0.11067,0.16795,0.25175,0.37075,0.53655",\
 "-0.06016,-0.04893,-0.0365,-0.00182,0.0349,0.09219,0.17598,0.29499,0.46078",\
 "-0.17084,-0.15961,-0.14718,-0.1125,-0.07578,-0.01849,0.0653,0.18431,0.3501",\
 "-0.33136,-0.32013,-0.3077,-0.27302,-0.23629,-0.17901,-0.09521,0.02379,0.18959");
        }
        fall_constraint(template_3) {
 values("0.13381,0.14436,0.15603,0.1886,0.22569,0.28401,0.36386,0.46987,0.62009",\
 "0.12365,0.1342,0.14587,0.17844,0.21553,0.27385,0.3537,0.45971,0.60993",\
 "0.11275,0.1233,0.13497,0.16753,0.20463,0.26295,0.34279,0.44881,0.59903",\
 "0.0855,0.09605,0.10773,0.14029,0.17739,0.23571,0.31555,0.42157,0.57179",\
 "0.05547,0.06602,0.07769,0.11026,0.14735,0.20567,0.28552,0.39153,0.54175",\
 "0.00552,0.01607,0.02774,0.06031,0.0974,0.15572,0.23556,0.34158,0.4918",\
 "-0.07025,-0.0597,-0.04803,-0.01546,0.02163,0.07995,0.1598,0.26581,0.41603",\
 "-0.18093,-0.17038,-0.15871,-0.12614,-0.08905,-0.03073,0.04912,0.15513,0.30535",\
 "-0.34144,-0.33089,-0.31922,-0.28666,-0.24956,-0.19124,-0.1114,-0.00538,0.14484");
        }
      }
    }
    }
    bus("eq_rdata") {
      bus_type : eq_rdata;
      direction : output;
      capacitance : 0.0000;
    pin("eq_rdata[0]") {
      direction : output;
      capacitance : 0.1267;
      rise_capacitance : 0.126659;
      rise_capacitance_range (0.126659, 0.126659);
      fall_capacitance : 0.126659;
      fall_capacitance_range (0.126659, 0.126659);
      max_transition : 2.50740;
      max_capacitance : 0.30000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_457) {
 values("3.30761,3.5487,4.08431",\
 "3.35845,3.59955,4.13516",\
 "3.39007,3.63116,4.16677",\
 "3.44265,3.68374,4.21936",\
 "3.5224,3.7635,4.29911",\
 "3.63891,3.88,4.41561",\
 "3.80787,4.04897,4.58458");
        }
        rise_transition(template_458) {
 values("0.80171,1.13783,1.88813");
        }
        cell_fall(template_457) {
 values("3.15339,3.35849,3.81304",\
 "3.20424,3.40933,3.86389",\
 "3.23585,3.44095,3.8955",\
 "3.28844,3.49353,3.94808",\
 "3.36819,3.57329,4.02784",\
 "3.4847,3.68979,4.14434",\
 "3.65366,3.85875,4.31331");
        }
        fall_transition(template_458) {
 values("0.65267,0.9248,1.54136");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_457) {
 values("3.30948,3.55057,4.08619",\
 "3.36033,3.60142,4.13703",\
 "3.39194,3.63303,4.16865",\
 "3.44453,3.68562,4.22123",\
 "3.52428,3.76537,4.30099",\
 "3.64079,3.88188,4.41749",\
 "3.80975,4.05084,4.58646");
        }
        rise_transition(template_458) {
 values("0.80171,1.13783,1.88813");
        }
        cell_fall(template_457) {
 values("3.15527,3.36036,3.81491",\
 "3.20612,3.41121,3.86576",\
 "3.23773,3.44282,3.89737",\
 "3.29031,3.49541,3.94996",\
 "3.37007,3.57516,4.02971",\
 "3.48657,3.69167,4.14622",\
 "3.65554,3.86063,4.31518");
        }
        fall_transition(template_458) {
 values("0.65267,0.9248,1.54136");
        }
      }
    }
    }
    bus("s_axis_tdata") {
      bus_type : s_axis_tdata;
      direction : input;
      capacitance : 0.0000;
    pin("s_axis_tdata[1]") {
      direction : input;
      capacitance : 0.0049;
      rise_capacitance : 0.004864;
      rise_capacitance_range (0.004864, 0.004864);
      fall_capacitance : 0.004765;
      fall_capacitance_range (0.004765, 0.004765);
      max_transition : 2.50733;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_34) {
 values("0.81665,0.80628,0.79482,0.76283,0.72902,0.67547,0.6009,0.49916,0.35621",\
 "0.82791,0.81754,0.80608,0.77409,0.74028,0.68673,0.61216,0.51042,0.36747",\
 "0.83999,0.82963,0.81816,0.78617,0.75237,0.69882,0.62425,0.5225,0.37956",\
 "0.87028,0.85992,0.84845,0.81646,0.78266,0.72911,0.65454,0.5528,0.40985",\
 "0.90383,0.89346,0.882,0.85001,0.8162,0.76265,0.68808,0.58634,0.44339",\
 "0.9598,0.94943,0.93797,0.90598,0.87217,0.81863,0.74405,0.64231,0.49937",\
 "1.0447,1.03433,1.02286,0.99088,0.95707,0.90352,0.82895,0.72721,0.58426",\
 "1.16805,1.15768,1.14622,1.11423,1.08042,1.02688,0.95231,0.85056,0.70762",\
 "1.34566,1.3353,1.32383,1.29184,1.25804,1.20449,1.12992,1.02818,0.88523");
        }
        fall_constraint(template_34) {
 values("0.79402,0.7845,0.77396,0.74455,0.71043,0.65817,0.58635,0.49323,0.37083",\
 "0.80528,0.79576,0.78522,0.75581,0.72169,0.66943,0.59761,0.50449,0.38209",\
 "0.81737,0.80784,0.7973,0.7679,0.73378,0.68152,0.6097,0.51657,0.39417",\
 "0.84766,0.83813,0.82759,0.79819,0.76407,0.71181,0.63999,0.54686,0.42446",\
 "0.8812,0.87168,0.86114,0.83173,0.79761,0.74535,0.67353,0.58041,0.45801",\
 "0.93718,0.92765,0.91711,0.88771,0.85359,0.80132,0.7295,0.63638,0.51398",\
 "1.02207,1.01255,1.00201,0.9726,0.93848,0.88622,0.8144,0.72128,0.59888",\
 "1.14543,1.1359,1.12536,1.09596,1.06184,1.00957,0.93776,0.84463,0.72223",\
 "1.32304,1.31351,1.30297,1.27357,1.23945,1.18719,1.11537,1.02224,0.89984");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_34) {
 values("-0.26758,-0.25612,-0.24345,-0.20809,-0.17073,-0.11155,-0.02913,0.08332,0.24132",\
 "-0.27777,-0.26631,-0.25364,-0.21828,-0.18092,-0.12173,-0.03931,0.07314,0.23113",\
 "-0.28870,-0.27724,-0.26457,-0.22921,-0.19185,-0.13267,-0.05025,0.06220,0.22020",\
 "-0.31610,-0.30465,-0.29198,-0.25662,-0.21926,-0.16007,-0.07765,0.03480,0.19279",\
 "-0.34646,-0.33500,-0.32233,-0.28697,-0.24961,-0.19042,-0.10800,0.00445,0.16244",\
 "-0.39710,-0.38564,-0.37297,-0.33761,-0.30025,-0.24107,-0.15864,-0.04619,0.11180",\
 "-0.47391,-0.46245,-0.44978,-0.41442,-0.37706,-0.31788,-0.23546,-0.12301,0.03499",\
 "-0.58551,-0.57406,-0.56139,-0.52603,-0.48867,-0.42948,-0.34706,-0.23461,-0.07662",\
 "-0.74621,-0.73476,-0.72208,-0.68673,-0.64936,-0.59018,-0.50776,-0.39531,-0.23731");
        }
        fall_constraint(template_34) {
 values("-0.21018,-0.19965,-0.18800,-0.15550,-0.11779,-0.06003,0.01935,0.12228,0.25756",\
 "-0.22037,-0.20984,-0.19819,-0.16569,-0.12798,-0.07021,0.00916,0.11209,0.24737",\
 "-0.23130,-0.22077,-0.20912,-0.17662,-0.13891,-0.08115,-0.00177,0.10116,0.23644",\
 "-0.25870,-0.24818,-0.23653,-0.20403,-0.16632,-0.10855,-0.02917,0.07375,0.20903",\
 "-0.28905,-0.27853,-0.26688,-0.23438,-0.19667,-0.13890,-0.05953,0.04340,0.17868",\
 "-0.33970,-0.32917,-0.31752,-0.28502,-0.24731,-0.18954,-0.11017,-0.00724,0.12804",\
 "-0.41651,-0.40598,-0.39433,-0.36183,-0.32412,-0.26636,-0.18698,-0.08405,0.05123",\
 "-0.52811,-0.51759,-0.50594,-0.47344,-0.43573,-0.37796,-0.29858,-0.19566,-0.06038",\
 "-0.68881,-0.67828,-0.66663,-0.63413,-0.59642,-0.53866,-0.45928,-0.35635,-0.22107");
        }
      }
    }
    pin("s_axis_tdata[0]") {
      direction : input;
      capacitance : 0.0052;
      rise_capacitance : 0.005162;
      rise_capacitance_range (0.005162, 0.005162);
      fall_capacitance : 0.005064;
      fall_capacitance_range (0.005064, 0.005064);
      max_transition : 2.50732;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_36) {
 values("0.8068,0.79645,0.78499,0.75304,0.71926,0.66564,0.59071,0.48818,0.34427",\
 "0.81806,0.80771,0.79625,0.7643,0.73052,0.6769,0.60197,0.49944,0.35553",\
 "0.83014,0.81979,0.80834,0.77638,0.7426,0.68899,0.61405,0.51152,0.36762",\
 "0.86043,0.85008,0.83863,0.80668,0.77289,0.71928,0.64434,0.54181,0.39791",\
 "0.89398,0.88363,0.87217,0.84022,0.80644,0.75282,0.67788,0.57536,0.43145",\
 "0.94995,0.9396,0.92815,0.89619,0.86241,0.8088,0.73386,0.63133,0.48743",\
 "1.03485,1.0245,1.01304,0.98109,0.94731,0.89369,0.81875,0.71623,0.57232",\
 "1.1582,1.14785,1.1364,1.10444,1.07066,1.01705,0.94211,0.83958,0.69568",\
 "1.33581,1.32546,1.31401,1.28206,1.24827,1.19466,1.11972,1.01719,0.87329");
        }
        fall_constraint(template_36) {
 values("0.78577,0.77625,0.76571,0.73631,0.70217,0.64977,0.57762,0.48387,0.35986",\
 "0.79703,0.78751,0.77697,0.74757,0.71343,0.66103,0.58888,0.49513,0.37112",\
 "0.80912,0.79959,0.78905,0.75965,0.72551,0.67312,0.60097,0.50721,0.3832",\
 "0.83941,0.82988,0.81934,0.78994,0.7558,0.70341,0.63126,0.5375,0.41349",\
 "0.87295,0.86343,0.85289,0.82349,0.78934,0.73695,0.6648,0.57105,0.44704",\
 "0.92892,0.9194,0.90886,0.87946,0.84532,0.79293,0.72078,0.62702,0.50301",\
 "1.01382,1.0043,0.99376,0.96436,0.93021,0.87782,0.80567,0.71192,0.58791",\
 "1.13718,1.12765,1.11711,1.08771,1.05357,1.00118,0.92903,0.83527,0.71126",\
 "1.31479,1.30526,1.29472,1.26532,1.23118,1.17879,1.10664,1.01288,0.88887");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_36) {
 values("-0.50669,-0.49524,-0.48259,-0.44727,-0.40993,-0.35067,-0.26785,-0.15453,0.00453",\
 "-0.51687,-0.50543,-0.49277,-0.45746,-0.42012,-0.36086,-0.27803,-0.16472,-0.00566",\
 "-0.52781,-0.51636,-0.50371,-0.46839,-0.43105,-0.37179,-0.28897,-0.17565,-0.01659",\
 "-0.55521,-0.54377,-0.53111,-0.4958,-0.45845,-0.3992,-0.31637,-0.20306,-0.044",\
 "-0.58556,-0.57412,-0.56146,-0.52615,-0.48881,-0.42955,-0.34672,-0.23341,-0.07435",\
 "-0.6362,-0.62476,-0.6121,-0.57679,-0.53945,-0.48019,-0.39736,-0.28405,-0.12499",\
 "-0.71302,-0.70157,-0.68892,-0.6536,-0.61626,-0.557,-0.47418,-0.36086,-0.2018",\
 "-0.82462,-0.81318,-0.80052,-0.76521,-0.72786,-0.66861,-0.58578,-0.47247,-0.31341",\
 "-0.98532,-0.97388,-0.96122,-0.9259,-0.88856,-0.82931,-0.74648,-0.63316,-0.47411");
        }
        fall_constraint(template_36) {
 values("-0.45105,-0.44052,-0.42888,-0.39638,-0.35864,-0.30074,-0.22099,-0.11737,0.01969",\
 "-0.46124,-0.45071,-0.43906,-0.40657,-0.36883,-0.31093,-0.23118,-0.12756,0.0095",\
 "-0.47217,-0.46164,-0.45,-0.4175,-0.37976,-0.32186,-0.24211,-0.13849,-0.00143",\
 "-0.49958,-0.48905,-0.4774,-0.4449,-0.40717,-0.34926,-0.26952,-0.16589,-0.02883",\
 "-0.52993,-0.5194,-0.50775,-0.47525,-0.43752,-0.37961,-0.29987,-0.19624,-0.05919",\
 "-0.58057,-0.57004,-0.55839,-0.5259,-0.48816,-0.43026,-0.35051,-0.24689,-0.10983",\
 "-0.65738,-0.64685,-0.63521,-0.60271,-0.56497,-0.50707,-0.42732,-0.3237,-0.18664",\
 "-0.76899,-0.75846,-0.74681,-0.71431,-0.67658,-0.61867,-0.53893,-0.4353,-0.29824",\
 "-0.92968,-0.91915,-0.90751,-0.87501,-0.83727,-0.77937,-0.69962,-0.596,-0.45894");
        }
      }
    }
    }
  }

}
