# LIBRARIES AND DATABASE
foreach library [concat $::env(SLOW_LIBS) $::env(FAST_LIBS)] {
    read_liberty $library
}
read_db $::env(ECO_INPUT_DB)
read_spef -name routed $::env(ECO_SPEF)

# MODES AND SCENES
# Both modes are loaded side by side, since a hold fix in shift mode costs
# setup on the same pins in functional mode.
set ::clock_tree_built 1
source $::env(SIGNOFF_DIR)/sdc.tcl
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIBS) -spef routed
    define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIBS) -spef routed
}

# BEFORE
set tx_ports [get_ports {p0_tx_* p1_tx_*}]
set setup_endpoint [get_pins {u_port1.u_link.u_rx_buffer.out_data_q[29]$_DFFE_PP_/D}]
report_checks -path_delay min -scenes shift_fast -to $tx_ports -format end -group_path_count 8
report_checks -path_delay max -scenes func_slow -to $tx_ports -format end -group_path_count 3
report_checks -path_delay max -scenes func_slow -to $setup_endpoint -fields {capacitance slew}

# ROUTING SETUP
set_routing_layers -signal Metal2-Metal5
source [file join [file dirname [info script]] route_layers.tcl]
remove_fillers
global_route -start_incremental

# TX HOLD IN SHIFT MODE
# A delay cell goes ahead of the output buffer of every TX pin that holds
# with less than the margin at the fast corner. The forwarded clock leaves
# about 1.2 ns of functional setup on these pins, and the cell takes about
# 0.2 ns of it at the slow corner.
set_scene shift_fast
set hold_margin 0.05
set touched_nets {}
set new_cells {}
foreach port $tx_ports {
    set slack [get_property $port slack_min]
    if {$slack >= $hold_margin} {
        continue
    }
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $port] -filter {direction == output}] 0]
    set buffer_input [get_pins [get_full_name [get_cells -of_objects $driver]]/A]
    lappend touched_nets [get_full_name [get_nets -of_objects $buffer_input]]
    set cell [insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $buffer_input \
        -buffer_name tx_hold_delay -net_name tx_hold_net]
    lappend new_cells [get_full_name $cell]
    lappend touched_nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $cell]/X]]]
    puts "TX hold: [get_full_name $port] at [format %.3f $slack] ns gets [get_full_name $cell]"
}
puts "TX hold: [llength $new_cells] delay cells"

# CORE_CLK SETUP INTO THE RX BUFFER
# The inverter on the worst path drives 149 fF with a 0.93 ns slope at the
# slow corner. It is widened in place, which also speeds the other paths
# through it.
set resized {rebuffer20738 sg13g2_inv_4}
foreach {name master} $resized {
    replace_cell $name $master
    lappend new_cells $name
    foreach pin [get_pins -of_objects [get_cells $name]] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            lappend touched_nets [get_full_name $net]
        }
    }
}

# LEGALIZE THE NEW CELLS
# Every other cell is locked, so that only new and resized cells move and
# the rest of the wiring stays valid.
set block [ord::get_db_block]
set movable {}
foreach name $new_cells {
    dict set movable $name 1
}
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $movable [$inst getName]]} {
        continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
global_connect

# REROUTE THE TOUCHED NETS
foreach name [lsort -unique $touched_nets] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -output_drc $::env(ECO_DIR)/route_drc.rpt -droute_end_iter 64 -verbose 1

# ANTENNAS
if {[check_antennas] > 0} {
    repair_antennas
    detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
        -output_drc $::env(ECO_DIR)/route_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $::env(ECO_DIR)/antennas.rpt

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# AFTER
# The new nets carry no parasitics until the layout is extracted again.
report_checks -path_delay min -scenes shift_fast -to $tx_ports -format end -group_path_count 8
report_checks -path_delay max -scenes func_slow -to $tx_ports -format end -group_path_count 3
report_checks -path_delay max -scenes func_slow -to $setup_endpoint -fields {capacitance slew}

write_db $::env(ECO_OUTPUT_DB)
write_def $::env(ECO_DEF)

# EXTRACTION
# The project's own checks read the parasitics beside the database.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file rootname $::env(ECO_OUTPUT_DB)].spef
