# After global placement: scan stitching, then the pin-face blockages come out

source [file join [file dirname [info script]] scan_stitch.tcl]

# Only the global placer reads the soft blockages, and a DEF cannot carry a blockage that is both soft
# and partial, so they go before any DEF is written.
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {![$blockage isSoft]} continue
  odb::dbBlockage_destroy $blockage
  incr removed
}
puts "Removed $removed soft placement blockages"
