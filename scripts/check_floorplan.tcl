# Floorplan and scan check of a placed DEF, from the project root:
#   CHECK_DEF=build/flow/base/srv6_gateway-placed.def [CHECK_UTIL="55 64"] openroad -exit -no_init scripts/check_floorplan.tcl

set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set util_range [expr {[info exists ::env(CHECK_UTIL)] ? $::env(CHECK_UTIL) : "55 64"}]
set failures 0
proc verdict {name ok text} {
  global failures
  puts [format "%-5s %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if {!$ok} { incr failures }
}

# Design
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_2*.lib.gz]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_SS_nldm_220123.lib
}
foreach sram {fakeram_256x64 fakeram_256x128} {
  read_lef $platform/lef/$sram.lef
  read_liberty $platform/lib/NLDM/$sram.lib
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]

# Outline: the requirements fix a die twice as wide as tall, exactly, in database units.
verdict outline [expr {[$die dx] == 2 * [$die dy]}] \
  [format "die %.2f x %.2f um, %.2f um2, width %.4f times the height" [expr {[$die dx] / $unit}] [expr {[$die dy] / $unit}] \
    [expr {[$die dx] * [$die dy] / $unit / $unit}] [expr {[$die dy] ? double([$die dx]) / [$die dy] : 0}]]

# Utilization
# The specification's figure is standard cells (taps and spare cells included, no fill or decap) over
# the core less the SRAM footprints; the figure with the SRAMs counted is printed beside it, and the
# spare cells get a line of their own.
set cell_area 0.0
set macro_area 0.0
set spare_area 0.0
set spare_count 0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $unit / $unit}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
    if {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
      incr spare_count
    }
  }
}
set core_area [expr {[$core dx] * [$core dy] / $unit / $unit}]
set utilization [expr {$core_area > $macro_area ? 100.0 * $cell_area / ($core_area - $macro_area) : 0}]
set with_macros [expr {$core_area > 0 ? 100.0 * ($cell_area + $macro_area) / $core_area : 0}]
lassign $util_range low high
verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f%% of the core less the SRAMs (allowed %s to %s), %.1f%% with the SRAMs; %d cells, %.0f um2 of cells, core %.1f x %.1f um" \
    $utilization $low $high $with_macros [llength $cells] $cell_area [expr {[$core dx] / $unit}] [expr {[$core dy] / $unit}]]

puts [format "NOTE  spare cells        %d cells, %.1f um2, %.2f%% of the cell area, %.2f points of utilization" \
  $spare_count $spare_area [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0}] \
  [expr {$core_area > $macro_area ? 100.0 * $spare_area / ($core_area - $macro_area) : 0}]]

# Macros
set wrong {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MY}} { lappend wrong "[$inst getName] [$inst getOrient]" }
}
verdict macros [expr {[llength $macros] == 36 && ![llength $wrong]}] \
  "[llength $macros] SRAMs, [llength $wrong] in an orientation other than R0 or MY [lrange $wrong 0 2]"

# Keep-outs: no standard cell within the row halo of an SRAM, none outside the core.
set halo [expr {int(round(1.08 * $unit))}]
set near {}
foreach inst $cells {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend near "[$inst getName] outside the core"
    continue
  }
  foreach macro $macros {
    set other [$macro getBBox]
    if {[$box xMax] > [$other xMin] - $halo && [$box xMin] < [$other xMax] + $halo &&
        [$box yMax] > [$other yMin] - $halo && [$box yMin] < [$other yMax] + $halo} {
      lappend near "[$inst getName] by [$macro getName]"
    }
  }
}
verdict keep-outs [expr {![llength $near]}] "[llength $near] cells in a keep-out [lrange $near 0 2]"

