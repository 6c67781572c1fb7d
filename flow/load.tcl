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
