package ifneeded eco 1.0 [list source [file join $dir eco.tcl]]
