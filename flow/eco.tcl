# pab ECO on the routed database in steps given by ECO_STEP: repair, detailed route of what repair changed, and timing

source flow/load.tcl
source flow/eco_modules.tcl
set ::clock_tree_built 1
set step $::env(ECO_STEP)
set reports $build_dir/reports
set start [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "9_route.odb"}]

# Clock leaf nets to which a functional ECO added flip-flops, routed again with their drivers unchanged
set clock_reroute {}
if {[info exists ::env(ECO_CLOCK_REROUTE)]} {
    set clock_reroute [split [string trim [exec cat $::env(ECO_CLOCK_REROUTE)]] \n]
}

# Whether any of the nets is a signal net that still has its wire
proc has_wired_signal {block nets} {
    foreach net $nets {
        if {![$net isSpecial] && [$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"} { return 1 }
    }
    return 0
}

# Wiring type of every wired signal and clock net
# The database's Tcl interface cannot rewrite a wire's type, so the nets go out to DEF, come back with the type
# changed in their routing statements, and must come back complete.
proc set_wiring_type {block type} {
    global build_dir
    write_def $build_dir/10_eco_wiring.def
    set source [open $build_dir/10_eco_wiring.def]
    set target [open $build_dir/10_eco_wiring_[string tolower $type].def w]
    set in_nets 0
    while {[gets $source line] >= 0} {
        if {!$in_nets} {
            if {[regexp {^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS) } $line]} { puts $target $line }
            if {![string match "NETS *" $line]} continue
            set in_nets 1
        }
        regsub {\+ (ROUTED|FIXED) } $line "+ $type " line
        puts $target $line
        if {[string match "END NETS*" $line]} break
    }
    puts $target "END DESIGN"
    close $source
    close $target

    set wired 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr wired
    }
    read_def -floorplan_initialize $build_dir/10_eco_wiring_[string tolower $type].def
    set typed 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        set decoder [odb::dbWireDecoder]
        $decoder begin [$net getWire]
        $decoder next
        if {[$decoder getWireType] eq $type} { incr typed }
    }
    if {$typed != $wired} { error "$typed of $wired wires came back from DEF with the $type type" }
    file delete $build_dir/10_eco_wiring.def $build_dir/10_eco_wiring_[string tolower $type].def
    return $wired
}

# Markers of the router's check, each as its lines
proc markers {path} {
    set found {}
    set marker {}
    foreach line [split [exec cat $path] \n] {
        set line [string trim $line]
        if {[string match "violation type:*" $line] && [llength $marker]} {
            lappend found $marker
            set marker {}
        }
        if {$line ne ""} { lappend marker $line }
    }
    if {[llength $marker]} { lappend found $marker }
    return $found
}

# Report
# A mode's SDC cannot be read over the other's, because OpenSTA neither replaces nor removes an input delay with a
# reference pin. Each mode and database is timed in a session of its own, as the sign-off does. Extraction drops the
# router's patches, so it runs only in these sessions and never ahead of the ECO's detailed route. The first session
# for each database writes the SPEF that the others read.
if {$step eq "report"} {
    set mode $::env(ECO_MODE)
    set stage $::env(ECO_STAGE)
    set database [dict get [list before [file rootname $start] after 10_eco] $stage]
    set spef $build_dir/10_eco_$stage.spef
    read_db $build_dir/$database.odb
    if {![file exists $spef]} {
        define_process_corner -ext_model_index 0 typical
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $spef
    }

    # The levels of hierarchy that a netlist change's cell names bring, so that the wires of its cells are read
    eco_add_module_levels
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
# Only the nets that the repair touched are routed: they are the ones without a wire. Every other wire, clock nets
# included, is held with the FIXED type. The router neither rips up nor moves a net whose wiring is FIXED, and it
# runs its first passes in incremental mode then, so it does not walk the whole design as it did with nothing held
# (run 012). Held as special wiring instead, the wires hid their corners from the router's check, and new wires
# came closer to them than the corner spacing rules allow (run 016). The wires are ROUTED again afterwards.
if {$step eq "route"} {
    load_stage 10_2_eco_unrouted.odb
    set block [ord::get_db_block]
    set_routing_layers -signal M2-M7 -clock M4-M7

    set routed 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
        if {[$net getSigType] eq "CLOCK" && [$net getName] ni $clock_reroute} {
            error "clock net [$net getName] has no wire"
        }
        if {[$net getITermCount] + [$net getBTermCount] > 1} { incr routed }
    }
    set held [set_wiring_type $block FIXED]
    puts "Wiring held on $held nets; $routed nets to route"

    # A violation against a held wire cannot be repaired by the router, so the route ends after a few passes of
    # repair, and every held net that a remaining violation names is released for the next attempt.
    detailed_route -output_drc $reports/10_eco_drc.rpt -verbose 1 -droute_end_iter 6
    set violations [drt::detailed_route_num_drvs]
    set_wiring_type $block ROUTED

    # ASAP7 has no antenna rules and the platform no diode cell, so the check only shows that it ran.
    check_antennas -report_file $reports/10_eco_antennas.txt
    set summary [open $reports/10_eco_violations.txt a]
    puts $summary "held nets $held, routed nets $routed"
    puts $summary "router violations $violations"
    puts $summary "antenna violations [ant::antenna_violation_count]"
    close $summary
    write_db $build_dir/10_eco.odb
    if {$violations > 0} {
        error "detailed route left $violations violations"
    }
    exit
}

