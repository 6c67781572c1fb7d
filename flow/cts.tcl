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
# The builder would put the macros on its gate tree, balanced only coarsely against the registers. They are taken
# off core_clk here and get a tree of their own below, ahead of the registers.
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
# The builder ends its H-tree where a branch has 15 sinks or fewer. In run 021 one such branch buffer, a BUFx24 below
# the SRAM row at a macro's corner, drove 11 leaf buffers in the channels beside the macros, over 54 by 38 um, and its
# far input read 80.3 ps at typical once routed against 16.6 ps at its output (run 033). A fanout limit of 8 while the
# builder runs caps the leaf clusters at 8 registers within 30 um and ends the H-tree at branches of 8 sinks or fewer,
# two levels further down, so that the builder balances the levels it adds. The limit is lifted before any repair.
# The builder's rule of twice the minimum spacing reached only the H-tree's upper levels in run 034 (118 nets), not
# the branch nets that drive leaf buffers, where its worst tree pin (45.5 ps) lies. The kit's width tables allow no
# wider clock wire (run 010). Coupling made up 59% of the worst branch net's wire capacitance in run 021, and 22 to
# 67% on the other branch nets.
set_max_fanout 8 [current_design]
clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 30 \
    -apply_ndr full \
    -repair_clock_nets
set_max_fanout 1000000 [current_design]
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_cts -out_file $reports/7_cts_tree.txt

# Registers on branch nets
# The builder leaves a few registers on a branch net among the leaf buffers it drives. One of them, a pass-through
# register on a BUFx24 branch with 21 leaf buffers up to 28 um away, read 67.5 ps of clock slew at typical once
# routed, over the tree's 60 ps target (run 014). Each such register moves to the nearest leaf buffer on its branch,
# which also gives it the depth of its neighbours.
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set source ""
    set leaves {}
    set registers {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$iterm getIoType] eq "OUTPUT"} {
            set source $inst
        } elseif {[$iterm getIoType] ne "INPUT" || [$master isBlock] || [string match clkload* [$inst getName]]} {
            continue
        } elseif {[string match clkbuf_leaf_* [$inst getName]]} {
            lappend leaves $inst
        } elseif {![regexp {^(BUF|INV|ICG)} [$master getName]]} {
            lappend registers $iterm
        }
    }
    if {$source eq "" || [string match clkbuf_leaf_* [$source getName]] || ![string match clkbuf_* [$source getName]]} {
        continue
    }
    if {![llength $leaves]} continue
    foreach iterm $registers {
        lassign [[$iterm getInst] getLocation] x y
        set nearest ""
        foreach leaf $leaves {
            lassign [$leaf getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$nearest eq "" || $distance < $best} {
                set nearest $leaf
                set best $distance
            }
        }
        set leaf_net [[$nearest findITerm Y] getNet]
        $iterm disconnect
        $iterm connect $leaf_net
        puts [format "Register [[$iterm getInst] getName] moved from [$net getName] to [$leaf_net getName], %.1f um away" \
            [expr {$best / double($dbu)}]]
    }
}
estimate_parasitics -placement

# Clock slew
# A tree net whose loads see more than 40 ps of slew at the slow corner gets its driver sized up a step, in up to
# three rounds, so that every clock pin stays under the tree's 60 ps target (specification, section Clocks, resets and
# test) once routed. On run 021's layout no tree pin that this estimate put over 40 ps at typical read more than 12%
# higher once routed (run 033). The clock port gets a buffer of its own
# first, because the root buffer sits in the middle of the core, 78 um from the port, and the port's driver alone gave
# that wire 67 ps.
proc clock_nets {port} {
    set found {}
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV)} $master]} {
                set output [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master]} {
                set output [[$inst findITerm GCLK] getNet]
            } else {
                continue
            }
            if {$output ne "NULL"} { lappend nets $output }
        }
    }
    return $found
}

