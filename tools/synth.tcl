lassign $argv out_dir sdc
set sources [lrange $argv 2 end]
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The slow corner comes first because the first file sets the units, and
# the SRAM views come last.
read_liberty -dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp} \
    $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
    $sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef \
    $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
    $sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef

# DESIGN RULES
# Registers keep their source names and polarity, so that the equivalence
# check and the sign-off register check can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -cells sg13g2_slgcp_1
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

read_rtl -top $::env(SYNTH_TOP) {*}$sources
link_design $::env(SYNTH_TOP)
read_sdc -read_dir $::env(SIGNOFF_DIR) $sdc

file mkdir $out_dir/stages
synthesize -stages $out_dir/stages
write_hints $out_dir/stages

write_netlist $out_dir/$::env(SYNTH_TOP).v
report_cell_usage -flat > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
