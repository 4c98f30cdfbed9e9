foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(EXTRA_LEF_FILES)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# cells, macros, pins and the upper grid; rails and low vias hide the cells
set hidden {}
foreach layer {M1 M2 M3 V1 V2 V3 V4 V5} {
  lappend hidden -display_option [list Layers/$layer false]
}
lappend hidden -display_option {Instances/Physical/* false}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$hidden $::env(IMAGE_FILE)
