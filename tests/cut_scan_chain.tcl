# Copy of a stitched database (DESIGN_DB to FAULT_DB) in which the first flop of chain CHAIN loses its
# scan input, named from the chain listing CHAINS_FILE, so the chain listing can be seen to refuse it

read_db $::env(DESIGN_DB)
set block [ord::get_db_block]

set listing [open $::env(CHAINS_FILE) r]
set name {}
while {[gets $listing line] >= 0} {
  lassign $line chain position
  if {$chain == $::env(CHAIN) && $position eq "1"} {
    set name [lindex $line 3]
    break
  }
}
close $listing

set flop [$block findInst $name]
if {$name eq {} || $flop eq "NULL"} { error "cut scan chain: no first flop of chain $::env(CHAIN) in the database" }
[$flop findITerm SI] disconnect
puts "cut scan chain: $name loses its scan input"

write_db $::env(FAULT_DB)
