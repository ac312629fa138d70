# The spliced layout becomes the database of release 2.1, with the
# don't-touch marks of release 2.0 set again.
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

set stream [open $::env(DONT_TOUCH)]
set marked 0
foreach name [split [string trim [read $stream]] \n] {
    if {$name eq ""} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "don't-touch cell $name is missing" }
    $inst setDoNotTouch 1
    incr marked
}
close $stream
puts "ECO: $marked cells don't-touch"

# ANTENNAS
# A diode would be a new cell, so a violation stops the run.
set violations [check_antennas -report_file $::env(ECO_DIR)/antennas.rpt]
if {$violations > 0} { error "$violations antenna violations on the spliced layout" }
check_placement -verbose

write_db $::env(ECO_OUTPUT_DB)
write_verilog $::env(ECO_NETLIST)
