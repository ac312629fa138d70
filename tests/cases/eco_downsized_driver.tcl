# Deliberate fault: the widest driver on the worst functional setup path at
# the slow corner is swapped for the X1 cell of its family, as a careless
# hand edit of a routed database would leave it.
set path [lindex [sta::find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
set widest ""
set widest_drive 0
foreach pin [[$path path] pins] {
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output" || [sta::is_clock $pin]} continue
    set cell [$pin instance]
    set master [get_property $cell ref_name]
    if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> family drive]} continue
    if {$drive > $widest_drive && [llength [get_lib_cells -quiet ${family}_1]]} {
        set widest $cell
        set widest_drive $drive
        set widest_family $family
    }
}
if {$widest eq ""} { error "no driver to downsize on the worst path" }
puts "Planted: [get_full_name $widest] from [get_property $widest ref_name] to ${widest_family}_1"
replace_cell $widest ${widest_family}_1
