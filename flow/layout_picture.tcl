foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(LAYOUT_DEF)

# The supply straps and fill would cover the cells and the signal routing.
set area {}
if {[info exists ::env(LAYOUT_AREA)] && $::env(LAYOUT_AREA) ne ""} {
    set area [list -area $::env(LAYOUT_AREA)]
}
save_image -width 900 {*}$area \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/Fill\ cell false} \
    $::env(LAYOUT_PNG)
