# Verilog netlist of a saved layout stage (DESIGN_DB to NETLIST_FILE), without taps, fill and decap

read_db $::env(DESIGN_DB)

set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST_FILE)
