# Extraction of a routed database at the kit's nominal rules, then one SPEF
# per corner with the capacitance scaled as sign-off's corners take it: 12%
# more at the slow corner (max RC) and 12% less at the fast one (min RC),
# with the resistance unchanged.
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(EXTRACT_DEF)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $::env(EXTRACT_DIR)/nominal.spef
write_spef $nominal

foreach {corner scale} {slow 1.12 typ 1.0 fast 0.88} {
    set in [open $nominal]
    set out [open $::env(EXTRACT_DIR)/$corner.spef w]
    set scaled 0
    while {[gets $in line] >= 0} {
        if {!$scaled && [regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> unit name]} {
            set line "*C_UNIT [expr {$unit * $scale}] $name"
            set scaled 1
        }
        puts $out $line
    }
    close $in
    close $out
    if {!$scaled} { utl::error FLW 910 "no *C_UNIT line in $nominal" }
    puts "Extraction: $corner.spef, capacitance x $scale"
}
