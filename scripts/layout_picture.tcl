# ------------------------------------------------------------------
# layout_picture.tcl
# Small PNG of a placed or routed layout
# ------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef $platform/lef/fake*.lef] {
  read_lef $lef
}

# The DEF is read without its supply nets, whose M8 and M9 mesh hides the rest
read_def $::env(LAYOUT_DEF)
save_image -resolution 0.5 $::env(LAYOUT_PNG)
