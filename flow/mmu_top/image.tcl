foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(EXTRA_LEF_FILES)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# outlines, M6 and M7 straps; rails and the grid above M7 would hide the partitions
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M8 M9 Pad} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 0.4 {*}$hidden -display_option {Instances/Physical/* false} $::env(IMAGE_FILE)
