foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(LAYOUT_DEF)

# The supply straps would cover the cells and the signal routing.
save_image -width 900 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/Fill\ cell false} \
    $::env(LAYOUT_PNG)
