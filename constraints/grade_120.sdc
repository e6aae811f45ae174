set clock_period 8.333
