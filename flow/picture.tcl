# Picture of a placed or routed cfp layout, from its DEF. Run in openroad with
# QT_QPA_PLATFORM=offscreen and DEF and PNG in the environment.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(DEF)

# Cells and macros only, without wires, grid or tracks
set options {}
foreach {control value} {
  Nets/* false
  Tracks/* false
  Blockages/* false
  Instances/Physical/* false
  Misc/Instances/Names false
  Misc/Instances/Pins false
  {Heat Maps/Placement Density} true
} {
  lappend options -display_option [list $control $value]
}
save_image -width 900 {*}$options $::env(PNG)
