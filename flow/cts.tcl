# pab clock trees, SRAM clock branches and timing repair at both corners

source flow/load.tcl
load_stage 6_placed.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build_dir/reports

# Clock wires
# The platform's clock RC is an average over all layers (51 ohm/um). The trees run on M4 to M7, so we estimate them
# with M5 (19 ohm/um), which keeps the builder from over-buffering and the latency figures honest.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The builder would put the macros on a tree of their own, balanced only coarsely against the registers. They are
# taken off core_clk here and hung on the built tree below, ahead of the registers.
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    if {[[$pin getNet] getName] ne "core_clk"} {
        error "[$inst getName] is clocked from [[$pin getNet] getName], not core_clk"
    }
    $pin disconnect
    lappend macros $inst
}

# Trees
# Leaf clusters are kept small and close so that every clock pin sees at most about 45 ps of slew at the slow corner,
# under the kit's 60 ps at typical with room for routing.
clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable \
    -sink_clustering_size 16 \
    -sink_clustering_max_diameter 30 \
    -repair_clock_nets
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_cts -out_file $reports/7_cts_tree.txt

# Register leaves
# The mean late arrival over the register clock pins at the slow corner, macros left out, sets the target.
proc register_mean {clock} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$total / $count}]
}

# Ungated tree buffers
# Each entry is the buffer's output net, its late arrival and its centre. Branches below a clock gate are left
# out, because the gate would stop the macro's clock with its registers.
proc tree_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
        set output [$inst findITerm Y]
        set out_net [$output getNet]
        if {$out_net eq "NULL"} continue
        set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
        set box [$inst getBBox]
        lappend found [list $out_net $arrival [expr {([$box xMin] + [$box xMax]) / 2}] \
            [expr {([$box yMin] + [$box yMax]) / 2}]]
        lappend found {*}[tree_buffers $out_net]
    }
    return $found
}

# The tree net whose arrival plus the branch delay comes nearest the target, with 0.2 ps charged per micron of
# wire so that a near net wins a close call.
proc nearest_tap {taps x y branch_delay target} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set best {}
    set best_cost 1e9
    foreach tap $taps {
        lassign $tap net arrival tap_x tap_y
        set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
        set cost [expr {abs($arrival + $branch_delay - $target) + 0.2 * $distance}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $tap
        }
    }
    return $best
}

# SRAM clock branches
# Each macro gets a BUFx8 beside its clock pin, which keeps the pin's 25 fF and its wire off the tree, fed from the
# tree net that puts the macro 80 ps ahead of the register mean at the slow corner. The branch delay is guessed at
# 25 ps first, then taken from the built branch for a second pick where the first missed by more than 10 ps.
set lead 80.0
set mean [register_mean core_clk]
set target [expr {$mean - $lead}]
set taps [tree_buffers [$block findNet core_clk]]
puts [format "Register mean %.1f ps, SRAM target %.1f ps, %d tree buffers" $mean $target [llength $taps]]
set branches {}
foreach inst $macros {
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] ok pin_x pin_y
    set box [$inst getBBox]
    set outward [expr {$pin_x - [$box xMin] < [$box xMax] - $pin_x ? -3.0 : 3.0}]
    set tap [nearest_tap $taps $pin_x $pin_y 25.0 $target]
    set name [string map {/ _ \\ {} [ {} ] {}} [$inst getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] ${name}_clock_buffer]
    $buffer setLocation [expr {int($pin_x + $outward * $dbu)}] [expr {int($pin_y - 0.5 * $dbu)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [lindex $tap 0]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    dict set branches [$inst getName] [list $buffer $tap]
}
global_connect
detailed_placement
estimate_parasitics -placement
report_worst_slack -max

foreach inst $macros {
    lassign [dict get $branches [$inst getName]] buffer tap
    set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
    if {abs($mean - $arrival - $lead) <= 10.0} continue
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] ok pin_x pin_y
    set branch_delay [expr {$arrival - [lindex $tap 1]}]
    set tap [nearest_tap $taps $pin_x $pin_y $branch_delay $target]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [lindex $tap 0]
    dict set branches [$inst getName] [list $buffer $tap]
}
estimate_parasitics -placement
report_worst_slack -max

set summary [open $reports/7_cts_sram_clocks.txt w]
set mean [register_mean core_clk]
puts $summary [format "Register mean arrival %.1f ps (slow, late)" $mean]
puts $summary [format "%-50s %-40s %8s %8s" Macro "Tree net" Arrival Lead]
foreach inst $macros {
    lassign [dict get $branches [$inst getName]] buffer tap
    set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
    puts $summary [format "%-50s %-40s %8.1f %8.1f" [$inst getName] [[lindex $tap 0] getName] $arrival \
        [expr {$mean - $arrival}]]
}
close $summary
puts [exec cat $reports/7_cts_sram_clocks.txt]

# Constraints with the built tree
# The port budgets now count from the registers' mean arrival, which the SDC finds only once the tree exists.
set ::clock_tree_built 1
read_sdc constraints/pab_func.sdc
estimate_parasitics -placement

set timing $reports/7_cts_timing.txt
puts "Before repair"
report_tns -max
report_worst_slack -max
report_worst_slack -min

# Setup repair at both corners
repair_timing -setup -repair_tns 100 -verbose

# Hold repair
# Scan enable and test mode are left free here, so that the shift paths (QN to SI along each chain) get their hold
# buffers too. The functional case analysis comes back with the SDC afterwards.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 10 -verbose
read_sdc constraints/pab_func.sdc

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Reports
set report [open $timing w]
puts $report [format "setup WNS slow %.1f ps" [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]]
puts $report [format "setup TNS slow %.1f ps" \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]}]]
puts $report [format "hold WNS slow %.1f ps" [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] min]}]]
puts $report [format "hold WNS fast %.1f ps" [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]]
close $report
report_checks -path_delay max -scenes slow -group_path_count 5 -format end >> $timing
report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $timing
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 1 >> $timing
report_checks -path_delay min -scenes fast -fields {slew capacitance fanout} -digits 1 >> $timing
foreach scene {slow fast} {
    report_clock_skew -setup -scenes $scene >> $timing
    report_clock_latency -scenes $scene >> $timing
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_cts_electrical.txt
puts [exec cat $timing]

write_db $build_dir/7_cts.odb
