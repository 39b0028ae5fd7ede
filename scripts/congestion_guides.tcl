# Global route of the placed design for the congestion tables, in a session that saves no database

read_db $::env(PLACED_DB)

# Layer adjustments and routing layers, as the flow sets them
source $::env(FASTROUTE_TCL)

# Clock nets
# They are set aside, because before the tree is built each is a single net of up to a few thousand pins,
# unlike the tree that replaces it. The SRAM models mark their clock pin as a signal, so it is found by name.
set clock_nets 0
foreach net [[ord::get_db_block] getNets] {
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "CLOCK" || ([[$mterm getMaster] isBlock] && [$mterm getName] eq "clk")} {
      $net setSpecial
      incr clock_nets
      break
    }
  }
}
puts "Clock nets set aside: $clock_nets"

# Route and guides
global_route -critical_nets_percentage 0 -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $::env(CONGESTION_REPORT)
write_guides $::env(GUIDE_FILE)
