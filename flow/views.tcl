# pab hand-off views, one step a session given by VIEWS_STEP

set step $::env(VIEWS_STEP)
set platform_dir $::env(PLATFORM_DIR)
suppress_message STA 1212
source flow/eco_modules.tcl

if {$step eq "model"} {
    # Liberty of one corner
    # Each corner gets a session of its own. With several loaded, the fast model takes the slow clock-to-output.
    set corner $::env(CORNER)
    set suffix [dict get {slow SS typical TT fast FF} $corner]
    foreach vt {LVT SLVT} {
        foreach library [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${suffix}_nldm_2*.lib*]] {
            read_liberty $library
        }
    }
    read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib
    read_liberty $platform_dir/lib/NLDM/fakeram7_128x64.lib

    # Routed block
    read_db $::env(DATABASE)
    # An ECO revision's cell names can imply levels of hierarchy that the database lacks, and the parasitics
    # reader leaves those cells' wires out without them (flow/eco_modules.tcl); the base needs none.
    puts "module levels added: [eco_add_module_levels]"
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    report_worst_slack -max
    report_worst_slack -min

    write_timing_model -library_name pab_$corner -cell_name pab $::env(LIBERTY)

} elseif {$step eq "layout"} {
    read_db $::env(DATABASE)
    set views $::env(VIEWS_DIR)

    # Abstract
    write_abstract_lef -bloat_occupied_layers $views/pab.lef

    # Netlists
    # Fill and tap cells have no signal pins and no Liberty, so only the netlist with supplies keeps them.
    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            set signals 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
            }
            if {!$signals} { lappend physical [$master getName] }
        }
    }
    write_verilog -remove_cells $physical $views/pab.v
    write_verilog -include_pwr_gnd $views/pab.pg.v

} elseif {$step eq "check_liberty"} {
    set file $::env(LIBERTY)
    if {[catch {read_liberty $file} message]} {
        puts "FAIL $file does not parse: $message"
        exit 1
    }
    set cells [get_lib_cells -quiet */pab]
    if {[llength $cells] != 1} {
        puts "FAIL $file has [llength $cells] cells named pab"
        exit 1
    }

    # Arcs by pins and role
    set arcs {}
    foreach arc_set [[lindex $cells 0] timing_arc_sets] {
        # The clock's insertion delay arcs have no from pin.
        if {[$arc_set from] eq "NULL"} continue
        dict set arcs [list [get_name [$arc_set from]] [get_name [$arc_set to]] [$arc_set role]] 1
    }

    set failures 0
    foreach {from to role} {
        core_clk pilot_valid setup
        core_clk pilot_valid hold
        core_clk pass_in[0] setup
        core_clk pass_in[0] hold
        core_clk pass_out[0] {Reg Clk to Q}
    } {
        if {![dict exists $arcs [list $from $to $role]]} {
            puts "FAIL $file has no $role arc from $from to $to"
            incr failures
        }
    }

    # The bus passes two register stages, so pass_in[0] reaches pass_out[0] through core_clk arcs alone.
    dict for {key value} $arcs {
        if {[lindex $key 0] eq "pass_in\[0\]" && [lindex $key 1] eq "pass_out\[0\]"} {
            puts "FAIL $file has a [lindex $key 2] arc from pass_in\[0\] to pass_out\[0\]"
            incr failures
        }
    }

    if {$failures} { exit 1 }
    puts "Liberty check: $file has [dict size $arcs] timing arc sets, all required ones present"

} elseif {$step eq "check_abstract"} {
    set file $::env(ABSTRACT)
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    if {[catch {read_lef $file} message]} {
        puts "FAIL $file does not parse: $message"
        exit 1
    }
    set master [[ord::get_db] findMaster pab]
    if {$master eq "NULL"} {
        puts "FAIL $file has no macro pab"
        exit 1
    }

    # Supply pins
    # The top joins our M7 straps from its M8, so each supply pin must be there and on M7 alone.
    set failures 0
    foreach {net type} {VDD POWER VSS GROUND} {
        set mterm [$master findMTerm $net]
        if {$mterm eq "NULL" || [$mterm getSigType] ne $type} {
            puts "FAIL $file has no $type pin $net"
            incr failures
            continue
        }
        set layers {}
        set shapes 0
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                dict incr layers [[$box getTechLayer] getName]
                incr shapes
            }
        }
        if {[dict keys $layers] ne "M7"} {
            puts "FAIL $file pin $net is on layers {[dict keys $layers]}, not M7 alone"
            incr failures
        }
        puts "$net: $shapes shapes on [dict keys $layers]"
    }

    if {$failures} { exit 1 }
    puts "Abstract check: $file has [llength [$master getMTerms]] pins, supplies on M7"

} else {
    error "VIEWS_STEP must be model, layout, check_liberty or check_abstract"
}
