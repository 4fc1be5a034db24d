# ECO stage report

source [file join [file dirname [info script]] eco_report_scopes.tcl]
source [file join [file dirname [info script]] top_stage_report.tcl]