# Check
# The router's own check of the whole routed layout, in a session of its own, against the same check of the start.
# It finds about 960 markers on a layout that the router finished clean (run 014), so only markers that the start
# lacks count. It found the corner spacing misses that the router did not see against special wiring (run 016).
if {$step eq "check"} {
    read_db $build_dir/10_eco.odb
    set_routing_layers -signal M2-M7 -clock M4-M7
    drt::check_drc -output_file $reports/10_eco_check.rpt
    set known {}
    foreach marker [markers $reports/10_eco_check_start.rpt] { dict set known $marker 1 }
    set new_markers [lmap marker [markers $reports/10_eco_check.rpt] {
        if {[dict exists $known $marker]} continue
        set marker
    }]
    set report [open $reports/10_eco_drc.rpt w]
    foreach marker $new_markers { puts $report [join $marker \n] }
    close $report
    set summary [open $reports/10_eco_violations.txt a]
    puts $summary "new markers in the check of the whole layout [llength $new_markers]"
    close $summary
    if {[llength $new_markers] > 0} {
        error "the check of the routed layout found [llength $new_markers] new markers"
    }
    exit
}

# Release
# Two things stop the route: DRT-1231 on a pin that a held wire leaves without access, and violations against held
# wires, which the router cannot move. The signal nets of every cell within 2 um of the named pin, or of the cells
# under a violation and the nets that it names, lose their wires, and the route runs again. Clock nets are never
# released. The router routes no held clock net, so a clock pin without access belongs to a leaf that a revision
# routes again, and its neighbours' signal nets are released as for any other pin.
if {$step eq "release"} {
    read_db $build_dir/10_2_eco_unrouted.odb
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set boxes {}
    set candidates {}

    # Each marker gets a margin of its own, so that one on a held net no longer hides one on a new net alone
    # (run 018). A pin without access, and a marker that names no wired signal net, such as a short against a held
    # clock wire (run 016), get 2 um, because only the neighbours' nets give the router room there.
    if {[info exists ::env(ECO_PIN)]} {
        set pin $::env(ECO_PIN)
        set slash [string last / $pin]
        set name [string range $pin 0 [expr {$slash - 1}]]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
        if {$inst eq "NULL"} { error "no instance for pin $pin" }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$iterm eq "NULL"} { error "no pin [string range $pin [expr {$slash + 1}] end] on [$inst getName]" }
        set net [$iterm getNet]
        if {$net eq "NULL"} { error "pin $pin has no net" }
        if {[$net getSigType] eq "CLOCK" && [$net getName] ni $clock_reroute} {
            error "the router has no access to pin $pin of clock net [$net getName], which it does not route"
        }
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [expr {2 * $units}]]
        set cause "pin $pin"
    } else {
        set report [open $::env(ECO_DRC)]
        set marker_nets {}
        foreach line [split [read $report] \n] {
            if {[regexp {srcs:} $line]} {
                set marker_nets {}
                foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
                    set net [$block findNet $name]
                    if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
                    if {$net ne "NULL"} { lappend marker_nets $net }
                }
            } elseif {[regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} $line -> x0 y0 x1 y1]} {
                set margin [expr {[has_wired_signal $block $marker_nets] ? 0 : 2 * $units}]
                lappend boxes [list {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $units)}}] $margin]
                lappend candidates {*}$marker_nets
                set marker_nets {}
            }
        }
        close $report
        if {[llength $boxes] == 0} { error "no violation read from $::env(ECO_DRC)" }
        set cause "[llength $boxes] violations"
    }

    foreach neighbour [$block getInsts] {
        set other [$neighbour getBBox]
        set near 0
        foreach box $boxes {
            lassign $box x0 y0 x1 y1 margin
            if {[$other xMax] < $x0 - $margin || [$other xMin] > $x1 + $margin} continue
            if {[$other yMax] < $y0 - $margin || [$other yMin] > $y1 + $margin} continue
            set near 1
            break
        }
        if {!$near} continue
        foreach iterm [$neighbour getITerms] {
            if {[$iterm getNet] ne "NULL"} { lappend candidates [$iterm getNet] }
        }
    }

    set released {}
    foreach net $candidates {
        if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        odb::dbWire_destroy $wire
        lappend released [$net getName]
    }
    set summary [open $reports/10_eco_violations.txt a]
    puts $summary "released [llength $released] nets around $cause"
    close $summary
    puts "Released [llength $released] nets around $cause"
    if {[llength $released] == 0} { error "no net to release around $cause" }
    write_db $build_dir/10_2_eco_unrouted.odb
    exit
}

if {$step ne "repair"} {
    error "ECO_STEP must be repair, route, check, release or report"
}
load_stage $start
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
drt::check_drc -output_file $reports/10_eco_check_start.rpt
eco_add_module_levels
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

# Clock tree frozen
# No clock net gets a buffer, and no tree buffer or gate is sized. The registers need no mark, since every scan
# flop is barred from sizing.
set frozen {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    lappend frozen $net
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend frozen [$iterm getInst] }
    }
}
foreach object $frozen { $object setDoNotTouch 1 }

global_route -start_incremental
foreach name $clock_reroute {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} { error "$name is not a clock net" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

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
# functional ones lift their hold checks. Their early side is applied here on top of the functional constraints,
# which keep the tighter setup bound, and the functional constraints are read again afterwards.
set_case_analysis 1 [get_ports {scan_en test_mode}]
unset_path_exceptions -hold -from [get_ports {core_rst_n presetn scan_in[*]}]
unset_path_exceptions -hold -to [get_ports scan_out[*]]
source constraints/pab_shift_ports.sdc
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
foreach object $frozen { $object setDoNotTouch 0 }
dict for {name net} $touched {
    if {[$net getSigType] eq "CLOCK"} { error "the ECO changed the pins or cells of clock net $name" }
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
