"""Floorplan, pin and scan targets of pab, checked on a database (run with openroad -python)."""

import argparse
import os
import re

import odb

PASS_BITS = 512
NORTH_PORTS = re.compile(r"^(pilot_\w+|lock_status)(\[\d+\])?$")


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, message):
        if not condition:
            self.failures += 1
        print(f"{'ok  ' if condition else 'FAIL'} {message}")
        return condition

    def passed(self, message):
        print(f"ok   {message}")


def listed(items, separator=" "):
    return f" ({separator.join(items)})" if items else ""


def microns(value, block):
    return value / block.getDbUnitsPerMicron()


def pin_box(bterm):
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    return boxes[0] if boxes else None


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def driving_instance(iterm):
    """The instance that drives an input pin, looking through buffers and inverters."""
    while iterm.getNet() is not None:
        source = driver(iterm.getNet())
        if source is None or not re.match(r"(BUF|INV)x", source.getMaster().getName()):
            return source
        iterm = source.findITerm("A")
    return None


def source_net(iterm):
    """The net that feeds an input pin, looking back through buffers and inverters."""
    net = iterm.getNet()
    while net is not None:
        source = driver(net)
        if source is None or not re.match(r"(BUF|INV)x", source.getMaster().getName()):
            return net
        net = source.findITerm("A").getNet()
    return None


def loads(net):
    """Input pins and ports that a net reaches, looking on through buffers and inverters."""
    found = []
    pending = [net]
    while pending:
        current = pending.pop()
        found.extend(current.getBTerms())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if re.match(r"(BUF|INV)x", inst.getMaster().getName()):
                output = inst.findITerm("Y").getNet()
                if output is not None:
                    pending.append(output)
            else:
                found.append(iterm)
    return found


def clock_port(inst):
    iterm = inst.findITerm("CLK")
    while True:
        net = iterm.getNet()
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        source = driver(net)
        if source is None:
            return None
        iterm = source.findITerm("CLK") or source.findITerm("A")


def synchronizer_first_stages(block, netlist):
    """First stages of every pab_sync, whose instance paths hierarchical synthesis keeps in module names."""
    with open(netlist) as stream:
        paths = set(re.findall(r"^module \\pab_sync\$pab\.(\S+) ", stream.read(), re.MULTILINE))
    groups = {}
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith(("SDFH", "DFFHQN")):
            path = ".".join(inst.getName().replace("\\", "").split("/")[:-1])
            if path in paths:
                groups.setdefault(path, []).append(inst)
    first = set()
    for members in groups.values():
        names = {member.getName() for member in members}
        for member in members:
            source = driving_instance(member.findITerm("D"))
            if source is None or source.getName() not in names:
                first.add(member.getName())
    return paths, first


def check_outline(check, block, synth_block, frozen_block, arguments):
    die = block.getDieArea()
    core = block.getCoreArea()
    ratio = die.dx() / die.dy()
    check.expect(abs(ratio - 2.0) < 0.01, f"die is 2:1 (is {ratio:.3f})")

    core_area = microns(core.dx(), block) * microns(core.dy(), block)

    def synthesized(synthesis):
        return sum(
            microns(inst.getMaster().getWidth(), block) * microns(inst.getMaster().getHeight(), block)
            for inst in synthesis.getInsts()
        )

    # The starting utilization sized the outline at RTL freeze (specification, sections Outline and ECO
    # revisions). An ECO revision keeps that outline, so the target is judged on the frozen RTL's synthesis, and
    # the share that the revision's patched RTL synthesizes to is given beside it.
    judged = synthesized(frozen_block if frozen_block is not None else synth_block)
    utilization = judged / core_area
    check.expect(
        arguments.utilization - 0.02 <= utilization <= arguments.utilization,
        f"{'frozen RTL' if frozen_block is not None else 'RTL'} synthesis fills {100 * utilization:.2f}% of the "
        f"core, at most {100 * arguments.utilization:.0f}% and within 2 points of it",
    )
    if frozen_block is not None:
        patched = synthesized(synth_block)
        print(
            f"note not judged: the revision's patched RTL synthesis fills {100 * patched / core_area:.2f}% of the frozen "
            f"core ({patched - judged:+.1f} um2 against the frozen RTL's)"
        )

    placed = sum(
        microns(inst.getMaster().getWidth(), block) * microns(inst.getMaster().getHeight(), block)
        for inst in block.getInsts()
        if inst.isPlaced()
    )
    check.passed(
        f"die {microns(die.dx(), block):.2f} x {microns(die.dy(), block):.2f} um, core "
        f"{microns(core.dx(), block):.2f} x {microns(core.dy(), block):.2f} um, placed utilization "
        f"{100 * placed / core_area:.1f}%"
    )


