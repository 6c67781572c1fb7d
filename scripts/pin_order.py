"""Pin order of each edge of pab, written from a database and checked (run with openroad -python)."""

import argparse
import os

import odb

PASS_BITS = 512

# Edge, start corner, axis along the edge
EDGES = {
    "north": ("north-west", "x"),
    "east": ("south-east", "y"),
    "south": ("south-west", "x"),
    "west": ("south-west", "y"),
}


def fail(message):
    print(f"pin_order: {message}", flush=True)
    # openroad -python turns sys.exit into a traceback, so the exit status is set directly
    os._exit(1)


def order_file(directory, edge):
    return os.path.join(directory, f"pab_pins_{edge}.txt")


def read_block(path):
    if not os.path.isfile(path):
        fail(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def signal_ports(block):
    # VDD and VSS are M7 straps across the whole block, so they belong to no edge and stay in the abstract alone.
    return [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]


def edges_touched(box, die):
    touched = {
        "north": box.yMax() == die.yMax(),
        "east": box.xMax() == die.xMax(),
        "south": box.yMin() == die.yMin(),
        "west": box.xMin() == die.xMin(),
    }
    return [edge for edge, touches in touched.items() if touches]


def write(arguments):
    block = read_block(arguments.database)
    die = block.getDieArea()
    dbu = block.getDbUnitsPerMicron()
    fixed = {"north": die.yMax(), "east": die.xMax(), "south": die.yMin(), "west": die.xMin()}

    # Pins by edge
    rows = {edge: [] for edge in EDGES}
    stray = []
    for bterm in signal_ports(block):
        placed = []
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                for edge in edges_touched(box, die):
                    placed.append((edge, box))
        if len({edge for edge, _ in placed}) != 1:
            stray.append(bterm.getName())
            continue
        edge, box = min(placed, key=lambda item: (item[1].xMin(), item[1].yMin()))
        if EDGES[edge][1] == "x":
            along = (box.xMin() + box.xMax()) / 2
        else:
            along = (box.yMin() + box.yMax()) / 2
        rows[edge].append((along, box.getTechLayer().getName(), bterm.getName()))
    if stray:
        fail(f"{len(stray)} ports not on exactly one edge: {' '.join(stray[:10])}")

    # Files
    os.makedirs(arguments.directory, exist_ok=True)
    for edge, (corner, axis) in EDGES.items():
        other = "y" if axis == "x" else "x"
        lines = [
            f"# pab pins on the {edge} edge ({other} = {fixed[edge] / dbu:.3f} um), order 1 nearest the {corner} "
            f"corner, written by scripts/pin_order.py from {arguments.database}",
            f"# order pin layer {axis}_um {other}_um",
        ]
        for order, (along, layer, name) in enumerate(sorted(rows[edge]), start=1):
            lines.append(f"{order} {name} {layer} {along / dbu:.3f} {fixed[edge] / dbu:.3f}")
        with open(order_file(arguments.directory, edge), "w") as stream:
            stream.write("\n".join(lines) + "\n")
        print(f"{edge}: {len(rows[edge])} pins from the {corner} corner, {order_file(arguments.directory, edge)}")


def read_order(path):
    """Rows of one pin-order file as (order, pin, layer, along, fixed), or a reason why it cannot be read."""
    if not os.path.isfile(path):
        return None, f"{path} is missing"
    rows = []
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            try:
                rows.append((int(fields[0]), fields[1], fields[2], float(fields[3]), float(fields[4])))
            except (IndexError, ValueError):
                return None, f"{path} line {number} is not a pin row"
    return rows, None


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, message):
        if not condition:
            self.failures += 1
        print(f"{'ok  ' if condition else 'FAIL'} {message}")
        return condition

    def each(self, problems, message, shown=5):
        """One FAIL line for each of the first problems, or one ok line if there are none."""
        for problem in problems[:shown]:
            self.expect(False, problem)
        if len(problems) > shown:
            print(f"     and {len(problems) - shown} more")
        if not problems:
            self.expect(True, message)


def check(arguments):
    block = read_block(arguments.database)
    checker = Check()

    files = {}
    for edge in EDGES:
        rows, problem = read_order(order_file(arguments.directory, edge))
        if checker.expect(rows is not None, problem or f"{edge}: {len(rows)} pins"):
            files[edge] = rows
    if len(files) != len(EDGES):
        fail("cannot check an incomplete set of pin-order files")

    # Orders and coordinates
    for edge, rows in files.items():
        numbering = [row[0] for row in rows] == list(range(1, len(rows) + 1))
        checker.expect(numbering, f"{edge}: orders run from 1 to {len(rows)}")
        corner = EDGES[edge][0]
        backwards = [f"{edge}: order {current[0]} ({current[1]}) lies nearer the {corner} corner than "
                     f"order {previous[0]}" for previous, current in zip(rows, rows[1:]) if current[3] < previous[3]]
        checker.each(backwards, f"{edge}: positions rise with the order")

    # Every port in exactly one file
    seen = {}
    for edge, rows in files.items():
        for row in rows:
            seen.setdefault(row[1], []).append(edge)
    ports = {bterm.getName() for bterm in signal_ports(block)}
    missing = sorted(name for name in ports if name not in seen)
    twice = sorted(f"{name} is in {' and '.join(edges)}" for name, edges in seen.items() if len(edges) > 1)
    unknown = sorted(f"{name} in {edges[0]} is no port of the database" for name, edges in seen.items()
                     if name not in ports)
    checker.each([f"{name} is in no edge file" for name in missing], f"all {len(ports)} signal ports in edge files")
    checker.each(twice, "no port in two places")
    checker.each(unknown, "every pin a port of the database")

    # East neighbour's order
    # The neighbour's west pins run from its south-west corner with bit 0 first, the same order as our west edge.
    expected = [f"pass_out[{bit}]" for bit in range(PASS_BITS)]
    east = [row[1] for row in files["east"]]
    checker.expect(len(east) == len(expected), f"east edge has {len(east)} pins for the east neighbour's "
                   f"{len(expected)}")
    wrong = [f"east order {order} is {name} where the east neighbour has {wanted}"
             for order, (name, wanted) in enumerate(zip(east, expected), start=1) if name != wanted]
    checker.each(wrong, f"east order is pass_out[0] to pass_out[{PASS_BITS - 1}] from the south-east corner")

    # Straight bits
    west = {row[1]: row for row in files["west"]}
    bent = []
    for row in files["east"]:
        if not row[1].startswith("pass_out["):
            continue
        partner = west.get(row[1].replace("pass_out", "pass_in"))
        if partner is None or (partner[2], partner[3]) != (row[2], row[3]):
            bent.append(f"{row[1]} on {row[2]} at {row[3]:.3f} um is not level with its west pin")
    checker.each(bent, "every pass_out pin level with its pass_in pin on the same layer")

    if checker.failures:
        print(f"pin_order check: {checker.failures} failed", flush=True)
        os._exit(1)
    print(f"pin_order check: {arguments.directory} passed")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for name, action in (("write", write), ("check", check)):
        command = commands.add_parser(name)
        command.add_argument("database")
        command.add_argument("directory")
        command.set_defaults(action=action)
    arguments = parser.parse_args()
    arguments.action(arguments)


if __name__ == "__main__":
    main()
