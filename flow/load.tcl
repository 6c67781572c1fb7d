# Views and constraints shared by the flow stages, sourced from the project root

set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)
suppress_message STA 1212

# Liberty at the slow and fast corners
define_corners slow fast
foreach {corner suffix} {slow SS fast FF} {
    foreach vt {LVT SLVT} {
        foreach library [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${suffix}_nldm_2*.lib*]] {
            read_liberty -corner $corner $library
        }
    }

    # The macros have only a typical view, which serves both corners (the SDC derates it).
    read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram_256x64.lib
    read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram7_128x64.lib
}

# The stage's database, the functional constraints and the wire model
proc load_stage {database} {
    global build_dir platform_dir
    read_db $build_dir/$database
    read_sdc constraints/pab_func.sdc
    source $platform_dir/setRC.tcl

    # Cells below x1 drive crowd the pins, and scan flops and clock gates are placed by their own steps.
    set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
}

# M6 straps of the power grid, pitch and offset from the core's bottom edge (flow/pdn.tcl)
set m6_strap_pitch 5.4
set m6_strap_offset 0.513

# Every second M6 strap pair inside the pass-through band stays, starting with the second from the bottom, so no point
# of the band is more than one pitch from an M6 strap. The pass-through pins leave their tracks free. Returns each
# kept pair's bottom and top in um.
proc band_straps {core_bottom band_bottom band_top} {
    global m6_strap_pitch m6_strap_offset
    set straps {}
    set inside 0
    for {set center [expr {$core_bottom + $m6_strap_offset}]} {$center < $band_top} \
            {set center [expr {$center + $m6_strap_pitch}]} {
        set bottom [expr {$center - 0.144}]
        set top [expr {$center + 0.384 + 0.144}]
        if {$bottom < $band_bottom || $top > $band_top} continue
        if {$inside % 2 == 1} { lappend straps [list $bottom $top] }
        incr inside
    }
    return $straps
}
