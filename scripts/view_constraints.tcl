# A mode's constraints for the hand-off views, with no driving cell on the clock ports

# The timing model counts a clock port's driving cell into every arc (about 25 ps), and the level
# that takes the block brings its own clock driver, so the constraints' set_driving_cell skips the
# clock ports while the file is read. Port budgets count from the mean clock arrival at the registers
# (budgets mean), or from the clock port edge (budgets port) where no register can be referred to.
proc read_view_constraints {sdc {budgets mean}} {
  if {$budgets ni {mean port}} { error "budgets $budgets is neither mean nor port" }
  rename ::set_driving_cell ::set_driving_cell_everywhere
  proc ::set_driving_cell {args} {
    set clock_ports {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    set ports [lmap port [lindex $args end] {
      if {[get_full_name $port] in $clock_ports} continue
      set port
    }]
    ::set_driving_cell_everywhere {*}[lrange $args 0 end-1] $ports
  }

  set ::clock_tree_built [expr {$budgets eq "mean"}]
  set status [catch {read_sdc $sdc} message]
  rename ::set_driving_cell {}
  rename ::set_driving_cell_everywhere ::set_driving_cell
  if {$status} { error $message }
  set_propagated_clock [all_clocks]
}

# Puts a header above a view that a command wrote to PATH.new, and moves it to PATH
proc finish_view {path header} {
  set input [open $path.new]
  set output [open $path w]
  puts $output $header
  fcopy $input $output
  close $input
  close $output
  file delete $path.new
}