def check_macros(check, block, arguments):
    core = block.getCoreArea()
    halo = int(arguments.halo * block.getDbUnitsPerMicron())
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    check.expect(len(macros) == 11, f"11 macros (found {len(macros)})")

    loose, outside, off_track, close = [], [], [], []
    for macro in macros:
        box = macro.getBBox()
        name = macro.getName()
        if macro.getPlacementStatus() not in ("FIRM", "LOCKED"):
            loose.append(name)
        if not (core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin()
                and box.yMax() <= core.yMax()):
            outside.append(name)
        # The macro pins are on M4 at 0.048 um from the origin, so the origin must be on the M4 track pitch.
        if box.yMin() % 48 != 0:
            off_track.append(name)
        for other in macros:
            if other.getName() < name:
                gap = max(other.getBBox().xMin() - box.xMax(), box.xMin() - other.getBBox().xMax(),
                          other.getBBox().yMin() - box.yMax(), box.yMin() - other.getBBox().yMax())
                if gap < 2 * halo:
                    close.append(f"{name} and {other.getName()}")
    check.expect(not loose, f"macros fixed{listed(loose)}")
    check.expect(not outside, f"macros inside the core{listed(outside)}")
    check.expect(not off_track, f"macro pins on M4 tracks{listed(off_track)}")
    check.expect(not close, f"macros two halos apart{listed(close, '; ')}")

    # Keep-outs
    intruders = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        cell = inst.getBBox()
        for macro in macros:
            box = macro.getBBox()
            if (cell.xMax() > box.xMin() - halo and cell.xMin() < box.xMax() + halo
                    and cell.yMax() > box.yMin() - halo and cell.yMin() < box.yMax() + halo):
                intruders += 1
                if intruders <= 5:
                    print(f"     {inst.getName()} is inside the halo of {macro.getName()}")
    check.expect(intruders == 0, f"no cell inside a {arguments.halo} um macro halo ({intruders} found)")

    # Roles and orientation
    store = {}
    logs = {}
    pilot = []
    for macro in macros:
        name = macro.getName()
        column_bank = re.search(r"column\\?\[(\d+)\\?\].*bank\\?\[(\d+)\\?\]", name)
        if macro.getMaster().getName() == "fakeram7_128x64":
            pilot.append(macro)
        elif column_bank:
            store[(int(column_bank.group(1)), int(column_bank.group(2)))] = macro
        elif "peak_log" in name:
            logs[int(re.findall(r"\[(\d+)\\?\]", name)[-1])] = macro
    check.expect(len(store) == 8 and len(logs) == 2 and len(pilot) == 1, "macros found by role")

    for column in range(4):
        west, east = store.get((column, 0)), store.get((column, 1))
        if west is None or east is None:
            continue
        check.expect(west.getOrient() == "MY" and east.getOrient() == "R0",
                     f"store column {column}: bank 0 mirrored, bank 1 upright")
        west_pin = west.findITerm("rd_out[0]").getBBox()
        east_pin = east.findITerm("rd_out[0]").getBBox()
        check.expect(west_pin.xMax() == west.getBBox().xMax() and east_pin.xMin() == east.getBBox().xMin()
                     and west.getBBox().xMax() < east.getBBox().xMin(),
                     f"store column {column}: pin edges face the channel between the banks")
        check.expect(west.getBBox().yMax() == core.yMax() and east.getBBox().yMax() == core.yMax(),
                     f"store column {column}: flush with the north core edge")
    if len(logs) == 2:
        site = 54
        check.expect(logs[0].getBBox().xMin() - core.xMin() < site and core.xMax() - logs[1].getBBox().xMax() < site
                     and logs[0].getBBox().yMax() == core.yMax() and logs[1].getBBox().yMax() == core.yMax(),
                     "peak log macros at the west and east ends of the north half")
        check.expect(logs[0].getOrient() == "MY" and logs[1].getOrient() == "R0", "peak log pins face inwards")
    band = band_of(block)
    if pilot and band:
        box = pilot[0].getBBox()
        check.expect(box.yMax() + halo <= band[0], "pilot macro south of the pass-through band")
        center = (box.xMin() + box.xMax()) // 2
        check.expect(abs(center - (core.xMin() + core.xMax()) // 2) < 2 * halo, "pilot macro between the lanes")
    return store


def band_of(block):
    boxes = [blockage.getBBox() for blockage in block.getBlockages()]
    if not boxes:
        return None
    return min(box.yMin() for box in boxes), max(box.yMax() for box in boxes)


def check_pins(check, block, store):
    die = block.getDieArea()
    tech = block.getDataBase().getTech()
    tracks = {layer: block.findTrackGrid(tech.findLayer(layer)).getGridY() for layer in ("M4", "M6")}
    unplaced = [bterm.getName() for bterm in block.getBTerms() if pin_box(bterm) is None]
    check.expect(not unplaced, f"every port has a pin ({len(unplaced)} missing)")

    # Sides
    wrong = []
    for bterm in block.getBTerms():
        box = pin_box(bterm)
        if box is None or bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        if name.startswith("pass_in"):
            side = box.xMin() == die.xMin()
        elif name.startswith("pass_out"):
            side = box.xMax() == die.xMax()
        elif NORTH_PORTS.match(name):
            side = box.yMax() == die.yMax()
        else:
            side = box.yMin() == die.yMin()
        if not side:
            wrong.append(name)
    check.expect(not wrong, f"pins on their edges{listed(wrong[:5])}")

    # Pass-through order
    previous = None
    last_on_layer = {}
    order_errors = []
    band = band_of(block)
    for bit in range(PASS_BITS):
        west = pin_box(block.findBTerm(f"pass_in[{bit}]"))
        east = pin_box(block.findBTerm(f"pass_out[{bit}]"))
        if west is None or east is None:
            order_errors.append(f"{bit} unplaced")
            continue
        layer = west.getTechLayer().getName()
        center = (west.yMin() + west.yMax()) // 2
        if layer not in ("M4", "M6") or east.getTechLayer().getName() != layer or (east.yMin() + east.yMax()) // 2 != center:
            order_errors.append(f"bit {bit} differs between west and east")
        if previous is not None and center < previous:
            order_errors.append(f"bit {bit} lies south of bit {bit - 1}")
        if layer in last_on_layer:
            pitch = tracks[layer][1] - tracks[layer][0]
            if center - last_on_layer[layer] < 2 * pitch:
                order_errors.append(f"bit {bit} is less than two {layer} tracks from the bit below")
        if band and not band[0] <= center <= band[1]:
            order_errors.append(f"bit {bit} lies outside the band")
        previous = center
        last_on_layer[layer] = center
    check.expect(not order_errors, f"pass-through bits in order at equal heights{listed(order_errors[:3], '; ')}")

    # Straight runs: no M6 strap at the height of a pass-through pin on M6. The band keeps some M6 straps over
    # pins on M4, which they do not block.
    boxes = [pin_box(block.findBTerm(f"pass_in[{bit}]")) for bit in range(PASS_BITS)]
    heights = [(box.yMin() + box.yMax()) // 2 for box in boxes if box is not None and box.getTechLayer().getName() == "M6"]
    crossing = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia() or box.getTechLayer().getName() != "M6":
                    continue
                if any(box.yMin() <= height <= box.yMax() for height in heights):
                    crossing += 1
    check.expect(crossing == 0, f"no M6 strap on the track of a pass-through pin on M6 ({crossing} found)")

    # Bins above their columns
    misplaced = 0
    for (column, bank), macro in store.items():
        if bank != 0 or (column, 1) not in store:
            continue
        west = macro.getBBox().xMin()
        east = store[(column, 1)].getBBox().xMax()
        for bit in range(64 * column, 64 * column + 64):
            box = pin_box(block.findBTerm(f"pilot_data[{bit}]"))
            if box is None or not west <= (box.xMin() + box.xMax()) // 2 <= east:
                misplaced += 1
    check.expect(misplaced == 0, f"pilot bins above their store columns ({misplaced} misplaced)")


def check_layers(check, block, arguments):
    tech = block.getDataBase().getTech()
    top = tech.findLayer(arguments.top_layer).getRoutingLevel()
    above = []
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer()
                supply = bterm.getSigType() in ("POWER", "GROUND")
                if layer.getRoutingLevel() > top or (supply and layer.getName() != arguments.top_layer):
                    above.append(bterm.getName())
    check.expect(not above, f"signal pins at most on {arguments.top_layer}, supply pins on it ({len(above)} not)")
    supply_pins = [bterm for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")]
    check.expect(len(supply_pins) == 2 and all(bterm.getBPins() for bterm in supply_pins), "VDD and VSS pins")

    wires_above = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getRoutingLevel() > top:
                    wires_above += 1
        if net.getWire() is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(net.getWire())
            while decoder.next() != odb.dbWireDecoder.END_DECODE:
                layer = decoder.getLayer()
                if layer is not None and layer.getRoutingLevel() > top:
                    wires_above += 1
    check.expect(wires_above == 0, f"no wire above {arguments.top_layer} ({wires_above} found)")

    setting = block.getMaxRoutingLayer()
    if check.expect(setting > 0, "the routing layers are set in the database"):
        check.expect(setting <= top, f"signal routing stops at {arguments.top_layer} "
                     f"(set to {tech.findRoutingLayer(setting).getName()})")


def check_scan(check, block, arguments):
    paths, first_stages = synchronizer_first_stages(block, arguments.netlist)
    check.expect(paths and first_stages, f"synchronizers found ({len(paths)} instances, {len(first_stages)} first stages)")

    plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF")]
    check.expect(not plain, f"every flop is a scan flop ({len(plain)} are not)")

    scan_enable = block.findBTerm("scan_en").getNet()
    scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    off_enable = []
    for flop in scan_flops:
        source = source_net(flop.findITerm("SE"))
        if source is None or source.getName() != scan_enable.getName():
            off_enable.append(flop.getName())
    check.expect(not off_enable, f"scan_en reaches every SE pin ({len(off_enable)} not)")

    chained = set()
    lengths = []
    for chain in range(arguments.chains):
        port_in = block.findBTerm(f"scan_in[{chain}]")
        port_out = block.findBTerm(f"scan_out[{chain}]")
        if not check.expect(port_in is not None and port_out is not None, f"chain {chain} has its ports"):
            continue
        net = port_in.getNet()
        members = []
        reaches = False
        while net is not None:
            reached = loads(net)
            if port_out.getName() in [load.getName() for load in reached if isinstance(load, odb.dbBTerm)]:
                reaches = True
                break
            following = [load.getInst() for load in reached
                         if isinstance(load, odb.dbITerm) and load.getMTerm().getName() == "SI"]
            if len(following) != 1 or following[0].getName() in chained:
                break
            flop = following[0]
            members.append(flop)
            chained.add(flop.getName())
            net = flop.findITerm("QN").getNet()
        if not check.expect(reaches and members, f"chain {chain} runs from scan_in to scan_out"):
            continue
        domains = {clock_port(flop) for flop in members}
        expected = "pclk" if chain == 0 else "core_clk"
        check.expect(domains == {expected}, f"chain {chain} holds only {expected} flops (has {sorted(map(str, domains))})")
        check.expect(len(members) <= arguments.max_chain, f"chain {chain}: {len(members)} flops, "
                     f"at most {arguments.max_chain}")
        check.expect(members[-1].getName() not in first_stages,
                     f"chain {chain} does not end on a synchronizer's first stage")
        lengths.append(len(members))
    check.expect(len(chained) == len(scan_flops), f"every scan flop is on a chain ({len(chained)} of {len(scan_flops)})")
    extra = block.findBTerm(f"scan_in[{arguments.chains}]")
    check.expect(extra is None, f"exactly {arguments.chains} chains")
    core = lengths[1:]
    if core:
        check.expect(max(core) - min(core) <= 0.1 * max(core),
                     f"core_clk chains balanced ({min(core)} to {max(core)} flops)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--synth", default="build/pab/1_synth.odb")
    parser.add_argument("--netlist", default="build/pab/1_2_yosys.v")
    parser.add_argument("--frozen-synth", help="an ECO revision's frozen RTL synthesis (the base's 1_synth.odb)")
    parser.add_argument("--utilization", type=float, default=0.46)
    parser.add_argument("--halo", type=float, default=2.0)
    parser.add_argument("--chains", type=int, default=10)
    parser.add_argument("--max-chain", type=int, default=1500)
    parser.add_argument("--top-layer", default="M7")
    arguments = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.database)
    synth_db = odb.dbDatabase.create()
    odb.read_db(synth_db, arguments.synth)
    block = db.getChip().getBlock()
    frozen_block = None
    if arguments.frozen_synth:
        frozen_db = odb.dbDatabase.create()
        odb.read_db(frozen_db, arguments.frozen_synth)
        frozen_block = frozen_db.getChip().getBlock()
        if frozen_block is None:
            raise SystemExit(f"FAIL {arguments.frozen_synth} holds no block")

    check = Check()
    check_outline(check, block, synth_db.getChip().getBlock(), frozen_block, arguments)
    store = check_macros(check, block, arguments)
    check_pins(check, block, store)
    check_layers(check, block, arguments)
    check_scan(check, block, arguments)
    if check.failures:
        print(f"check_floorplan: {check.failures} failed", flush=True)
        # openroad -python turns sys.exit into a traceback, so the exit status is set directly
        os._exit(1)
    print("check_floorplan: all passed")


if __name__ == "__main__":
    main()
