# A built layout at one corner and in one mode, for the checks of the clock trees

source flow/eco_modules.tcl

# One corner a session, as sign-off times them: with several loaded, the scenes' clock latencies can mix.
proc load_corner {database spef corner mode} {
    suppress_message STA 1212
    set platform_dir $::env(PLATFORM_DIR)
    set suffix [dict get {slow SS typical TT fast FF} $corner]
    foreach vt {LVT SLVT} {
        foreach library [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${suffix}_nldm_2*.lib*]] {
            read_liberty $library
        }
    }
    read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib
    read_liberty $platform_dir/lib/NLDM/fakeram7_128x64.lib
    if {![file exists $database]} { error "no database $database" }
    read_db $database
    # The levels of hierarchy that an ECO's cell names bring, so that their wires are read (flow/eco_modules.tcl)
    eco_add_module_levels

    # Extracted parasitics where the stage wrote them, else the placement estimate
    if {$spef ne ""} {
        if {![file exists $spef]} { error "no parasitics file $spef" }
        read_spef $spef
    } else {
        source $platform_dir/setRC.tcl
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    }

    set ::clock_tree_built 1
    read_sdc constraints/pab_$mode.sdc
    report_worst_slack -max
}

# Every pin of a clock's trees, from its port through buffers, inverters and clock gates down to the clock pins of
# registers and macros: {pin kind}, with kind one of tree, gate or sink.
proc clock_tree_pins {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { error "no port $port" }
    set found {}
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set name [$inst getName]
            set pin [get_pins $name/[[$iterm getMTerm] getName]]
            if {[regexp {^(BUF|INV|CKINV)} $master]} {
                set output [$inst findITerm Y]
                lappend found [list $pin tree] [list [get_pins $name/Y] tree]
                if {[$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            } elseif {[string match ICG* $master]} {
                if {[[$iterm getMTerm] getName] ne "CLK"} continue
                lappend found [list $pin gate] [list [get_pins $name/GCLK] gate]
                lappend nets [[$inst findITerm GCLK] getNet]
            } else {
                lappend found [list $pin sink]
            }
        }
    }
    return $found
}
