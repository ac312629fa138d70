# Layer RC for the flow's estimates: the platform's wire values, with the
# cut resistances of the kit's technology LEF (20 ohm for Via1 to Via4,
# 4 ohm for TopVia1, 2.2 ohm for TopVia2). The platform sets them ten times
# lower, so that estimates read long nets faster than extraction does: 11
# nets repaired to 0.51 ns read up to 0.80 ns after routing.
source $::env(PLATFORM_DIR)/setRC.tcl
foreach {layer resistance} {Via1 20.0e-3 Via2 20.0e-3 Via3 20.0e-3 Via4 20.0e-3 TopVia1 4.0e-3 TopVia2 2.2e-3} {
    set_layer_rc -via $layer -resistance $resistance
}
