# CLOCK LATENCY AT THE CLK PIN
set clock_latency(slow)    250
set clock_latency(typical) 200
set clock_latency(fast)    150

# FUNCTIONAL PORTS
# Each entry is {min max} in ps from the mean clock arrival at the slice's registers.
set input_budget(tone)     {0 380}
set input_budget(tone_data) {-15 380}
set input_budget(psum_in)  {40 400}
set input_budget(cfg)      {0 444}
set input_budget(strap)    {0 444}
set input_budget(reset)    {0 200}
set input_budget(scan)     {0 444}

set output_budget(psum_out) {-60 500}
set output_budget(status)   {-20 444}
set output_budget(scan)     {-20 444}

# SCAN SHIFT
set shift_input_budget  {0 5000}
set shift_tone_data_budget {-15 5000}
set shift_output_budget {-20 5000}
