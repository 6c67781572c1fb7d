# Clock arrival of the pass-through columns and the other port registers against their clock's register mean, at
# the corner in CORNER (functional mode)

source scripts/load_corner.tcl
set corner $::env(CORNER)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
load_corner $::env(DATABASE) $spef $corner func

# Arrival of a rising edge at a clock pin, midway between early and late
proc arrival {pin} {
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

# Register clock pins by instance, macros left out
proc register_clocks {clock} {
    set found {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
        dict set found [get_full_name [$pin instance]] $pin
    }
    return $found
}

# Registers that capture an input port's paths or launch an output port's
proc port_registers {registers inputs outputs} {
    set found {}
    if {[llength $inputs]} {
        foreach pin [get_fanout -from [get_ports $inputs] -endpoints_only -flat] {
            set name [get_full_name [$pin instance]]
            if {[dict exists $registers $name]} { dict set found $name [dict get $registers $name] }
        }
    }
    if {[llength $outputs]} {
        foreach pin [get_fanin -to [get_ports $outputs] -startpoints_only -flat] {
            if {[$pin instance] eq "NULL"} continue
            set name [get_full_name [$pin instance]]
            if {[dict exists $registers $name]} { dict set found $name [dict get $registers $name] }
        }
    }
    return $found
}

# Groups: {name clock inputs outputs}
set groups {
    {pass_stage_1 core_clk {pass_in[*]} {}}
    {pass_stage_2 core_clk {} {pass_out[*]}}
    {pilot_link core_clk {pilot_valid pilot_data[*] pilot_stream[*] lock_status[*]} {pilot_ready}}
    {results core_clk {} {result_valid result_data[*] irq}}
    {apb pclk {paddr[*] psel penable pwrite pwdata[*] pstrb[*] pprot[*]} {prdata[*] pready pslverr}}
}

set failures 0
set means {}
set column_means {}
set counts {}
foreach clock {core_clk pclk} {
    set registers [register_clocks $clock]
    set times [lmap pin [dict values $registers] {arrival $pin}]
    dict set means $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set all_registers $clock $registers
    puts [format "%s %s: %d registers, mean arrival %.1f ps, from %.1f to %.1f ps" $corner $clock \
        [llength $times] [dict get $means $clock] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

puts [format "%-14s %-9s %6s %9s %9s %9s %7s" Group Clock Count "Min off" "Max off" "Mean off" Limit]
foreach group $groups {
    lassign $group name clock inputs outputs
    set limit [expr {0.05 * [get_property [get_clocks $clock] period]}]
    set mean [dict get $means $clock]
    set members [port_registers [dict get $all_registers $clock] $inputs $outputs]
    if {![dict size $members]} {
        puts "FAIL $corner $name: no registers found"
        incr failures
        continue
    }
    set low 1e9
    set high -1e9
    set total 0.0
    set misses {}
    dict for {register pin} $members {
        set offset [expr {[arrival $pin] - $mean}]
        set low [expr {min($low, $offset)}]
        set high [expr {max($high, $offset)}]
        set total [expr {$total + $offset}]
        if {abs($offset) > $limit} { lappend misses [format "%s %+.1f ps" $register $offset] }
    }
    set average [expr {$total / [dict size $members]}]
    dict set column_means $name $average
    dict set counts $name [dict size $members]
    puts [format "%-14s %-9s %6d %+9.1f %+9.1f %+9.1f %7.1f" $name $clock [dict size $members] $low $high $average \
        $limit]
    foreach miss [lrange $misses 0 19] { puts "FAIL $corner $name $miss" }
    if {[llength $misses] > 20} { puts "FAIL $corner $name and [expr {[llength $misses] - 20}] more" }
    incr failures [llength $misses]
}

# The two columns of one bus, 512 registers each
foreach name {pass_stage_1 pass_stage_2} {
    if {[dict exists $counts $name] && [dict get $counts $name] == 512} continue
    puts "FAIL $corner $name does not hold 512 registers"
    incr failures
}
if {[dict exists $column_means pass_stage_1] && [dict exists $column_means pass_stage_2]} {
    puts [format "%s pass-through columns: stage 2 mean minus stage 1 mean %+.1f ps" $corner \
        [expr {[dict get $column_means pass_stage_2] - [dict get $column_means pass_stage_1]}]]
}

if {$failures} {
    puts "check_pass_skew $corner: $failures failed"
    exit 1
}
puts "check_pass_skew $corner: all passed"
