set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(TOP_SLICE_LEF)
read_def $::env(TOP_IMAGE_DEF)

# The rails and the top's own M5 and M6 straps would cover everything else, so they stay out of the
# picture. The floorplan shows the M7 straps and the mesh. The placed design shows its cells, which are
# drawn only at 0.1 um a pixel or finer. The routed design shows its signal wires on every layer, without
# the supply nets and the fillers.
set options {}
if { $::env(TOP_IMAGE_POWER) eq "routed" } {
  lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} -width 3000
} else {
  foreach layer {M1 M2 M5 M6} {
    lappend options -display_option [list Layers/$layer false]
  }
  if { $::env(TOP_IMAGE_POWER) } {
    lappend options -display_option {Instances/Physical/* false} -width 2000
  } else {
    lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false} -resolution 0.1
  }
}
# A window in microns, x0 y0 x1 y1, where TOP_IMAGE_AREA gives one.
if { [info exists ::env(TOP_IMAGE_AREA)] && $::env(TOP_IMAGE_AREA) ne "" } {
  lappend options -area $::env(TOP_IMAGE_AREA)
}
save_image {*}$options $::env(TOP_IMAGE)
