# CLOCK LATENCY AT THE CLK PIN
set clock_latency(slow)    120
set clock_latency(typical) 95
set clock_latency(fast)    75

# FUNCTIONAL PORTS
# Each entry is {min max} in ps from the mean clock arrival at the correlator's registers.
set input_budget(psum_in)  {40 400}
set input_budget(cfg)      {0 444}
set input_budget(det)      {0 444}
set input_budget(reset)    {0 200}
set input_budget(scan)     {0 444}

set output_budget(det)      {-20 444}
set output_budget(status)   {-20 444}
set output_budget(scan)     {-20 444}

# SCAN SHIFT
set shift_input_budget  {0 5000}
set shift_output_budget {-20 5000}
