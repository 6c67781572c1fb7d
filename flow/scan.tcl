# pab scan insertion on the database, in two steps given by SCAN_STEP

source flow/load.tcl
set step $::env(SCAN_STEP)
set db [ord::get_db]

if {$step eq "replace"} {
    load_stage 3_pdn.odb
    set block [ord::get_db_block]

    # Swap DFFHQN for SDFH of the same drive and threshold voltage
    # The flow's own scan insertion fails on ASAP7, and odb refuses to swap masters with other pins, so each flop is
    # made again under its own name.
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(S?L)$} $master -> drive vt]} {
            if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master]} {
                error "[$inst getName] is a $master, which has no scan twin"
            }
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
        dict for {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
        incr swapped
    }
    global_connect
    puts "Swapped $swapped flops for scan flops"

    write_db $build_dir/4_scan_replace.odb
    exit
}

if {$step ne "stitch"} {
    error "SCAN_STEP must be replace or stitch"
}
load_stage 5_1_global_place.odb
set block [ord::get_db_block]

# Synchronizers
# Hierarchical synthesis names every module after its instance path (pab_sync$pab.u_regs.u_req_sync), which
# finds the synchronizers that flat names alone would not.
set synchronizers {}
set netlist [open $build_dir/1_2_yosys.v]
while {[gets $netlist line] >= 0} {
    if {[regexp {^module \\pab_sync\$pab\.(\S+) } $line -> path]} { lappend synchronizers $path }
}
close $netlist
if {![llength $synchronizers]} {
    error "no pab_sync instance found in the netlist"
}
proc parent_path {inst} {
    set parts [split [string map {\\ {}} [$inst getName]] /]
    return [join [lrange $parts 0 end-1] .]
}

# Driver of an input pin, looking through buffers and inverters
proc driving_instance {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV)x} [[$driver getMaster] getName]]} { return $driver }
        set iterm [$driver findITerm A]
    }
}

# Clock domain of each scan flop, traced through clock gates and buffers to the port
proc clock_port {inst} {
    set iterm [$inst findITerm CLK]
    while {1} {
        set net [$iterm getNet]
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} { error "no clock source for [$inst getName]" }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        set iterm $input
    }
}

# Units of stitching
# A synchronizer's stages go into the chain together and in order, so each stage before the last still feeds only
# the next flop and no chain ends on a first stage. Every other flop is a unit of its own.
set flops {}
set groups {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lappend flops $inst
    set path [parent_path $inst]
    if {$path in $synchronizers} { dict lappend groups $path $inst }
}
set in_synchronizer {}
set units {}
dict for {path members} $groups {
    set successor {}
    foreach flop $members {
        set source [driving_instance [$flop findITerm D]]
        if {$source in $members} { dict set successor $source $flop }
    }
    foreach flop $members {
        if {[driving_instance [$flop findITerm D]] in $members} continue
        set unit [list $flop]
        while {[dict exists $successor [lindex $unit end]]} { lappend unit [dict get $successor [lindex $unit end]] }
        if {[llength $unit] != 3} { error "synchronizer $path has a chain of [llength $unit] stages" }
        lappend units $unit
        foreach stage $unit { dict set in_synchronizer $stage 1 }
    }
}
foreach flop $flops {
    if {![dict exists $in_synchronizer $flop]} { lappend units [list $flop] }
}

# Units by domain, at the place of their first flop
set by_domain {core_clk {} pclk {}}
foreach unit $units {
    set domain [clock_port [lindex $unit 0]]
    if {![dict exists $by_domain $domain]} { error "[[lindex $unit 0] getName] is clocked from port $domain" }
    set location [[lindex $unit 0] getLocation]
    dict lappend by_domain $domain [list [lindex $location 0] [lindex $location 1] $unit]
}

# Order by location
# Each chain takes a strip of the core from the south edge, where its ports are, up its west half and back down its
# east half, snaking across rows of 5 um on the way.
proc snake {entries rising} {
    set rows {}
    foreach entry $entries { dict lappend rows [expr {int([lindex $entry 1] / 5000)}] $entry }
    set order {}
    set flip 0
    foreach row [lsort -integer -[expr {$rising ? "increasing" : "decreasing"}] [dict keys $rows]] {
        lappend order {*}[lsort -integer -[expr {$flip ? "decreasing" : "increasing"}] -index 0 [dict get $rows $row]]
        set flip [expr {!$flip}]
    }
    return $order
}
proc strip_order {entries} {
    set entries [lsort -integer -index 0 $entries]
    set half [expr {[llength $entries] / 2}]
    return [concat [snake [lrange $entries 0 [expr {$half - 1}]] 1] [snake [lrange $entries $half end] 0]]
}
proc flop_count {entries} {
    set count 0
    foreach entry $entries { incr count [llength [lindex $entry 2]] }
    return $count
}

# Chains
# Chain 0 holds the pclk flops, chains 1 to 9 the core_clk flops in strips of equal flop count from west to east.
set chains [list [strip_order [dict get $by_domain pclk]]]
set core_units [lsort -integer -index 0 [dict get $by_domain core_clk]]
set core_flops [flop_count $core_units]
set strip {}
set done 0
foreach entry $core_units {
    lappend strip $entry
    incr done [llength [lindex $entry 2]]
    if {$done >= [llength $chains] * $core_flops / 9.0 && [llength $chains] < 9} {
        lappend chains [strip_order $strip]
        set strip {}
    }
}
lappend chains [strip_order $strip]

# Stitching
# SDFH has only QN, so every flop inverts the data shifted through it. The chain file lists each chain from its
# scan_in port onwards.
set scan_enable [[$block findBTerm scan_en] getNet]
set report [open $build_dir/reports/scan_chains.txt w]
set index 0
foreach chain $chains {
    set port [$block findBTerm "scan_in\[$index\]"]
    set previous [$port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$port getName]]
        $port connect $previous
    }
    set length 0
    foreach entry $chain {
        foreach flop [lindex $entry 2] {
            [$flop findITerm SI] connect $previous
            [$flop findITerm SE] connect $scan_enable
            set previous [[$flop findITerm QN] getNet]
            puts $report "$index [$flop getName]"
            incr length
        }
    }

    # The port was tied low until now
    set port [$block findBTerm "scan_out\[$index\]"]
    $port disconnect
    $port connect $previous
    puts [format "Scan chain %d: %d flops" $index $length]
    incr index
}
close $report

# Logic left without loads
# The scan_out ports were tied low through buffers, which now drive nothing, and neither may their tie cells.
set swept 1
while {$swept} {
    set swept 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|INV|TIE)} [[$inst getMaster] getName]]} continue
        set outputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend outputs [$iterm getNet] }
        }
        set loaded 0
        foreach net $outputs {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} { set loaded 1 }
        }
        if {$loaded} continue
        odb::dbInst_destroy $inst
        foreach net $outputs { odb::dbNet_destroy $net }
        set swept 1
    }
}

write_db $build_dir/5_2_scan_stitch.odb
