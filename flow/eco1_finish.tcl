# ECO 1: the spliced design back into a database, with the router's markers
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] { read_lef $lef }
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(ECO_DEF)
source $::env(ECO_RULES_TCL)
set_thread_count $::env(ECO_THREADS)
source $::env(ECO_WIRING_TCL)
drt::check_drc -output_file $::env(ECO_DRC_REPORT)
write_db $::env(ECO_DB)
