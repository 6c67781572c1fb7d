# pab ECO revisions: each level of hierarchy that a netlist change's cell names bring gets a module instance
#
# The timing reads a name of the parasitics file through the database's module instances, one level of the name at
# a time. ECO 1's cells under u_fit/u_qualify/ have no module instance u_qualify in u_fit's module, so none of their
# pins was found (STA-1648, STA-1650) and their wires were missing from our own timing: in run 026 the clock wire
# to u_fit/u_qualify/count[0] (19 ps at FF) was left out, and the sign-off found a hold miss of -10.4 ps there that
# our reports did not show. Each missing level becomes an empty module with an instance of it, before the
# parasitics are read; the cells stay where the netlist change put them. On ECO 1's final layout the level
# u_fit/u_qualify took the warnings on reading its parasitics from 1,641 to none.

proc eco_add_module_levels {} {
    set block [ord::get_db_block]
    set top [$block getTopModule]

    # Module instances by path
    set paths [dict create]
    set pending [lmap child [$top getChildren] { list $child [$child getName] }]
    while {[llength $pending] > 0} {
        set pending [lassign $pending entry]
        lassign $entry modinst path
        dict set paths $path $modinst
        foreach child [[$modinst getMaster] getChildren] {
            lappend pending [list $child "$path/[$child getName]"]
        }
    }

    set levels 0
    foreach inst [$top getInsts] {
        # A divider that is escaped belongs to the name.
        set name [$inst getName]
        if {[string first "\\/" $name] >= 0} continue
        set parts [split $name /]
        if {[llength $parts] < 3} continue
        # The deepest level that exists; only a name below an existing module instance is read through them.
        set depth [expr {[llength $parts] - 1}]
        while {$depth > 0 && ![dict exists $paths [join [lrange $parts 0 [expr {$depth - 1}]] /]]} {
            incr depth -1
        }
        if {$depth == 0 || $depth == [llength $parts] - 1} continue
        set parent [[dict get $paths [join [lrange $parts 0 [expr {$depth - 1}]] /]] getMaster]
        for {set level $depth} {$level < [llength $parts] - 1} {incr level} {
            set path [join [lrange $parts 0 $level] /]
            set module [odb::dbModule_create $block "eco_level_[string map {/ _} $path]"]
            if {$module eq "NULL"} { error "cannot create a module for the level $path" }
            set modinst [odb::dbModInst_create $parent $module [lindex $parts $level]]
            if {$modinst eq "NULL"} { error "cannot create the module instance $path" }
            dict set paths $path $modinst
            puts "eco modules: level $path for $name"
            incr levels
            set parent $module
        }
    }
    puts "eco modules: $levels levels added"
    return $levels
}
