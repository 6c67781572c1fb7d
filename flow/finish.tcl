# pab finishing: fill, supply connections, the final database and DEF, and extracted parasitics

source flow/load.tcl
set ::clock_tree_built 1
load_stage 10_eco_slew.odb
set reports $build_dir/reports

# Fill
# Every free site gets a filler, so the rows' wells and rails run unbroken. The placer fills beside SLVT cells with
# SLVT fillers, to keep the implant layers continuous, so both flavors are given.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose

# Supplies of the new cells
global_connect

# The database and the DEF are written ahead of extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def

# Parasitics for timing, and as a hand-off view
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach scene {slow fast} { read_spef -corner $scene $build_dir/final.spef }
read_sdc constraints/pab_func.sdc

set timing $reports/final_timing.txt
set report [open $timing w]
foreach {label scene side} {"setup WNS slow" slow max "hold WNS slow" slow min "hold WNS fast" fast min} {
    puts $report [format "%s %.1f ps" $label [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $scene] $side]}]]
}
puts $report [format "setup TNS slow %.1f ps" [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]}]]
close $report
report_checks -path_delay max -scenes slow -group_path_count 5 -format end >> $timing
report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $timing
puts [exec cat $timing]
