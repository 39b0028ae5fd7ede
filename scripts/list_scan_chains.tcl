# Scan chains of a stitched database, traced from each scan_in port to its scan_out port.
# Reads DESIGN_DB and writes CHAINS_FILE: one line a flop (chain, position from 1, inversions from the
# scan_in port to its output, instance), then one line a chain for the port (chain, out, inversions, port).

read_db $::env(DESIGN_DB)
set block [ord::get_db_block]

# Buffers and inverters that may sit on a scan link after repair or hold fixing
proc link_kind {master} {
  if {[regexp {^(BUF|HB)} $master]} { return buffer }
  if {[regexp {^INV} $master]} { return inverter }
  return other
}

# Every scan input and scan_out port reached from a net through buffers and inverters, with the
# inversions on the way. Functional fanout ends at its first other cell.
proc scan_sinks {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen [dict create [$net getName] 1]
  while {[llength $queue]} {
    set queue [lassign $queue head]
    lassign $head current parity
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]]} {
        lappend found [list port [$bterm getName] $parity]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
        lappend found [list flop $inst $parity]
        continue
      }
      set kind [link_kind $master]
      if {$kind eq "other"} continue
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal]} continue
        set next [$output getNet]
        if {$next eq "NULL" || [dict exists $seen [$next getName]]} continue
        dict set seen [$next getName] 1
        lappend queue [list $next [expr {$parity ^ ($kind eq "inverter")}]]
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
}

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} { incr chains }
if {$chains == 0} { error "scan chains: the design has no scan_in port" }

set listing [open $::env(CHAINS_FILE) w]
set on_chains [dict create]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$net eq "NULL"} { error "scan chains: scan_in\[$chain\] is not connected" }
  set parity 0
  set position 0
  while 1 {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      set where [expr {$position ? "after position $position" : "at its scan_in port"}]
      error "scan chains: chain $chain $where reaches [llength $sinks] scan inputs or ports: $sinks"
    }
    lassign [lindex $sinks 0] kind object steps
    set parity [expr {$parity ^ $steps}]
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} { error "scan chains: chain $chain ends at $object" }
      puts $listing "$chain out $parity $object"
      break
    }
    set name [$object getName]
    if {[dict exists $on_chains $name]} { error "scan chains: $name is reached twice, from chain $chain" }
    dict set on_chains $name $chain
    incr position
    # The scan flop has only an inverted output.
    set parity [expr {$parity ^ 1}]
    puts $listing "$chain $position $parity [string map {\\ {}} $name]"
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} { error "scan chains: $name drives nothing, in chain $chain" }
  }
  lappend lengths $position
}
close $listing

if {[dict size $on_chains] != $scan_flops} {
  error "scan chains: [dict size $on_chains] of $scan_flops scan flops lie on the chains"
}
puts "Scan chains: $chains, $scan_flops flops, lengths $lengths"
