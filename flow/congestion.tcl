# Cell density and global-route overflow of the placed design by region, for the run record (nothing is saved)

source flow/load.tcl
load_stage 6_placed.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build_dir/reports

# Regions
# North of the band are the macros and their channels, south of it the lanes, scheduler, fit and registers.
set core [$block getCoreArea]
set blockage [[lindex [$block getBlockages] 0] getBBox]
set regions [list \
    north [list [$blockage yMax] [$core yMax]] \
    band [list [$blockage yMin] [$blockage yMax]] \
    south [list [$core yMin] [$blockage yMin]]]

# Density: cell area over the row area of each region
set row_area {}
set cell_area {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict for {region span} $regions {
        if {[$box yMin] >= [lindex $span 0] && [$box yMax] <= [lindex $span 1]} {
            dict incr row_area $region [expr {[$box dx] * [$box dy]}]
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict for {region span} $regions {
        if {$y >= [lindex $span 0] && $y < [lindex $span 1]} {
            dict incr cell_area $region [expr {[$box getDX] * [$box getDY]}]
        }
    }
}

# Global route, with the platform's layer adjustment
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
file delete $reports/6_placed_congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $reports/6_placed_congestion.rpt

# Overflow markers of the report by region (the router writes no report when nothing overflows)
set markers {north 0 band 0 south 0}
if {[file exists $reports/6_placed_congestion.rpt]} {
    set report [open $reports/6_placed_congestion.rpt]
    while {[gets $report line] >= 0} {
        if {![regexp {\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> x1 y1 x2 y2]} {
            continue
        }
        set y [expr {($y1 + $y2) / 2 * $dbu}]
        dict for {region span} $regions {
            if {$y >= [lindex $span 0] && $y < [lindex $span 1]} { dict incr markers $region }
        }
    }
    close $report
}

set summary [open $reports/6_placed_regions.txt w]
puts $summary [format "%-6s %10s %10s %8s %10s" Region "Rows um2" "Cells um2" Density Overflows]
dict for {region span} $regions {
    set rows [expr {[dict get $row_area $region] / double($dbu * $dbu)}]
    set cells [expr {[dict get $cell_area $region] / double($dbu * $dbu)}]
    puts $summary [format "%-6s %10.0f %10.0f %7.1f%% %10d" $region $rows $cells [expr {100 * $cells / $rows}] \
        [dict get $markers $region]]
}
close $summary
puts [exec cat $reports/6_placed_regions.txt]
