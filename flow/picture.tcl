# Picture of a placed or routed cfp layout, from its DEF. Run in openroad with
# QT_QPA_PLATFORM=offscreen and DEF and PNG in the environment.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(DEF)

# Cells and macros with the placement density, or the routed signal wires
# when ROUTED is set, without the grid, tracks or blockages
set routed [expr {[info exists ::env(ROUTED)] && $::env(ROUTED)}]
set options {}
foreach {control value} [list \
  Nets/* $routed \
  Nets/Power false \
  Nets/Ground false \
  Tracks/* false \
  Blockages/* false \
  Instances/Physical/* false \
  Misc/Instances/Names false \
  Misc/Instances/Pins false \
  {Heat Maps/Placement Density} [expr {!$routed}]] {
  lappend options -display_option [list $control $value]
}
set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 900}]
save_image -width $width {*}$options $::env(PNG)