# Pins: side and layer by port prefix, and the lanes in order from west to east.
set misplaced {}
set lane_spans {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} continue
  set pin [lindex [$term getBPins] 0]
  if {$pin eq ""} { lappend misplaced "$name unplaced"; continue }
  set box [lindex [$pin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set side [expr {[$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" :
    [$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : "inside"}]
  switch -glob $name {
    hdr_in_* { set want {south {M5 M7}} }
    hdr_out_* { set want {north {M5 M7}} }
    core_clk { set want {south {M5 M7}} }
    default { set want {west {M4 M6}} }
  }
  if {$side ne [lindex $want 0] || $layer ni [lindex $want 1]} { lappend misplaced "$name $side $layer" }
  if {[regexp {^hdr_(in|out)_t(data|user|valid|ready|last)\[(\d+)\]$} $name -> direction field bit]} {
    set width [dict get {data 320 user 64 valid 1 ready 1 last 1} $field]
    if {$direction eq "out" && $field eq "data"} { set width 512 }
    set lane [expr {$bit / $width}]
    dict lappend lane_spans $direction,$lane $x
  }
  if {$name eq "core_clk"} { set clock_x $x }
}
foreach direction {in out} {
  for {set lane 0} {$lane < 3} {incr lane} {
    if {![dict exists $lane_spans $direction,$lane] || ![dict exists $lane_spans $direction,[expr {$lane + 1}]]} continue
    if {[tcl::mathfunc::max {*}[dict get $lane_spans $direction,$lane]] >
        [tcl::mathfunc::min {*}[dict get $lane_spans $direction,[expr {$lane + 1}]]]} {
      lappend misplaced "hdr_${direction} lane $lane overlaps lane [expr {$lane + 1}]"
    }
  }
}
if {[info exists clock_x] && [dict exists $lane_spans in,3] && $clock_x < [tcl::mathfunc::max {*}[dict get $lane_spans in,3]]} {
  lappend misplaced "core_clk west of the last header pins"
}
verdict pins [expr {![llength $misplaced]}] "[llength [$block getBTerms]] pins with the supplies, [llength $misplaced] misplaced [lrange $misplaced 0 2]"

# Routing layers: supply wiring stays on M7 and below, and the flow is set so. Signal wires come later,
# and sign-off's routing check holds them to M7; a routed DEF is refused here.
set top_level [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
set high {}
set routed {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { dict set high [$net getName] [$layer getName] }
    }
  }
  if {[$net getWire] ne "NULL"} { dict set routed [$net getName] 1 }
}
set setting ""
if {[file exists flow/config.mk]} {
  set channel [open flow/config.mk r]
  regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} [read $channel] -> setting
  close $channel
}
verdict layers [expr {![dict size $high] && ![dict size $routed] && $setting eq "M7"}] \
  "MAX_ROUTING_LAYER is '$setting', [dict size $high] supply nets above M7 [lrange [dict keys $high] 0 2], [dict size $routed] nets with signal wires"

# Scan chains
# A chain is traced from scan_in through buffers, inverters and scan inputs to scan_out. Timing repair
# may put an inverter pair on a flop output that also feeds the next scan input. Before stitching there is
# nothing to trace, and the check says so.
proc driven_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found {*}[driven_loads [$out getNet]] }
      }
    } else {
      lappend found [list [[$iterm getMTerm] getName] $inst]
    }
  }
  foreach bterm [$net getBTerms] { lappend found [list port [$bterm getName]] }
  return $found
}
set chains {}
set broken {}
set stitched 0
for {set chain 0} {$chain <= 32} {incr chain} {
  set term [$block findBTerm "scan_in\[$chain\]"]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} { lappend broken "scan_in\[$chain\] missing"; continue }
  set net [$term getNet]
  set flops {}
  while 1 {
    set next {}
    set out {}
    foreach load [driven_loads $net] {
      lassign $load kind object
      if {$kind eq "port" && $object eq "scan_out\[$chain\]"} { set out $object }
      if {$kind eq "SI"} { lappend next $object }
    }
    if {$out ne {}} break
    if {[llength $next] != 1} { break }
    set inst [lindex $next 0]
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL" || [llength $flops] > 100000} break
  }
  if {[llength $flops]} { incr stitched }
  if {$out eq {} && [llength $flops]} { lappend broken "chain $chain breaks after [llength $flops] flops" }
  dict set chains $chain $flops
}
set scan_flops 0
foreach inst $cells { if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops } }
if {!$stitched} {
  puts "NOTE  scan chains       not stitched yet"
} elseif {[catch {read_sdc constraints/func.sdc} message]} {
  verdict "scan chains" 0 "the clocks could not be read: $message"
} else {
  set apb {}
  foreach cell [all_registers -clock apb_clk -cells] { dict set apb [get_full_name $cell] 1 }
  set mixed {}
  set lengths {}
  set in_chains 0
  dict for {chain flops} $chains {
    set kinds {}
    foreach inst $flops { dict set kinds [dict exists $apb [string map {\\ {}} [$inst getName]]] 1 }
    if {[dict size $kinds] > 1 || ($chain == 32) != [dict exists $kinds 1]} { lappend mixed $chain }
    lappend lengths [llength $flops]
    incr in_chains [llength $flops]
  }
  set unbalanced {}
  for {set lane 0} {$lane < 4} {incr lane} {
    set lane_lengths [lrange $lengths [expr {8 * $lane}] [expr {8 * $lane + 7}]]
    if {[tcl::mathfunc::max {*}$lane_lengths] - [tcl::mathfunc::min {*}$lane_lengths] > 1} { lappend unbalanced $lane }
  }
  verdict "scan chains" [expr {$stitched == 33 && ![llength $broken] && ![llength $mixed] && ![llength $unbalanced] && $in_chains == $scan_flops}] \
    "$stitched of 33 chains, $in_chains of $scan_flops scan flops, lengths $lengths; broken [lrange $broken 0 2], mixing clocks [lrange $mixed 0 2], lanes unbalanced $unbalanced"
}

puts [expr {$failures ? "FLOORPLAN CHECK FAIL ($failures)" : "FLOORPLAN CHECK PASS"}]
if {$failures} { exit 1 }
