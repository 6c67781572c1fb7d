# pab ECO revisions: drivers of routed nets over the slew limit take a stronger drive of their cell, and hold
# misses that the routed parasitics show get buffers
#
# The ECO repair times the nets that it routes again without wire, so an unchanged driver that gained far new loads
# can come out of the route over the limit (run 024: an INVx1 of u_capture at 381 ps against 320). Each such driver
# takes the smallest drive of its family and threshold voltage that keeps every pin of its nets under 80% of the
# limit with the routed parasitics. The same repair saw the clock leaves that gained new flip-flops without their
# wires, so a new flip-flop at the far end of its leaf can miss hold once routed (run 026: -10.4 ps at FF on the
# scan path into u_fit/u_qualify/count[0]); both modes' hold is repaired again with the routed parasitics. The
# sized and new cells are legalized with every other cell locked, and their nets lose their wires for another ECO
# route. Nothing is written when no pin is over and no hold path misses.

source flow/load.tcl
source flow/eco_modules.tcl
set ::clock_tree_built 1
set reports $build_dir/reports
read_db $::env(ECO_DRIVE_FROM)
eco_add_module_levels
foreach scene {slow fast} { read_spef -corner $scene $::env(ECO_DRIVE_SPEF) }
read_sdc constraints/pab_func.sdc
foreach scene {slow fast} { read_spef -corner $scene $::env(ECO_DRIVE_SPEF) }
set block [ord::get_db_block]

proc slew_violators {} {
    global reports
    report_check_types -max_slew -violators -digits 1 > $reports/10_eco_drive_check.txt
    set pins {}
    foreach line [split [exec cat $reports/10_eco_drive_check.txt] \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)} $line -> pin slew]} {
            lappend pins $pin $slew
        } elseif {[regexp {VIOLATED} $line]} {
            error "cannot read the slew report line '$line'"
        }
    }
    return $pins
}

proc driver_of {pin} {
    set net [get_nets -of_objects [get_pins $pin]]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} { error "net of $pin has no single cell driver" }
    return [sta::sta_to_db_inst [get_cells -of_objects $driver]]
}

# Drivers over the limit
set summary [open $reports/10_eco_drive.txt w]
set drivers {}
foreach {pin slew} [slew_violators] {
    set inst [driver_of $pin]
    puts $summary "over: $pin $slew ps, driver [$inst getName] [[$inst getMaster] getName]"
    if {$inst ni $drivers} { lappend drivers $inst }
}
if {[llength $drivers] == 0} {
    puts $summary "no pin over the slew limit"
}

# Drives of a cell's family, weakest first
proc stronger {master} {
    if {![regexp {^([A-Z0-9]+)x(\d+)(p\d+)?_ASAP7_75t_(L|SL|R)$} $master -> family whole fraction vt]} {
        error "cannot read the drive of $master"
    }
    set own [expr {$whole + ($fraction eq "" ? 0 : "0.[string range $fraction 1 end]")}]
    set found {}
    foreach library [[ord::get_db] getLibs] {
        foreach candidate [$library getMasters] {
            set name [$candidate getName]
            if {![regexp "^${family}x(\\d+)(p\\d+)?_ASAP7_75t_${vt}\$" $name -> other_whole other_fraction]} continue
            # Fractional drives below x2 crowd the pins and are barred from the flow.
            if {$other_fraction ne ""} continue
            if {$other_whole <= $own} continue
            lappend found [list $other_whole $name]
        }
    }
    return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# The margin covers the new route of the sized cell's nets.
set_max_transition 256 [current_design]
set sized {}
foreach inst $drivers {
    set original [[$inst getMaster] getName]
    set chosen ""
    foreach name [stronger $original] {
        $inst swapMaster [[ord::get_db] findMaster $name]
        set left 0
        foreach {pin slew} [slew_violators] {
            if {[driver_of $pin] eq $inst} { incr left }
            set cell [get_cells -quiet -of_objects [get_pins $pin]]
            if {$cell ne "" && [sta::sta_to_db_inst $cell] eq $inst} { incr left }
        }
        if {$left == 0} {
            set chosen $name
            break
        }
    }
    if {$chosen eq ""} { error "no drive of $original keeps the nets of [$inst getName] under the margin" }
    lappend sized $inst
    puts $summary "sized: [$inst getName] $original to $chosen"
}

# Hold in both modes, with the routed parasitics
# As in the ECO stage's repair: the clock tree is not touched, the shift constraints' early side is applied on top
# of the functional ones, and each repair follows a timing report. The nets that the repair changes are timed with
# the platform's wire estimate until the route.
# The global route follows the repair from here, as in the ECO stage, so that the new nets get guides.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
source $platform_dir/setRC.tcl
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { [$iterm getInst] setDoNotTouch 1 }
    }
}
set before_hold [dict create]
foreach inst [$block getInsts] { dict set before_hold [$inst getName] 1 }
proc hold_ps {} {
    return [format "SS %.1f, FF %.1f ps" [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] min]}] \
        [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]]
}
puts $summary "func hold before: [hold_ps]"
repair_timing -hold -hold_margin 5 -verbose
set_case_analysis 1 [get_ports {scan_en test_mode}]
unset_path_exceptions -hold -from [get_ports {core_rst_n presetn scan_in[*]}]
unset_path_exceptions -hold -to [get_ports scan_out[*]]
source constraints/pab_shift_ports.sdc
puts $summary "shift hold before: [hold_ps]"
repair_timing -hold -hold_margin 5 -verbose
puts $summary "shift hold after: [hold_ps]"
read_sdc constraints/pab_func.sdc
repair_timing -hold -hold_margin 5 -verbose
puts $summary "func hold after: [hold_ps]"
foreach inst [$block getInsts] {
    if {[dict exists $before_hold [$inst getName]]} continue
    lappend sized $inst
    puts $summary "hold buffer: [$inst getName] [[$inst getMaster] getName]"
}
if {[llength $sized] == 0} {
    global_route -end_incremental
    puts $summary "nothing to size or buffer"
    close $summary
    puts [exec cat $reports/10_eco_drive.txt]
    exit
}

# Legalize the sized and new cells only
set locked {}
foreach inst [$block getInsts] {
    if {$inst in $sized || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Nets to route again
set unwired {}
foreach inst $sized {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$net getSigType] eq "CLOCK"} { error "sized cell [$inst getName] is on clock net [$net getName]" }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        if {[$net getName] ni $unwired} { lappend unwired [$net getName] }
    }
}
global_route -end_incremental
foreach name $unwired {
    if {[llength [[$block findNet $name] getGuides]] == 0} { error "net $name has no guides for the route" }
}
foreach inst $sized {
    puts $summary "placed: [$inst getName] at [lmap value [$inst getLocation] {expr {$value / 1000.0}}]"
}
puts $summary "drivers sized [llength $drivers], hold buffers [expr {[llength $sized] - [llength $drivers]}], nets to route again [llength $unwired]"
close $summary
puts [exec cat $reports/10_eco_drive.txt]
write_db $build_dir/10_2_eco_unrouted.odb
