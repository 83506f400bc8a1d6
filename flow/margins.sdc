# CLOCK CROSSING HOLD
# Hold between clk and cfg_clk read 15 ps better in the flow than extracted at FF in run r3, so the flow repairs
# those paths against 15 ps more uncertainty than sign-off uses.
set_clock_uncertainty -hold 43 -from [get_clocks clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -hold 43 -from [get_clocks cfg_clk] -to [get_clocks clk]
