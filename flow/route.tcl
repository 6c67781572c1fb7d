# pab routing in two steps given by ROUTE_STEP: global route with repair, and detailed route

source flow/load.tcl
set step $::env(ROUTE_STEP)
set reports $build_dir/reports

# The tree is built, so the SDC propagates the clocks and counts the port budgets from the registers' mean arrival.
set ::clock_tree_built 1

# Timing summary at both corners, as in the tree stage
proc report_stage {file} {
    set report [open $file w]
    foreach {label scene side} {"setup WNS slow" slow max "hold WNS slow" slow min "hold WNS fast" fast min} {
        puts $report [format "%s %.1f ps" $label [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $scene] $side]}]]
    }
    puts $report [format "setup TNS slow %.1f ps" \
        [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]}]]
    close $report
    report_checks -path_delay max -scenes slow -group_path_count 5 -format end >> $file
    report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $file
    report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 1 >> $file
    report_checks -path_delay min -scenes fast -fields {slew capacitance fanout} -digits 1 >> $file
    foreach scene {slow fast} {
        report_clock_skew -setup -scenes $scene >> $file
        report_clock_latency -scenes $scene >> $file
    }
    puts [exec cat $file]
}

if {$step eq "global"} {
    load_stage 7_cts.odb
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    read_sdc constraints/pab_func.sdc

    # Layers
    # M1 carries the cell pins and rails, and M8 and M9 belong to the top level, so signals use M2 to M7 and the
    # tree M4 to M7. The platform's 25% reduction of every layer leaves room for the router's pin access.
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2-M7 0.25

    # Global route
    # Without -allow_congestion the router stops with an error where overflow remains, and its report file names
    # the places.
    file delete $reports/8_grt_congestion.rpt
    set overflow [catch {
        global_route -congestion_iterations 100 -congestion_report_file $reports/8_grt_congestion.rpt -verbose
    } message]
    set summary [open $reports/8_grt_overflow.txt w]
    if {$overflow} {
        set markers 0
        if {[file exists $reports/8_grt_congestion.rpt]} {
            set markers [llength [regexp -all -inline -line {^.*\(.*\).*$} [exec cat $reports/8_grt_congestion.rpt]]]
        }
        puts $summary "overflow yes, $markers markers in 8_grt_congestion.rpt: $message"
        close $summary
        write_db $build_dir/8_grt_failed.odb
        error "global route left overflow: $message"
    }
    puts $summary "overflow 0"
    close $summary

    # Repair on global-route parasitics
    estimate_parasitics -global_routing
    read_sdc constraints/pab_func.sdc
    report_tns -max
    report_worst_slack -max
    report_worst_slack -min
    # Slew and capacitance get 25% margin, because the first routed run's extraction gave the pass_out port buffers'
    # long wires 357 ps of slew, 12% over the 320 ps limit, where this estimate saw none over.
    repair_design -slew_margin 25 -cap_margin 25
    repair_timing -setup -repair_tns 100 -verbose
    unset_case_analysis [get_ports {scan_en test_mode}]

    # Input ports get 15 ps more hold margin. Their paths are one input buffer and a long wire, and in the first
    # routed run extraction took up to 13 ps from the hold slack that this estimate gave them at the fast corner.
    set_input_delay {*}[at_mean_arrival core_clk] -min -15 \
        [get_ports {pass_in[*] pilot_valid pilot_data[*] pilot_stream[*] lock_status[*]}]

    # The scan inputs have no hold check in this mode, but the shift mode times them from the mean arrival like any
    # input, so they get the same here with their false path lifted. Chain 0 holds the pclk registers.
    unset_path_exceptions -hold -from [get_ports scan_in[*]]
    set_input_delay {*}[at_mean_arrival pclk] -min -15 [get_ports {scan_in[0]}]
    for {set chain 1} {$chain < 10} {incr chain} {
        set_input_delay {*}[at_mean_arrival core_clk] -min -15 [get_ports "scan_in\[$chain\]"]
    }
    repair_timing -hold -hold_margin 10 -verbose
    read_sdc constraints/pab_func.sdc

    # Repaired cells are legalized and their nets routed again.
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/8_grt_congestion_incremental.rpt
    check_placement -verbose
    estimate_parasitics -global_routing

    report_stage $reports/8_grt_timing.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_grt_electrical.txt
    write_db $build_dir/8_grt.odb
    exit
}

if {$step ne "detail"} {
    error "ROUTE_STEP must be global or detail"
}
load_stage 8_grt.odb

# Detailed route on the global route's guides, which the database holds, on the same layers
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $reports/9_route_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]

# ASAP7 has no antenna rules, so this only shows that the check ran.
check_antennas -report_file $reports/9_route_antennas.txt

set summary [open $reports/9_route_violations.txt w]
puts $summary "router violations $violations"
puts $summary "antenna violations [ant::antenna_violation_count]"
close $summary

# The database is written ahead of extraction, which drops the router's patches.
write_db $build_dir/9_route.odb

# Timing on extracted parasitics
# The SDC is read again once they are in, so that the port budgets count from the mean arrival as extracted.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/9_route.spef
foreach scene {slow fast} { read_spef -corner $scene $build_dir/9_route.spef }
read_sdc constraints/pab_func.sdc
report_stage $reports/9_route_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/9_route_electrical.txt
