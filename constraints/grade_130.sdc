set clock_period 7.692
