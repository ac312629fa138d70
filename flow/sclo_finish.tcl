# The spliced layout becomes the database of release 1.2. The DEF carries no
# don't-touch marks, so those of release 1.1 go back on every cell but the
# two spares that the change uses.
foreach lib $::env(LIB_FILES) { read_liberty $lib }
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

set stream [open $::env(DONT_TOUCH)]
set marked 0
foreach name [split [string trim [read $stream]] \n] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "don't-touch cell $name is missing" }
    $inst setDoNotTouch 1
    incr marked
}
close $stream
puts "ECO: $marked cells don't-touch"

# ANTENNAS
# A diode would be a new cell, so a violation stops the run for a layer
# jump in the routing step.
set violations [check_antennas -report_file $::env(ECO_DIR)/antennas.rpt]
if {$violations > 0} { error "$violations antenna violations on the spliced layout" }

write_db $::env(ECO_OUTPUT_DB)
