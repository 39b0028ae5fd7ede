# Picture of one lane after ECO 1: the spare cells that it uses and the nets that it made, highlighted
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] { read_lef $lef }
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(DESIGN_DEF)

set block [ord::get_db_block]
set used {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [string match eco1_* [[$iterm getNet] getName]]} {
      lappend used [$inst getName]
      break
    }
  }
}
puts "picture: [llength $used] spare cells in use"

foreach name $used { select -type Inst -name $name -highlight 0 }
select -type Net -name eco1_* -highlight 1

lassign $::env(PICTURE_AREA) x0 y0 x1 y1
save_image -area [list $x0 $y0 $x1 $y1] -resolution $::env(PICTURE_RESOLUTION) -display_option {Nets/Signal false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Clock false} \
  $::env(PICTURE)
