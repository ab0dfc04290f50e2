# Slack, and slew and capacitance on the global routes
source [file join [file dirname [info script]] slack_report.tcl]
source [file join [file dirname [info script]] electrical_report.tcl]
