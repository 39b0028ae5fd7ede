# After the power grid: pins, the spare cells, then partial placement blockages

source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] blockages.tcl]
