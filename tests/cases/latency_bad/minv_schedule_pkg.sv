package minv_schedule_pkg;

  localparam int MULTIPLIERS = 6;
  localparam int INTERVAL = 22;
  localparam int LATENCY = 81;

endpackage
