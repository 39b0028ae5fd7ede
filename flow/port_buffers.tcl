# Port buffers held through the setup repair after placement
# That repair removes buffers and inverters as one of its moves, and once left hdr_in_tvalid[0] on two
# gates with no buffer. Its script takes no option to skip the move, so the cells that stand alone
# between a port and the logic are marked dont_touch before the repair (first call) and released
# after it (second call).

if {![info exists ::held_port_buffers]} {
  set ::held_port_buffers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      lappend ::held_port_buffers $inst
    }
  }
  puts "Port buffers held: [llength $::held_port_buffers]"
} else {
  foreach inst $::held_port_buffers {
    $inst setDoNotTouch 0
  }
  puts "Port buffers released: [llength $::held_port_buffers]"
}
