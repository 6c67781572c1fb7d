# pab power grid: M1 and M2 rails, M5 and M6 straps, M7 straps as the block's supply pins

source flow/load.tcl
load_stage 2_floorplan.odb
set block [ord::get_db_block]

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# M8 and M9 belong to the top level, which feeds the grid where its M8 straps cross the M7 pins.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default M6-M7 via arrays put cuts 34 nm apart, under the 45 nm that the rule deck wants.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Macro grids
# The macros' supply rails are on M4, under the core grid's M5 straps, which pass over them.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_128x64} -halo {2 2 2 2}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Pass-through band
# M6 straps are taken out of the band, so the bus bits on M6 run straight from edge to edge. Every second pair
# stays, on tracks that the pins leave free, because with M5 alone the band's rails dropped 3.3% in its middle.
# The band is where the floorplan put the partial blockages of the register columns.
set blockage [[lindex [$block getBlockages] 0] getBBox]
set band_bottom [$blockage yMin]
set band_top [$blockage yMax]
set units [$block getDbUnitsPerMicron]
set kept {}
foreach pair [band_straps [expr {double([[$block getCoreArea] yMin]) / $units}] \
        [expr {double($band_bottom) / $units}] [expr {double($band_top) / $units}]] {
    lappend kept [lmap y $pair { expr {round($y * $units)} }]
}
set removed 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box yMin] < $band_bottom || [$box yMax] > $band_top} continue
            set keep 0
            foreach pair $kept {
                if {[$box yMin] >= [lindex $pair 0] && [$box yMax] <= [lindex $pair 1]} { set keep 1 }
            }
            if {$keep} continue
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$box getTechLayer] getName]]
            }
            if {"M6" ni $layers} continue
            odb::dbSBox_destroy $box
            incr removed
        }
    }
}
puts "Removed $removed M6 strap shapes and vias from the pass-through band, kept pairs at $kept"

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/3_pdn.odb
