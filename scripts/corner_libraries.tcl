# Liberty of one corner (SS, TT or FF) for the standalone reports and the timing views

# The platform holds two FF views of the RVT SIMPLE cells, so every file is named by its date, and
# these are the dates that the layout flow reads.
proc read_corner_libraries {platform corner} {
  if {$corner ni {SS TT FF}} { error "corner $corner is none of SS, TT and FF" }
  foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      set name $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib
      read_liberty [expr {[file exists $name.gz] ? "$name.gz" : $name}]
    }
  }

  # The SRAMs have typical views only, and serve at every corner under the constraints' 10% derate.
  foreach sram {fakeram_256x64 fakeram_256x128} {
    read_liberty $platform/lib/NLDM/$sram.lib
  }
}

proc read_layout_lefs {platform} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach sram {fakeram_256x64 fakeram_256x128} {
    read_lef $platform/lef/$sram.lef
  }
}
