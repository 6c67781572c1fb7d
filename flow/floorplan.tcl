# pab floorplan: outline, macros, pins, taps and the pass-through band

source flow/load.tcl
load_stage 1_synth.odb

set block [ord::get_db_block]
proc microns {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

# Synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "Synthesized area: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Outline
# The die is 2:1 and the core sits 2.16 um inside it, where rows (0.27 um) and M4 tracks (0.048 um) meet, so the
# macros flush with the north core edge have their pins on track. The height is rounded up to that grid, so the
# utilization comes out at or just under 46%.
set utilization 0.46
set margin 2.16
set needed [expr {($cell_area + $macro_area) / $utilization}]
set die_height [expr {(6 * $margin + sqrt(36 * $margin * $margin - 8 * (4 * $margin * $margin - $needed))) / 4}]
set die_height [expr {ceil($die_height / 2.16 - 1e-6) * 2.16}]
set die_width [expr {2 * $die_height}]
set core_left $margin
set core_bottom $margin
set core_right [expr {$die_width - $margin}]
set core_top [expr {$die_height - $margin}]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
puts [format "Outline: die %.2f x %.2f um, core %.2f x %.2f um, %.1f%% utilization" \
    $die_width $die_height $core_width $core_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
source $platform_dir/openRoad/make_tracks.tcl

# Signal routing stops at M7, because M8 and M9 belong to the top level
set_routing_layers -signal M2-M7 -clock M4-M7

# Macros by role
# Store macros are named by their column and bank, the peak log by its polarization.
set store {}
set peak_log {}
set pilot {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "fakeram7_128x64"} {
        lappend pilot $inst
    } elseif {$master ne "fakeram_256x64"} {
        continue
    } elseif {[regexp {column\\?\[(\d+)\\?\].*bank\\?\[(\d+)\\?\]} $name -> column bank]} {
        dict set store $column $bank $inst
    } elseif {[regexp {peak_log.*\[(\d+)\\?\]} $name -> polarization]} {
        dict set peak_log $polarization $inst
    } else {
        error "fakeram_256x64 $name is neither a store nor a peak log macro"
    }
}
if {[dict size $store] != 4 || [dict size $peak_log] != 2 || [llength $pilot] != 1} {
    error "expected 4 store columns, 2 peak log macros and 1 pilot macro"
}

# Macro placement
# Positions are snapped to 0.054 um in x (sites) and 0.048 um in y (M4 tracks, which carry the macro pins). The
# north edge is on that grid already.
set halo 2.0
set macro_width 16.72
set macro_height 42.0
proc snap_down {value step} { return [expr {floor($value / $step + 1e-6) * $step}] }
proc place_at {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list [snap_down $x 0.054] $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}
set north_y [expr {$core_top - $macro_height}]

# Peak log at both ends of the north half, pins facing inwards
place_at [dict get $peak_log 0] $core_left $north_y MY
place_at [dict get $peak_log 1] [expr {$core_right - $macro_width}] $north_y R0

# Store columns
# Each column is a face-to-face pair with bank 0 mirrored on the west, so both pin edges face the channel between
# them, which holds the column's registers. The gaps between columns take the rest of the width, but never less
# than the two halos.
set channel 12.0
set inner_left [expr {$core_left + $macro_width}]
set inner_width [expr {$core_width - 2 * $macro_width}]
set gap [expr {($inner_width - 4 * (2 * $macro_width + $channel)) / 5}]
if {$gap < 2 * $halo} {
    set gap [expr {2 * $halo}]
    set channel [expr {($inner_width - 5 * $gap) / 4 - 2 * $macro_width}]
}
if {$channel < 2 * $halo + 2.0} {
    error [format "the core is %.1f um wide, too narrow for four store columns" $core_width]
}
set column_pitch [expr {2 * $macro_width + $channel + $gap}]
dict for {column banks} $store {
    set x [expr {$inner_left + $gap + $column * $column_pitch}]
    place_at [dict get $banks 0] $x $north_y MY
    place_at [dict get $banks 1] [expr {$x + $macro_width + $channel}] $north_y R0
}
puts [format "Store columns: %.2f um channels, %.2f um gaps" $channel $gap]

# Pass-through band below the north macros and their halos
set band_height 30.0
set band_top [expr {$north_y - $halo}]
set band_bottom [expr {$band_top - $band_height}]

# Pilot macro south of the band, between the lanes
set pilot_height 21.6
place_at [lindex $pilot 0] [expr {$core_left + ($core_width - $macro_width) / 2}] \
    [snap_down [expr {$band_bottom - $halo - $pilot_height}] 0.048] R0

# Pins
suppress_message PPL 70
source flow/pins.tcl

# Taps
# The halo cuts the rows around each macro, so no cell is placed in it.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo \
    -halo_width_y $halo

# Pass-through register columns
# A partial blockage around each column keeps other logic thin there, so the bus keeps its M4 and M6 tracks where
# its bits drop to the registers. The rest of the band takes lane and scheduler logic.
set blockage_width 24.0
foreach fraction {0.3333 0.6667} {
    set center [expr {$core_left + $fraction * $core_width}]
    create_blockage -region [list [expr {$center - $blockage_width / 2}] $band_bottom \
        [expr {$center + $blockage_width / 2}] $band_top] -max_density 30
}

write_db $build_dir/2_floorplan.odb
