# Power of the routed layout on the activity of one simulated window
source [file join [file dirname [info script]] read_layout.tcl]
read_saif -scope $::env(SAIF_SCOPE) $::env(SAIF)
report_activity_annotation > $::env(REPORT).annotation
report_power -digits 6 > $::env(REPORT)
