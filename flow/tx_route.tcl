# Scratch session on the edited layout: every net but the touched ones holds
# its wiring as special wiring, which the routers treat as fixed shapes, so
# that only the touched nets are routed. Their wiring is then taken into the
# edited DEF by the splice step.
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(EDIT_DEF)
set block [ord::get_db_block]

set touched {}
set stream [open $::env(TOUCHED_NETS)]
foreach name [split [string trim [read $stream]] \n] { dict set touched $name 1 }
close $stream

# HELD WIRING
set held 0
set shapes 0
set patches 0
set item [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[dict exists $touched [$net getName]] || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    $item begin $wire
    while {[$item next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            if {[$shape getTechVia] ne "NULL"} {
                odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getVia] $x $y NONE
            }
        } elseif {[$shape getDX] % 2 && [$shape getDY] % 2} {
            # A special wire needs an even width, so an odd patch is held
            # one unit wider.
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [expr {[$shape xMax] + 1}] [$shape yMax] NONE
            incr patches
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "ECO: $held nets held as special wiring, $shapes shapes, $patches of them odd patches held one unit wider"

# ROUTING
set_routing_layers -signal Metal2-$::env(TOP_LAYER)
source [file join $::env(FLOW_DIR) route_layers.tcl]
global_route -verbose
detailed_route -bottom_routing_layer Metal2 -top_routing_layer $::env(TOP_LAYER) \
    -output_drc $::env(ECO_DIR)/route_drc.rpt -droute_end_iter 64 -verbose 1

set unrouted {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "touched net $name is missing" }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} { lappend unrouted $name }
}
if {[llength $unrouted]} { error "touched nets left unrouted: $unrouted" }
check_antennas -report_file $::env(ECO_DIR)/antennas_route.rpt
write_def $::env(ROUTED_DEF)
