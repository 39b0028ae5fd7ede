# gatesyn script: the ECO's correction cone, mapped to the masters of the spare cells alone.
# Words: CONE_SOURCE CONE_SDC PLATFORM_DIR OUT_NETLIST

lassign $argv source sdc platform_dir out
set libs {}
foreach group {AO INVBUF SIMPLE} {
  lappend libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib.gz]
}
read_liberty {*}$libs

# Every cell but the spares' masters is barred (flow/spares.tcl places them, with the tie cell and flops).
set spare_masters {INVx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AO22x1_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set barred {}
foreach cell [get_lib_cells *] {
  if {[lsearch -exact $spare_masters [get_name $cell]] < 0} { lappend barred [get_name $cell] }
}
set_dont_use $barred

read_slang -top mpls_decode_patch $source
link_design mpls_decode_patch
read_sdc $sdc
synthesize
write_verilog $out
report_cell_usage
