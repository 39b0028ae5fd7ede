# Scan flop swap after the floorplan: every DFFHQN becomes the SDFH of the same drive and flavour.

set block [ord::get_db_block]
set db [ord::get_db]

set enable_term [$block findBTerm scan_en]
set enable_net [$enable_term getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_term connect $enable_net
}

set swapped 0
set left {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
    # swapMaster refuses cells with more pins, so the flop is made anew under its own name.
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $master $inst_name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} $name]} {
    lappend left "[$inst getName] ($name)"
  }
}

# A register that is left unswapped would drop out of the chains without a word.
if {[llength $left]} {
  error "scan swap: [llength $left] registers have no scan twin, such as [lrange $left 0 4]"
}
puts "Swapped $swapped flops for scan flops"
