foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(EXTRA_LEF_FILES)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# cells, macros, blockages and pins only; supply nets on every layer and the
# signal wiring would cover the cells at this scale
set shown {}
lappend shown -display_option {Nets/Power false} -display_option {Nets/Ground false}
lappend shown -display_option [list "Shape Types/Routing/*" false]
lappend shown -display_option {Instances/Physical/* false}

# cells are drawn even where they are smaller than a pixel, so that the
# placed area shows
lappend shown -display_option [list "Misc/Detailed view" true]
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$shown $::env(IMAGE_FILE)
