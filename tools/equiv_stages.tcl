# gatesyn script: the flow's synthesis once more, keeping its inner stages as hints for eqcheck.
# Words: DESIGN_JSON SOURCE_ROOT PLATFORM_DIR OUT_DIR THREADS STAGES_DIR

# The stages guide the proof and leave the netlist as it was, so the netlist written here must match the
# flow's byte for byte. The make include compares the two before it trusts the hints.
set stages_dir [lindex $argv 5]
rename synthesize synthesize_without_stages
proc synthesize {args} {
  synthesize_without_stages {*}$args -stages $::stages_dir
}

source [file join [file dirname [info script]] synth.tcl]
