foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(EXTRA_LEF_FILES)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# cells, macros, pins and wires up to M7; rails, vias and the top's dense M8
# and M9 straps would hide them
set hidden {}
foreach layer {M1 M2 M3 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend hidden -display_option [list Layers/$layer false]
}
lappend hidden -display_option {Instances/Physical/* false}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$hidden $::env(IMAGE_FILE)
