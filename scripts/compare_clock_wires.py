"""Fails where a clock net's routed wiring differs between two databases (run with openroad -python)."""

import argparse
import hashlib
import sys

import odb


def load(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        sys.exit(f"compare_clock_wires: cannot read {path}")
    return database.getChip().getBlock()


# The wire's geometry: each segment and via as the path iterator gives it, and the router's patches, which are no
# part of the paths (a RECT opcode, 14, with four offsets from the point before it). The ECO route sends wires through
# DEF and back, which keeps their shapes but not their encoding, so shapes are compared and not the codes.
def wiring(net):
    wire = net.getWire()
    if wire is None:
        return None
    shapes = []
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                box = shape.getBox()
                shapes.append(("via", via.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            else:
                shapes.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(),
                               shape.yMax()))

    offsets = [tuple(wire.getData(index + step) for step in range(4)) for index in range(wire.length())
               if wire.getOpcode(index) & 0x1f == 14]
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = None
    patches = 0
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()[:2]
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif opcode == odb.dbWireDecoder.RECT:
            if point is None or patches >= len(offsets):
                sys.exit(f"compare_clock_wires: cannot read a patch of {net.getName()}")
            low_x, low_y, high_x, high_y = offsets[patches]
            patches += 1
            shapes.append(("patch", decoder.getLayer().getName(), point[0] + low_x, point[1] + low_y,
                           point[0] + high_x, point[1] + high_y))
    if patches != len(offsets):
        sys.exit(f"compare_clock_wires: {patches} of {len(offsets)} patches of {net.getName()} decoded")
    return hashlib.sha256(repr(sorted(shapes)).encode()).hexdigest()


def sinks(net):
    return {f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()
            if iterm.isInputSignal()}


def driver(net):
    return sorted(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()
                  if iterm.isOutputSignal())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    arguments = parser.parse_args()

    before = load(arguments.before)
    after = load(arguments.after)

    clock_nets = [net for net in before.getNets() if net.getSigType() == "CLOCK"]
    changed = []
    rewired = []
    for net in clock_nets:
        original = wiring(net)
        if original is None:
            changed.append(f"{net.getName()} has no wire in {arguments.before}")
            continue
        twin = after.findNet(net.getName())
        if twin is None:
            changed.append(f"{net.getName()} is missing")
        elif twin.getSigType() != "CLOCK":
            changed.append(f"{net.getName()} is no longer a clock net")
        elif wiring(twin) != original:
            # A leaf net that a functional ECO gave new flip-flops is routed again; its driver stays.
            if sinks(twin) > sinks(net) and driver(twin) == driver(net) and wiring(twin) is not None:
                rewired.append(f"{net.getName()} ({len(sinks(twin) - sinks(net))} new sinks)")
            else:
                changed.append(f"{net.getName()} is wired differently")

    added = [net.getName() for net in after.getNets()
             if net.getSigType() == "CLOCK" and before.findNet(net.getName()) is None]
    changed += [f"{name} is a new clock net" for name in added]

    if not clock_nets:
        print(f"FAIL no clock net in {arguments.before}")
        sys.exit(1)
    for line in changed[:20]:
        print(f"FAIL {line}")
    if len(changed) > 20:
        print(f"FAIL and {len(changed) - 20} more")
    if changed:
        print(f"compare_clock_wires: {len(changed)} of {len(clock_nets)} clock nets changed")
        sys.exit(1)
    for line in rewired:
        print(f"REROUTED {line}")
    if rewired:
        print(f"compare_clock_wires: all {len(clock_nets) - len(rewired)} other clock nets wired as before")
    else:
        print(f"compare_clock_wires: all {len(clock_nets)} clock nets wired as before")


main()
