# pab ECO on the routed database in steps given by ECO_STEP: repair, detailed route of what repair changed, and timing

source flow/load.tcl
set ::clock_tree_built 1
set step $::env(ECO_STEP)
set reports $build_dir/reports

# Report
# A mode's SDC cannot be read over the other's, because OpenSTA neither replaces nor removes an input delay with a
# reference pin. Each mode and database is timed in a session of its own, as the sign-off does. Extraction drops the
# router's patches, so it runs only in these sessions and never ahead of the ECO's detailed route. The first session
# for each database writes the SPEF that the others read.
if {$step eq "report"} {
    set mode $::env(ECO_MODE)
    set stage $::env(ECO_STAGE)
    set database [dict get {before 9_route after 10_eco} $stage]
    set spef $build_dir/10_eco_$stage.spef
    read_db $build_dir/$database.odb
    if {![file exists $spef]} {
        define_process_corner -ext_model_index 0 typical
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $spef
    }
    foreach scene {slow fast} { read_spef -corner $scene $spef }
    read_sdc constraints/pab_$mode.sdc

    # The port loads that the SDC sets are timed wrongly until the parasitics are read again.
    foreach scene {slow fast} { read_spef -corner $scene $spef }

    set slacks {}
    foreach scene {slow fast} {
        foreach {check side} {setup max hold min} {
            lappend slacks [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $scene] $side]}]
        }
    }
    set electrical $reports/10_eco_${stage}_electrical_$mode.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $electrical
    set over [regexp -all {\(VIOLATED\)} [exec cat $electrical]]
    set line [format "%-6s %-7s %10.1f %10.1f %10.1f %10.1f %10d" $mode $stage {*}$slacks $over]
    set summary [open $reports/10_eco_${stage}_$mode.txt w]
    puts $summary $line
    close $summary

    set timing $reports/10_eco_${stage}_timing_$mode.txt
    report_checks -path_delay max -scenes slow -group_path_count 5 -format end > $timing
    report_checks -path_delay min -scenes slow -group_path_count 5 -format end >> $timing
    report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $timing
    report_checks -path_delay min -scenes fast -fields {slew capacitance fanout} -digits 1 >> $timing
    puts $line

    # Setup after the ECO is printed against setup before it, and the report fails where setup is negative.
    if {$stage eq "after"} {
        set before [lrange [exec cat $reports/10_eco_before_$mode.txt] 2 end]
        foreach index {0 2} scene {slow fast} {
            puts [format "%s setup at %s: %.1f ps before the ECO, %.1f ps after" \
                $mode $scene [lindex $before $index] [lindex $slacks $index]]
            if {[lindex $slacks $index] < 0} {
                error [format "%s setup at %s is %.1f ps after the ECO" $mode $scene [lindex $slacks $index]]
            }
        }
    }
    exit
}

# Detailed route
if {$step eq "route"} {
    load_stage 10_1_eco_repair.odb
    set_routing_layers -signal M2-M7 -clock M4-M7

    # Every signal wire is taken out and routed again on the kept guides. A route of only the touched nets stopped
    # in its third pass with DRT-1231 (a pin without an access point) on a cell that the repair had not touched.
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    detailed_route -output_drc $reports/10_eco_drc.rpt -verbose 1
    set violations [drt::detailed_route_num_drvs]

    # ASAP7 has no antenna rules and the platform no diode cell, so the check only shows that it ran.
    check_antennas -report_file $reports/10_eco_antennas.txt
    set summary [open $reports/10_eco_violations.txt a]
    puts $summary "router violations $violations"
    puts $summary "antenna violations [ant::antenna_violation_count]"
    close $summary
    write_db $build_dir/10_eco.odb
    if {$violations > 0} {
        error "detailed route left $violations violations"
    }
    exit
}

if {$step ne "repair"} {
    error "ECO_STEP must be repair, route or report"
}
load_stage 9_route.odb
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
foreach scene {slow fast} { read_spef -corner $scene $build_dir/10_eco_before.spef }
read_sdc constraints/pab_func.sdc
report_worst_slack -max
report_worst_slack -min

# Cells and nets as routed
# Unchanged cells are locked around legalization, and only the nets whose pins changed are routed again.
set routed_cells {}
foreach inst [$block getInsts] {
    dict set routed_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] {
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
    return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}

set routed_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set routed_nets [$net getName] [net_pins $net]
}

global_route -start_incremental

# Slew and capacitance
# A net that repair changes loses its extracted parasitics and is timed without wire until the reroute (EST-0027),
# so the limits get a 20% margin.
repair_design -slew_margin 20 -cap_margin 20 -verbose

# Functional hold at both corners
# Each repair follows a timing report, because repair_timing after a change of constraints can start from the
# previous timing and report no violations.
report_worst_slack -min
repair_timing -hold -hold_margin 5 -verbose

# Shift hold
# The shift constraints time the scan ports and the reset ports against the registers' mean arrival, where the
# functional ones lift their hold checks. They are applied here on top of the functional constraints, which keep the
# tighter setup bound, and the functional constraints are read again afterwards.
set_case_analysis 1 [get_ports {scan_en test_mode}]
unset_path_exceptions -hold -from [get_ports {core_rst_n presetn scan_in[*]}]
unset_path_exceptions -hold -to [get_ports scan_out[*]]
set_input_delay {*}[at_mean_arrival pclk] -min 0 [get_ports {presetn scan_in[0]}]
set_output_delay {*}[at_mean_arrival pclk] -min 0 [get_ports {scan_out[0]}]
set core_inputs [get_ports core_rst_n]
set core_outputs {}
for {set chain 1} {$chain < 10} {incr chain} {
    lappend core_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $core_inputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $core_outputs
report_worst_slack -min
repair_timing -hold -hold_margin 5 -verbose
read_sdc constraints/pab_func.sdc
report_worst_slack -min
repair_timing -hold -hold_margin 5 -verbose
report_worst_slack -max
report_worst_slack -min

# Legalize new and resized cells only
set locked {}
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $routed_cells $name]} {
        lappend moved $inst
    } elseif {[lindex [dict get $routed_cells $name] 0] ne [[$inst getMaster] getName]} {
        lappend moved $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Nets to route again
# A net is rerouted when its pins changed, or when one of its cells was resized or moved by legalization.
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $routed_nets $name] || [dict get $routed_nets $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed_cells $name] && \
        [dict get $routed_cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: [llength $moved] new or resized cells, [dict size $touched] nets to route again"

global_route -end_incremental -congestion_report_file $reports/10_eco_congestion.rpt
set summary [open $reports/10_eco_violations.txt w]
puts $summary "new or resized cells [llength $moved], rerouted nets [dict size $touched]"
close $summary
write_db $build_dir/10_1_eco_repair.odb
