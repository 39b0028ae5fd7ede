# Picture of a layout from its DEF
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] { read_lef $lef }
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(DESIGN_DEF)
# Supply wiring and signal nets would hide the cells.
save_image -resolution 0.25 -display_option {Nets/* false} -display_option {Layers/* false} \
  -display_option {Instances/* true} $::env(PICTURE)
