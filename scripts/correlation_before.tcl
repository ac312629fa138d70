# The timing setup that the ECO stage used before the flow was correlated
# with sign-off: both modes and both corners in one session, and one
# nominal SPEF from the place-and-route tool's own extraction for every
# scene. Writes each scene's slack on the endpoints listed in ENDPOINT_LIST
# (mode, corner, side, pin per line), for the correlation record.
foreach library [concat $::env(SLOW_LIBS) $::env(FAST_LIBS)] { read_liberty $library }
read_db $::env(TIMING_DB)
read_spef -name routed $::env(TIMING_SPEF)
set ::clock_tree_built 1
source $::env(SIGNOFF_DIR)/sdc.tcl
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIBS) -spef routed
    define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIBS) -spef routed
}
set in [open $::env(ENDPOINT_LIST)]
set out [open $::env(BEFORE_TABLE) w]
while {[gets $in line] >= 0} {
    lassign [split $line \t] mode corner side pin
    set_scene ${mode}_$corner
    set object [expr {[llength [get_ports -quiet $pin]] ? [get_ports $pin] : [get_pins $pin]}]
    set slack [get_property $object [expr {$side eq "setup" ? "slack_max" : "slack_min"}]]
    puts $out [join [list $mode $corner $side $pin [format %.4f $slack]] \t]
}
close $in
close $out
