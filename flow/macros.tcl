# SRAM placement: 14 columns three slots high, each lane in the columns above its header pins.

source [file join [file dirname [info script]] columns.tcl]

# Slots of lanes 0 and 1 as {column slot}, bottom slot 0. Lanes 3 and 2 mirror them about the centre.
# VNI ways sit lowest, next to the hashes in the south band, the class map (two slots) and the SID banks
# above them, next to the assembler in the north band.
set slots {
  0 {vni {{0 0} {1 0} {2 0} {3 0}} class {{1 1}} sid {{0 1} {0 2} {2 1} {2 2}}}
  1 {vni {{4 0} {5 0} {6 0} {3 1}} class {{5 1}} sid {{4 1} {4 2} {6 1} {6 2}}}
}
dict set slots 3 [dict map {table places} [dict get $slots 0] { lmap place $places { list [expr {13 - [lindex $place 0]}] [lindex $place 1] } }]
dict set slots 2 [dict map {table places} [dict get $slots 1] { lmap place $places { list [expr {13 - [lindex $place 0]}] [lindex $place 1] } }]

# Find the macros by master and by the lane and table in their names. The separator between levels
# depends on synthesis, and the database may escape the brackets.
set patterns {
  vni   {fakeram_256x64  {g_lane\[(\d+)\][./]u_lane[./]g_vni\[(\d+)\][./]u_vni_ram[./]u_macro$}}
  class {fakeram_256x128 {g_lane\[(\d+)\][./]u_lane[./](u_class_ram)[./]u_macro$}}
  sid   {fakeram_256x64  {g_lane\[(\d+)\][./]u_lane[./]g_sid\[(\d+)\][./]u_sid_ram[./]u_macro$}}
}
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  foreach {table rule} $patterns {
    lassign $rule wanted pattern
    if {$master ne $wanted || ![regexp $pattern $name -> lane index]} continue
    set index [expr {$table eq "class" ? 0 : $index}]
    lassign [lindex [dict get $slots $lane $table] $index] column slot
    place_macro -macro_name [$inst getName] -location [list [columns::left $column] [columns::slot_bottom $slot]] \
      -orientation [columns::orientation $column] -exact -allow_overlap
    $inst setPlacementStatus FIRM
    incr placed
  }
}

if {$placed != 36} {
  error "macro placement: found $placed of the 36 SRAMs by name"
}

# Back-to-back columns abut, so place_macro takes overlapping halos; real overlaps are caught here.
set boxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach other $boxes {
    lassign $other name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      error "macro placement: [$inst getName] overlaps $name"
    }
  }
  lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "Placed $placed SRAMs, channels [format %.2f [columns::channel]] um wide"
