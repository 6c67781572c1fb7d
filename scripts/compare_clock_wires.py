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


# The wire's encoding, opcode and operand, entry by entry. Layers, vias and terminals appear as the database's own
# indices, which an ECO keeps for every object it does not remove.
def wiring(net):
    wire = net.getWire()
    if wire is None:
        return None
    entries = [f"{wire.getOpcode(index)} {wire.getData(index)}" for index in range(wire.length())]
    return hashlib.sha256("\n".join(entries).encode()).hexdigest()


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
