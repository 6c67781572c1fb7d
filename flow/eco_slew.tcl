# pab ECO, last step: the driver of a net still over the slew limit after the ECO route takes its cell's SLVT flavour

source flow/load.tcl
set ::clock_tree_built 1
set reports $build_dir/reports
set mode $::env(ECO_MODE)

# A released net that the route took along another path can come out over the limit (run 018: an INVx1 of the
# pass-through outputs on 87 um of wire, 331 ps at SS). The flavours of a cell share their layout and differ only in
# the implant, so the swap needs no new wiring, and a second route of the whole loop is avoided.
set from [expr {[info exists ::env(ECO_SLEW_FROM)] ? $::env(ECO_SLEW_FROM) : "10_eco"}]
read_db $build_dir/[expr {$mode eq "func" ? $from : "10_eco_slew"}].odb
foreach scene {slow fast} { read_spef -corner $scene $build_dir/${from}_after.spef }
read_sdc constraints/pab_$mode.sdc
foreach scene {slow fast} { read_spef -corner $scene $build_dir/${from}_after.spef }

proc slew_violators {} {
    global reports
    report_check_types -max_slew -violators -digits 1 > $reports/10_eco_slew_check.txt
    set pins {}
    foreach line [split [exec cat $reports/10_eco_slew_check.txt] \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)} $line -> pin slew]} {
            lappend pins $pin $slew
        }
    }
    return $pins
}

# Drivers
set block [ord::get_db_block]
set summary [open $reports/10_eco_slew_$mode.txt w]
set drivers {}
foreach {pin slew} [slew_violators] {
    set net [get_nets -of_objects [get_pins $pin]]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} { error "net of $pin has no single cell driver" }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    puts $summary "$mode over: $pin $slew ps, driver [$inst getName] [[$inst getMaster] getName]"
    if {$inst ni $drivers} { lappend drivers $inst }
}

# Swap
foreach inst $drivers {
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_[LR]$} $master {_ASAP7_75t_SL} flavour]} {
        error "[$inst getName] is a $master, which has no faster flavour"
    }
    set target [[ord::get_db] findMaster $flavour]
    if {$target eq "NULL"} { error "no master $flavour for [$inst getName]" }
    $inst swapMaster $target
    puts $summary "$mode swapped: [$inst getName] $master to $flavour"
}

# The step fails where a pin is still over, or where a faster driver costs hold.
set left [slew_violators]
foreach scene {slow fast} {
    set hold [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $scene] min]}]
    puts $summary [format "%s hold at %s after the swap: %.1f ps" $mode $scene $hold]
    if {$hold < 0} { lappend left "hold_at_$scene" [format %.1f $hold] }
}
foreach {pin slew} $left { puts $summary "$mode still over: $pin $slew ps" }
puts $summary "$mode drivers swapped [llength $drivers], pins over after [expr {[llength $left] / 2}]"
close $summary
puts [exec cat $reports/10_eco_slew_$mode.txt]
if {[llength $left] > 0} { error "[expr {[llength $left] / 2}] pins over the slew limit after the swap" }
write_db $build_dir/10_eco_slew.odb
