# Stops the flow on a placed stage with a constraint that matches nothing, an
# unconstrained endpoint, an illegal macro or an unconnected supply pin.
# CHECK_DATABASE names the stage's database under BUILD_DIR.

source flow/load.tcl

# Object queries of the SDC that find nothing
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::checked_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [checked_COMMAND {*}$args]
        if {![llength $found]} {
            lappend ::unmatched "COMMAND $args"
        }
        return $found
    }]
}
set ::unmatched {}
load_stage $::env(CHECK_DATABASE)
if {[info exists ::env(CHECK_EXTRA_SDC)]} {
    read_sdc $::env(CHECK_EXTRA_SDC)
}
set faults {}
foreach query $::unmatched {
    lappend faults "constraint matches nothing: $query"
}

# Unclocked registers, loops, generated clocks: check_setup prints what it
# finds and its result says nothing, so its listing must be empty.
set listing $::env(BUILD_DIR)/check_setup_clocks_[file rootname $::env(CHECK_DATABASE)].txt
check_setup -verbose -no_clock -loops -generated_clocks > $listing
set stream [open $listing]
set text [string trim [read $stream]]
close $stream
if {$text ne ""} {
    puts $text
    lappend faults "check_setup reports unclocked registers, loops or generated clocks"
}

# Unconstrained endpoints. OpenSTA also lists the endpoints of the asynchronous
# inputs (resets, scan_in), which only a set_max_delay bounds, so an endpoint
# counts here when no path of any kind reaches it.
set listing $::env(BUILD_DIR)/check_setup_[file rootname $::env(CHECK_DATABASE)].txt
check_setup -verbose -unconstrained_endpoints > $listing
set stream [open $listing]
set lines [split [read $stream] "\n"]
close $stream
foreach line [lrange $lines 1 end] {
    set name [string trim $line]
    if {$name eq ""} continue
    set pins [get_pins -quiet $name]
    if {![llength $pins]} {
        set pins [get_ports -quiet $name]
    }
    if {![llength $pins]} {
        lappend faults "unparsed line of check_setup: $line"
        continue
    }
    if {![llength [find_timing_paths -to $pins -path_delay max]]} {
        lappend faults "unconstrained endpoint $name"
    }
}

# Macros: fixed, inside the core, clear of each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend faults "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        lappend faults "macro [$inst getName] leaves the core"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} continue
        set one [$first getBBox]
        set two [$second getBBox]
        if {[$one xMin] < [$two xMax] && [$two xMin] < [$one xMax] && [$one yMin] < [$two yMax] && [$two yMin] < [$one yMax]} {
            lappend faults "macros [$first getName] and [$second getName] overlap"
        }
    }
}

# Every supply pin of every instance on a supply net of its kind
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_supplies
            if {$open_supplies <= 5} {
                puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$open_supplies} {
    lappend faults "$open_supplies supply pins are not connected"
}

if {[llength $faults]} {
    foreach fault $faults {
        puts "FAIL $fault"
    }
    exit 1
}
puts "stage check passed: [llength $macros] macros, constraints matched, every endpoint constrained, supplies connected"
