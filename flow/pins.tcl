# pab pin placement, sourced by flow/floorplan.tcl after the macros are placed

proc track_positions {layer_name axis} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    if {$axis eq "y"} { return [$grid getGridY] }
    return [$grid getGridX]
}
proc place_edge_pin {name layer x y} {
    set width [expr {$layer eq "M6" ? 0.032 : 0.024}]
    set size [expr {$layer in {M4 M6} ? [list 0.192 $width] : [list $width 0.192]}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary -placed_status
}

# Pass-through pins
# Every second M4 and every second M6 track inside the band, merged by height, so bit 0 is at the south end and
# each bit leaves on the east edge at the height and on the layer where it enters on the west edge. M6 straps stay
# out of the band except every second pair (flow/pdn.tcl), whose tracks and one track either side get no pin, so every bit
# runs straight.
set straps [band_straps $core_bottom $band_bottom $band_top]
set slots {}
foreach layer {M4 M6} {
    set index 0
    foreach y [track_positions $layer y] {
        set y [microns $y]
        if {$y < $band_bottom || $y > $band_top} continue
        set free 1
        if {$layer eq "M6"} {
            foreach pair $straps {
                if {$y > [lindex $pair 0] - 0.096 && $y < [lindex $pair 1] + 0.096} { set free 0 }
            }
        }
        if {$free && $index % 2 == 0} { lappend slots [list $y $layer] }
        incr index
    }
}
set slots [lsort -real -index 0 $slots]
set bits 512
if {[llength $slots] < $bits} {
    error "the band has [llength $slots] pass-through pin slots for $bits bits"
}
set first [expr {([llength $slots] - $bits) / 2}]
for {set bit 0} {$bit < $bits} {incr bit} {
    lassign [lindex $slots [expr {$first + $bit}]] y layer
    place_edge_pin "pass_in\[$bit\]" $layer 0 $y
    place_edge_pin "pass_out\[$bit\]" $layer $die_width $y
}
puts [format "Pass-through pins: %d slots, bits from %.3f to %.3f um" [llength $slots] \
    [lindex $slots $first 0] [lindex $slots [expr {$first + $bits - 1}] 0]]

# North and south pins on M5 tracks
set m5_tracks [lmap x [track_positions M5 x] { microns $x }]
set taken_tracks {}
proc spread {names layer from to y} {
    upvar #0 m5_tracks tracks taken_tracks taken
    set count [llength $names]
    set step [expr {($to - $from) / $count}]
    set index 0
    foreach name $names {
        set target [expr {$from + ($index + 0.5) * $step}]
        set track [expr {int(round(($target - [lindex $tracks 0]) / 0.048))}]
        while {[dict exists $taken $y,$track]} { incr track }
        dict set taken $y,$track 1
        place_edge_pin $name $layer [lindex $tracks $track] $y
        incr index
    }
}
proc bus {name width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend names "$name\[$bit\]" }
    return $names
}

# Pilot bins above their store columns
# Column m holds bins 2m and 2m+1, which are bits 64m to 64m+63.
dict for {column banks} $store {
    set west [[dict get $banks 0] getBBox]
    set east [[dict get $banks 1] getBBox]
    spread [lrange [bus pilot_data 256] [expr {64 * $column}] [expr {64 * $column + 63}]] M5 \
        [microns [$west xMin]] [microns [$east xMax]] $die_height
}

# Link control and lock status in the gap at the middle of the north edge
set north_middle [concat pilot_valid pilot_ready [bus pilot_stream 5] [bus lock_status 16]]
set center [expr {$die_width / 2}]
spread $north_middle M5 [expr {$center - 2.2}] [expr {$center + 2.2}] $die_height

# South edge
# The core_clk chains are stitched in strips of the core from west to east, each from and back to the south edge,
# so each chain's ports sit at the middle of its strip. The rest from west to east: results, core clock and test,
# APB with chain 0.
proc span {from to} {
    upvar core_left left core_width width
    return [list [expr {$left + $from * $width}] [expr {$left + $to * $width}]]
}
for {set chain 1} {$chain < 10} {incr chain} {
    set middle [expr {($chain - 0.5) / 9}]
    spread [list "scan_in\[$chain\]" "scan_out\[$chain\]"] M5 {*}[span [expr {$middle - 0.002}] [expr {$middle + 0.002}]] 0
}
set results [concat result_valid [bus result_data 128] irq]
set core_control {core_rst_n core_clk scan_en test_mode}
set apb [concat pclk presetn [bus paddr 13] psel penable pwrite [bus pwdata 32] [bus pstrb 4] [bus pprot 3] \
    [bus prdata 32] pready pslverr "scan_in\[0\]" "scan_out\[0\]"]
spread $results M5 {*}[span 0.18 0.47] 0
spread $core_control M5 {*}[span 0.49 0.51] 0
spread $apb M5 {*}[span 0.56 0.86] 0

# Every port has its place
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no pin"
    }
}
