# A placed database of three cells for the ECO release step (tests/test_flow_eco_release.py), written to $OUT:
# a flip-flop ff whose CLK is on the wired clock net clk, an inverter near it driving its D on the wired net d, and an
# inverter far away (26 um) on the wired net far_net. Coordinates are in database units (1,000 per um).
set platform $::env(PLATFORM_DIR)/lef
read_lef $platform/asap7_tech_1x_201209.lef
read_lef $platform/asap7sc7p5t_28_L_1x_220121a.lef
set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip top]
$block setDieArea [odb::Rect x 0 0 40000 10000]
proc place {name master x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}
set ff [place ff DFFHQNx1_ASAP7_75t_L 4000 2160]
set near [place near INVx1_ASAP7_75t_L 2000 2160]
set far [place far INVx1_ASAP7_75t_L 30000 2160]
proc wired_net {name type pins x0 x1 y} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block $name]
    $net setSigType $type
    foreach {inst pin} $pins { odb::dbITerm_connect [[$block findInst $inst] findITerm $pin] $net }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath [[[ord::get_db] getTech] findLayer M2] ROUTED
    $encoder addPoint $x0 $y
    $encoder addPoint $x1 $y
    $encoder end
    return $net
}
wired_net clk CLOCK {ff CLK} 3000 6000 2500
wired_net d SIGNAL {near Y ff D} 2100 4500 2700
wired_net far_net SIGNAL {far Y} 30000 31000 2700

write_db $::env(OUT)