proc repair_clock_slew {} {
    set sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
    for {set round 1} {$round <= 3} {incr round} {
        set resized 0
        foreach port {core_clk pclk} {
            foreach net [clock_nets $port] {
                set source ""
                set worst 0.0
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    if {[$iterm getIoType] eq "OUTPUT"} {
                        set source $inst
                    } elseif {[$iterm getIoType] eq "INPUT"} {
                        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
                        set worst [expr {max($worst, [get_property $pin slew_max])}]
                    }
                }
                if {$source eq "" || $worst <= 40.0} continue
                set size [lsearch $sizes [[$source getMaster] getName]]
                if {$size < 0 || $size == [llength $sizes] - 1} continue
                $source swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$size + 1}]]]
                incr resized
            }
        }
        puts "Clock slew round $round: $resized drivers sized up"
        estimate_parasitics -placement
        report_worst_slack -max
        if {!$resized} break
    }
}
set port_pin [lindex [[$block findBTerm core_clk] getBPins] 0]
set port_box [$port_pin getBBox]
insert_buffer -net core_clk -buffer_cell BUFx16f_ASAP7_75t_L -buffer_name core_clk_port_buffer \
    -net_name core_clk_port -location [list [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}] \
    [expr {[$port_box yMax] / double($dbu) + 2.0}]]
detailed_placement
estimate_parasitics -placement
repair_clock_slew

# Clock gates
# The builder puts the clock gates on a short tree of their own beside the register tree, with delay buffers, and
# balances the two only coarsely: the store columns' registers came 30 to 60 ps late and lane 0's 34 ps early. A
# gate whose registers are more than 10 ps off the register tree's mean is moved up past its delay buffers one at a
# time while late, or gets a BUFx4 ahead of its clock pin while early, for as long as each step brings it closer.
# Arrivals here are late ones at the slow corner.
proc arrival {pin} { return [get_property $pin arrival_max_rise] }

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins { set total [expr {$total + [arrival $pin]}] }
    return [expr {$total / [llength $pins]}]
}

# Register clock pins below a net, through buffers and inverters, down to the clock gates
proc registers_below {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            if {[regexp {^(BUF|INV)} [$master getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend nets $output }
            } elseif {![string match ICG* [$master getName]]} {
                lappend found [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $found
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return [$iterm getInst] }
    }
    return ""
}

# Tree buffers left driving nothing but the builder's dummy loads are removed with those, up to the first buffer
# that still drives something.
proc prune {net} {
    while {$net ne "NULL"} {
        set source ""
        set dummies {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm getIoType] eq "OUTPUT"} {
                set source $inst
            } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] eq "NULL"} {
                lappend dummies $inst
            } else {
                return
            }
        }
        if {$source eq "" || ![regexp {^(BUF|INV)} [[$source getMaster] getName]]} return
        set above [[$source findITerm A] getNet]
        foreach inst [list {*}$dummies $source] { odb::dbInst_destroy $inst }
        odb::dbNet_destroy $net
        set net $above
    }
}

# A buffer of its own ahead of an instance pin, at the pin
proc add_buffer {iterm master name} {
    set block [ord::get_db_block]
    lassign [$iterm getAvgXY] ok x y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    set above [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $above
    return $buffer
}

# Pads ahead of a clock pin while it runs more than 10 ps early: at each step a BUFx4 and a BUFx12 (the faster) are
# tried, and the one that brings the pin closest is kept, if either brings it closer. The command gives the pin's
# offset, negative when early, from the session's present arrivals.
proc remove_pad {pad iterm} {
    set padded [[$pad findITerm Y] getNet]
    set above [[$pad findITerm A] getNet]
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $padded
    $iterm connect $above
}

proc pad_clock {iterm offset_command name} {
    set offset [uplevel #0 $offset_command]
    set done {}
    for {set step 1} {$step <= 4 && $offset < -10.0} {incr step} {
        set best {}
        set best_offset $offset
        foreach master {BUFx4_ASAP7_75t_L BUFx12_ASAP7_75t_L} {
            set pad [add_buffer $iterm $master ${name}_pad_$step]
            estimate_parasitics -placement
            set after [uplevel #0 $offset_command]
            remove_pad $pad $iterm
            if {abs($after) < abs($best_offset)} {
                set best $master
                set best_offset $after
            }
        }
        if {$best eq ""} break
        add_buffer $iterm $best ${name}_pad_$step
        lappend done [format "pad %+.1f" $best_offset]
        set offset $best_offset
    }
    estimate_parasitics -placement
    return $done
}

proc gate_offset {inst} {
    global root_registers
    set leaves [registers_below [[$inst findITerm GCLK] getNet]]
    return [expr {[mean_arrival $leaves] - [mean_arrival $root_registers]}]
}

set root_net [$block findNet core_clk]
set root_registers [registers_below $root_net]
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}

# SRAM clocks
# The macros hang on a small tree of their own. A trunk buffer in the middle of the core feeds, through a repeater
# on each side, a buffer for each half of the north row, which feeds a buffer under each column pair (and each peak
# log macro), which feeds a BUFx8 beside each clock pin, so the pins' 25 fF stay off the long wires. Without the
# repeaters the trunk's 70 um runs to the halves reached 67 ps of slew at typical once routed. The pilot macro south of the band is fed from
# the trunk through a BUFx4 and padded to the north row's arrival. The trunk hangs on the register tree's buffer
# whose arrival puts the macros ahead of the registers' mean by the lead below, padded where no buffer comes close
# enough.
proc tree_taps {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
            if {[string match sram_clock* [$inst getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} continue
            lassign [[$inst findITerm Y] getAvgXY] ok x y
            lappend found [list $output [arrival [get_pins [$inst getName]/Y]] $x $y]
            lappend nets $output
        }
    }
    return $found
}

# The latest tap within 120 um of the trunk that is not later than the target, less 0.5 ps a micron of wire
proc pick_tap {taps x y target} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set best {}
    set best_cost 1e9
    foreach tap $taps {
        lassign $tap net tap_arrival tap_x tap_y
        set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
        if {$distance > 120.0 || $tap_arrival > $target + 5.0} continue
        set cost [expr {$target - $tap_arrival + 0.5 * $distance}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $tap
        }
    }
    if {![llength $best]} { error "no clock tree buffer within 120 um of the SRAM trunk arrives early enough" }
    return $best
}

proc place_buffer {master name x y input} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    if {$input ne ""} { [$buffer findITerm A] connect $input }
    return $net
}

