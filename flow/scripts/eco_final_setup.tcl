# ECO final report setup

source [file join [file dirname [info script]] top_final_setup.tcl]
source [file join [file dirname [info script]] eco_report_scopes.tcl]
