# After the power grid: pins, then the spare cells

source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] spares.tcl]