proc macro_offset {pins} {
    global root_registers lead
    return [expr {[mean_arrival $pins] - [mean_arrival $root_registers] + $lead}]
}

proc pilot_offset {pilot_pin north_pins} {
    return [expr {[arrival $pilot_pin] - [mean_arrival $north_pins]}]
}

# North row: clock pins within 20 um of each other in x share a group buffer.
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set north [$core yMax]
set row {}
foreach inst $macros {
    set bottom [[$inst getBBox] yMin]
    if {$bottom > ([$core yMin] + [$core yMax]) / 2} {
        set north [expr {min($north, $bottom)}]
        lappend row [list [lindex [[$inst findITerm clk] getAvgXY] 1] $inst]
    } else {
        set pilot $inst
    }
}
set row_y [expr {$north - 3 * $dbu}]
set groups {}
set last_x -1e9
foreach entry [lsort -integer -index 0 $row] {
    lassign $entry x inst
    if {$x - $last_x > 20 * $dbu} { lappend groups {} }
    lset groups end end+1 $inst
    set last_x $x
}

set trunk [place_buffer BUFx12_ASAP7_75t_L sram_clock_trunk $middle_x $row_y ""]
set quarter [expr {($middle_x - [$core xMin]) / 2}]
set west [place_buffer BUFx12_ASAP7_75t_L sram_clock_west_repeater [expr {$middle_x - $quarter / 2}] $row_y $trunk]
set east [place_buffer BUFx12_ASAP7_75t_L sram_clock_east_repeater [expr {$middle_x + $quarter / 2}] $row_y $trunk]
set west [place_buffer BUFx12_ASAP7_75t_L sram_clock_west [expr {$middle_x - $quarter}] $row_y $west]
set east [place_buffer BUFx12_ASAP7_75t_L sram_clock_east [expr {$middle_x + $quarter}] $row_y $east]
set index 0
foreach group $groups {
    set xs [lmap inst $group {lindex [[$inst findITerm clk] getAvgXY] 1}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set feed [place_buffer BUFx8_ASAP7_75t_L sram_clock_group_$index $x $row_y [expr {$x < $middle_x ? $west : $east}]]
    incr index
    foreach inst $group {
        lassign [[$inst findITerm clk] getAvgXY] ok x y
        set name [string map {/ _ \\ {} [ {} ] {}} [$inst getName]]
        [$inst findITerm clk] connect [place_buffer BUFx8_ASAP7_75t_L sram_clock_$name $x $y $feed]
    }
}
lassign [[$pilot findITerm clk] getAvgXY] ok x y
set pilot_name sram_clock_[string map {/ _ \\ {} [ {} ] {}} [$pilot getName]]
set feed [place_buffer BUFx4_ASAP7_75t_L sram_clock_pilot $x [expr {$y + 3 * $dbu}] $trunk]
[$pilot findITerm clk] connect [place_buffer BUFx8_ASAP7_75t_L $pilot_name $x $y $feed]

# First tap, with the sub-tree's delay guessed at 210 ps
# The lead is set to 110 ps on these placement estimates. Once routed and extracted, the first runs measured the
# macros about 30 ps later against the registers, because the branch's long wires weigh more there than in the
# register tree, so 110 here comes out near the 80 ps wanted.
set lead 110.0
set trunk_input [[$block findInst sram_clock_trunk] findITerm A]
lassign [$trunk_input getAvgXY] ok trunk_x trunk_y
set target [expr {[mean_arrival $root_registers] - $lead}]
$trunk_input connect [lindex [pick_tap [tree_taps $root_net] $trunk_x $trunk_y [expr {$target - 210.0}]] 0]
global_connect
detailed_placement
estimate_parasitics -placement
repair_clock_slew

set north_pins [lmap entry $row {get_pins [[lindex $entry 1] getName]/clk}]
set pilot_pin [get_pins [$pilot getName]/clk]
set pilot_steps [pad_clock [[$block findInst $pilot_name] findITerm A] \
    [list pilot_offset $pilot_pin $north_pins] ${pilot_name}]

# Trunk tap with the sub-tree's delay as built, then pads
set macro_pins [lmap inst $macros {get_pins [$inst getName]/clk}]
set subtree [expr {[mean_arrival $macro_pins] - [arrival [get_pins sram_clock_trunk/A]]}]
set tap [pick_tap [tree_taps $root_net] $trunk_x $trunk_y [expr {[mean_arrival $root_registers] - $lead - $subtree}]]
$trunk_input disconnect
$trunk_input connect [lindex $tap 0]
estimate_parasitics -placement
set trunk_steps [pad_clock $trunk_input [list macro_offset $macro_pins] sram_clock_trunk]
repair_clock_slew

# Gates, once the SRAM trunk has loaded the register tree as it will stay
set steps {}
foreach inst $gates {
    set iterm [$inst findITerm CLK]
    set offset [gate_offset $inst]
    for {set step 1} {$step <= 4 && $offset > 10.0} {incr step} {
        set before [$iterm getNet]
        set source [driver $before]
        if {$source eq "" || ![regexp {^(BUF|INV)} [[$source getMaster] getName]]} break
        $iterm disconnect
        $iterm connect [[$source findITerm A] getNet]
        estimate_parasitics -placement
        set after [gate_offset $inst]
        if {abs($after) >= abs($offset)} {
            $iterm disconnect
            $iterm connect $before
            estimate_parasitics -placement
            break
        }
        prune $before
        dict lappend steps [$inst getName] [format "up %+.1f" $after]
        set offset $after
    }
    set name [string map {/ _ \\ {} [ {} ] {}} [$inst getName]]
    dict lappend steps [$inst getName] {*}[pad_clock $iterm [list gate_offset $inst] ${name}_clock]
}

# Branch report
set root_mean [mean_arrival $root_registers]
set summary [open $reports/7_cts_branches.txt w]
puts $summary [format "Register tree: %d registers, mean arrival %.1f ps (slow corner, late)" \
    [llength $root_registers] $root_mean]
puts $summary "SRAM trunk on [[lindex $tap 0] getName], [llength $trunk_steps] pads; pilot branch [llength $pilot_steps] pads"
puts $summary [format "%-50s %9s %9s %9s  %s" Instance "Pin ps" "Slew ps" "Offset ps" Steps]
foreach inst $gates {
    set pin [get_pins [$inst getName]/CLK]
    set offset [expr {[mean_arrival [registers_below [[$inst findITerm GCLK] getNet]]] - $root_mean}]
    set done [expr {[dict exists $steps [$inst getName]] ? [join [dict get $steps [$inst getName]] ", "] : ""}]
    puts $summary [format "%-50s %9.1f %9.1f %+9.1f  %s" [$inst getName] [arrival $pin] [get_property $pin slew_max] \
        $offset $done]
}
foreach inst $macros {
    set pin [get_pins [$inst getName]/clk]
    puts $summary [format "%-50s %9.1f %9.1f %+9.1f" [$inst getName] [arrival $pin] [get_property $pin slew_max] \
        [expr {[arrival $pin] - $root_mean}]]
}
close $summary
puts [exec cat $reports/7_cts_branches.txt]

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
