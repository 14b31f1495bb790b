source [file join [file dirname [info script]] .. eco settings.tcl]
