# pab ECO revisions: moves new and resized cells from under held clock wires before the ECO route
#
# flow/eco_clear.py chose each move. Here the moves are applied inside an incremental global route, so that the
# moved cells' nets get new guides, any wire left on those nets is removed, and the placement is checked.

set build_dir $::env(BUILD_DIR)
set database $build_dir/10_2_eco_unrouted.odb
read_db $database
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

set moves {}
set table [open $::env(ECO_CLEAR_MOVES)]
foreach line [split [read $table] \n] {
    if {[string trim $line] eq ""} continue
    # Names keep their escapes, so the fields are split on spaces and not read as a list.
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 4} { error "cannot read the move '$line'" }
    lappend moves $fields
}
close $table
if {[llength $moves] == 0} {
    puts "No cell to move"
    exit
}

global_route -start_incremental
set unwired 0
foreach move $moves {
    lassign $move name x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no cell $name" }
    if {[$inst getPlacementStatus] ni {PLACED}} { error "$name is [$inst getPlacementStatus], not PLACED" }
    $inst setOrient $orient
    $inst setLocation $x $y
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$net getWire] ne "NULL"} {
            if {[$net getSigType] eq "CLOCK"} { error "$name is on held clock net [$net getName]" }
            odb::dbWire_destroy [$net getWire]
            incr unwired
        }
    }
}
global_route -end_incremental
check_placement -verbose
puts "ECO clear: [llength $moves] cells moved from under clock wires, $unwired wires removed"
write_db $database
