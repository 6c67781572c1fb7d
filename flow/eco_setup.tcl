# pab ECO revisions: LVT cells on the paths that still miss setup after the ECO route take their SLVT flavour
#
# The flavours of a cell share their layout and differ only in the implant, so a swap needs no new wiring, and
# another route of the whole loop is avoided (run 025: ECO 1 was 3.8 ps short at SS after the drive stage, on
# paths behind a reset driver that the netlist change had loaded). Each round times the layout, reads the worst
# path of the slowest corner that misses setup, and swaps the LVT combinational cell with the largest delay on it.
# Registers, clock gates, and cells that drive a clock net keep their cells. The step fails where a path has no such
# cell left, where setup is still negative after the last round, or where the swaps cost hold at either corner.
# Each mode is judged in a session of its own, the shift mode on the functional mode's result.

source flow/load.tcl
source flow/eco_modules.tcl
set ::clock_tree_built 1
set reports $build_dir/reports
set mode $::env(ECO_MODE)
set spef $::env(ECO_SETUP_SPEF)
read_db [expr {$mode eq "func" ? $::env(ECO_SETUP_FROM) : "$build_dir/10_eco_setup.odb"}]
eco_add_module_levels
foreach scene {slow fast} { read_spef -corner $scene $spef }
read_sdc constraints/pab_$mode.sdc
# The port loads that the SDC sets are timed wrongly until the parasitics are read again.
foreach scene {slow fast} { read_spef -corner $scene $spef }

set db [ord::get_db]
set rounds 40

proc slack_ps {scene side} {
    return [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $scene] $side]}]
}

# The worst path of a scene as a list of {pin delay cell} from its report. No path object is kept across a swap, since
# a swap invalidates the timing that it belongs to.
proc worst_path {scene} {
    global reports mode
    set file $reports/10_eco_setup_path_$mode.txt
    # The report gives one path of each path group; sorted by slack, the first is the worst.
    report_checks -path_delay max -scenes $scene -group_path_count 1 -sort_by_slack -slack_max 0 -digits 3 > $file
    set steps {}
    set started 0
    foreach line [split [exec cat $file] \n] {
        if {[regexp {^\s+Delay\s+Time\s+Description} $line]} { set started 1 }
        if {!$started} continue
        if {[regexp {data arrival time} $line]} break
        if {[regexp {^\s+([-0-9.]+)\s+([-0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)$} $line -> delay time pin cell]} {
            lappend steps [list $pin $delay $cell]
        }
    }
    if {!$started || [llength $steps] == 0} { error "cannot read the worst $scene path of $mode from $file" }
    return $steps
}

# A cell that may take its SLVT flavour, or "" where it may not
proc candidate {pin} {
    global db
    set cells [get_cells -quiet -of_objects [get_pins -quiet $pin]]
    if {[llength $cells] != 1} return ""
    set inst [sta::sta_to_db_inst $cells]
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $master]} return ""
    if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} flavour]} return ""
    if {[$db findMaster $flavour] eq "NULL"} return ""
    if {[$inst isDoNotTouch]} return ""
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} return ""
    }
    return [list $inst $flavour]
}

set summary [open $reports/10_eco_setup_$mode.txt w]
set start {}
foreach scene {slow fast} {
    foreach side {max min} { lappend start [slack_ps $scene $side] }
}
puts $summary [format "%s before: setup SS %.1f, hold SS %.1f, setup FF %.1f, hold FF %.1f ps" $mode {*}$start]

set swaps 0
set failure ""
for {set round 1} {$round <= $rounds} {incr round} {
    set worst ""
    foreach scene {slow fast} {
        set slack [slack_ps $scene max]
        if {$slack < 0 && ($worst eq "" || $slack < [lindex $worst 1])} { set worst [list $scene $slack] }
    }
    if {$worst eq ""} break
    lassign $worst scene slack
    set steps [worst_path $scene]
    set endpoint [lindex $steps end 0]
    set best ""
    foreach step $steps {
        lassign $step pin delay cell
        set choice [candidate $pin]
        if {$choice eq ""} continue
        # The delay of a cell is on its output pin's line.
        set direction [get_property [get_pins $pin] direction]
        if {$direction ne "output"} continue
        if {$best eq "" || $delay > [lindex $best 1]} { set best [list $choice $delay] }
    }
    if {$best eq ""} {
        set failure [format "no LVT cell left on the %s path to %s at %.1f ps" $scene $endpoint $slack]
        break
    }
    lassign $best choice delay
    lassign $choice inst flavour
    set master [[$inst getMaster] getName]
    $inst swapMaster [$db findMaster $flavour]
    incr swaps
    puts $summary [format "%s round %d: %s at %s %.1f ps, %s %s to %s (%.1f ps)" \
        $mode $round $endpoint $scene $slack [$inst getName] $master $flavour $delay]
}

set end {}
foreach scene {slow fast} {
    foreach side {max min} { lappend end [slack_ps $scene $side] }
}
puts $summary [format "%s after %d swaps: setup SS %.1f, hold SS %.1f, setup FF %.1f, hold FF %.1f ps" \
    $mode $swaps {*}$end]
foreach value $end what {"setup at SS" "hold at SS" "setup at FF" "hold at FF"} {
    if {$value < 0 && $failure eq ""} { set failure [format "%s %s is %.1f ps after the swaps" $mode $what $value] }
}
if {$failure ne ""} { puts $summary "FAIL $failure" }
close $summary
puts [exec cat $reports/10_eco_setup_$mode.txt]
if {$failure ne ""} { error $failure }
write_db $build_dir/10_eco_setup.odb
