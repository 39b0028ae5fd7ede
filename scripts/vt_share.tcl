# SLVT share of the standard cells (fill, decap and taps left out). From the project root, on a layout:
#   VT_DEF=build/flow/base/srv6_gateway-final.def openroad -exit -no_init scripts/vt_share.tcl
# Sourced in a layout session that already holds the design, it counts that design.

set share_limit 28.0

if {[info exists ::env(VT_DEF)]} {
  set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
  foreach sram {fakeram_256x64 fakeram_256x128} { read_lef $platform/lef/$sram.lef }
  read_def $::env(VT_DEF)
}

set counts {SLVT 0 LVT 0 RVT 0 other 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  switch -regexp -- [$master getName] {
    {_ASAP7_75t_SL$} { dict incr counts SLVT }
    {_ASAP7_75t_L$} { dict incr counts LVT }
    {_ASAP7_75t_R$} { dict incr counts RVT }
    default { dict incr counts other }
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set share [expr {$total ? 100.0 * [dict get $counts SLVT] / $total : 100.0}]
puts [format "Standard cells %d: SLVT %d, LVT %d, RVT %d, other %d" $total \
  [dict get $counts SLVT] [dict get $counts LVT] [dict get $counts RVT] [dict get $counts other]]
set passed [expr {$total > 0 && $share <= $share_limit}]
puts [format "%-5s SLVT share %.1f%% of the cells (limit %.0f%%)" [expr {$passed ? "PASS" : "FAIL"}] $share $share_limit]
if {!$passed && [info exists ::env(VT_DEF)]} { exit 1 }
