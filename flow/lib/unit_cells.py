import argparse
import re
import sys
from collections import defaultdict

# UNITS
# Rows of the table and the instance prefixes of their registers, in the partition's own order.
UNITS = [
    ("bin arbiter", ["u_arbiter"]),
    ("ingress FIFOs", ["u_fifo0", "u_fifo1"]),
    ("power stage", ["u_power"]),
    ("Welch update", ["u_welch"]),
    ("detector lanes", ["g_detector[0]", "g_detector[1]"]),
    ("snapshot capture and channels", ["u_capture", "u_channel_a", "u_channel_b"]),
    ("config slave", ["u_config"]),
]
OTHERS = "others"
SHARED = "shared"

# The unit that drives each SRAM's data and enables. The mask's controls come from the partition's
# own glue.
SRAM_UNITS = {
    "u_average": "Welch update",
    "u_peak": "Welch update",
    "u_snapshot": "snapshot capture and channels",
    "u_mask": OTHERS,
}

# The FIFOs' head data and head valid are combinational, a read multiplexer up to the arbiter's
# registers. Cells that read only FIFO registers therefore count for the FIFOs.
COMBINATIONAL_OUTPUTS = {"ingress FIFOs"}

UNNAMED = re.compile(r"_\d+_$")
REGISTER = re.compile(r"sg13g2_s?df")
INSTANCE = re.compile(r"\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", re.S)
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def unit_of(name):
    prefix = name.split(".", 1)[0] if "." in name else ""
    for unit, prefixes in UNITS:
        if prefix in prefixes:
            return unit
    return OTHERS


def read_lefs(lef_files):
    directions = {}
    areas = {}
    for path in lef_files:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro and pin is None:
                    areas[macro] = float(words[1]) * float(words[3])
                elif words[0] == "PIN" and macro:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro, pin] = words[1]
                elif words[0] == "END" and words[1:] == [macro]:
                    macro = pin = None
    return directions, areas


def connection_nets(tokens):
    """Nets of one pin connection: a name, a bit of a bus, or a concatenation of those."""
    nets = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        index += 1
        if token in "{}," or "'" in token:
            continue
        name = token.lstrip("\\")
        if tokens[index:index + 1] == ["["]:
            name += "[" + tokens[index + 1] + "]"
            index += 3
        nets.append(name)
    return nets


def read_netlist(path, directions):
    with open(path) as netlist:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", netlist.read(), flags=re.S)
    modules = re.findall(r"^\s*module\b.*?^\s*endmodule\b", text, flags=re.S | re.M)
    if len(modules) != 1:
        sys.exit(f"{path}: expected one flat module, found {len(modules)}")

    instances = {}
    for statement in modules[0].split(";")[1:]:
        words = statement.split()
        if not words or words[0] in ("input", "output", "inout", "wire", "endmodule"):
            continue
        if words[0] == "assign":
            sys.exit(f"{path}: assign statements are not handled: {' '.join(words)[:80]}")
        instance = INSTANCE.match(statement)
        if not instance:
            sys.exit(f"{path}: cannot read statement: {' '.join(words)[:80]}")
        cell, name, body = instance.groups()
        name = name.lstrip("\\")
        inputs, outputs = [], []
        for pin, nets in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
            direction = directions.get((cell, pin))
            if direction is None:
                sys.exit(f"{path}: no direction for pin {pin} of {cell} ({name}) in the LEFs")
            (outputs if direction == "OUTPUT" else inputs).extend(connection_nets(TOKEN.findall(nets)))
        instances[name] = (cell, inputs, outputs)
    return instances


def nearest(seeds, neighbours, open_cells):
    """Units of the nearest seeds of every open cell, stepping breadth first through open cells."""
    found = {}
    frontier = defaultdict(set)
    for seed, unit in seeds.items():
        for neighbour in neighbours[seed]:
            if neighbour in open_cells:
                frontier[neighbour].add(unit)
    while frontier:
        found.update(frontier)
        step = defaultdict(set)
        for name, units in frontier.items():
            for neighbour in neighbours[name]:
                if neighbour in open_cells and neighbour not in found:
                    step[neighbour] |= units
        frontier = step
    return found


def fanin_cones(seeds, fanin, open_cells, path):
    """Units of the registers in the fan-in cone of each open cell, with None for an SRAM."""
    waiting = {name: sum(driver in open_cells for driver in fanin[name]) for name in open_cells}
    ready = [name for name, count in waiting.items() if count == 0]
    fanout = defaultdict(list)
    for name in open_cells:
        for driver in fanin[name]:
            if driver in open_cells:
                fanout[driver].append(name)
    cones = {}
    while ready:
        name = ready.pop()
        cone = set()
        for driver in fanin[name]:
            cone |= cones[driver] if driver in open_cells else {seeds.get(driver)}
        cones[name] = frozenset(cone)
        for load in fanout[name]:
            waiting[load] -= 1
            if waiting[load] == 0:
                ready.append(load)
    if len(cones) != len(open_cells):
        sys.exit(f"{path}: {len(open_cells) - len(cones)} cells lie on combinational loops")
    return cones


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True, help="synthesis cell report, for the total")
    parser.add_argument("--estimate", type=int, required=True)
    parser.add_argument("--scan-flop", nargs=2, metavar=("PLAIN", "SCAN"),
                        help="count the area of each PLAIN register as SCAN, as after the scan swap")
    parser.add_argument("--area", action="store_true", help="print cell area by unit, registers and logic apart")
    arguments = parser.parse_args()

    directions, cell_areas = read_lefs(arguments.lef)
    instances = read_netlist(arguments.netlist, directions)
    if not instances:
        sys.exit(f"{arguments.netlist}: no instances")

    # CONNECTIVITY
    drivers = {}
    loads = defaultdict(list)
    for name, (cell, inputs, outputs) in instances.items():
        for net in outputs:
            drivers[net] = name
        for net in inputs:
            loads[net].append(name)
    fanout = {name: [load for net in outputs for load in loads[net]]
              for name, (cell, inputs, outputs) in instances.items()}
    fanin = {name: [drivers[net] for net in inputs if net in drivers]
             for name, (cell, inputs, outputs) in instances.items()}

    # NAMED CELLS
    # Registers and instantiated cells keep their RTL names. An SRAM counts for the unit that
    # drives it.
    named = {}
    for name, (cell, _, _) in instances.items():
        if cell.startswith("RM_"):
            wrapper = name.split(".", 1)[0]
            if wrapper not in SRAM_UNITS:
                sys.exit(f"{arguments.netlist}: SRAM {name} has no unit")
            named[name] = SRAM_UNITS[wrapper]
        elif not UNNAMED.match(name):
            named[name] = unit_of(name)
    open_cells = {name for name, (cell, _, _) in instances.items()
                  if UNNAMED.match(name) and cell.startswith("sg13g2_")}

    # UNNAMED CELLS
    # A cell counts for the unit of the nearest named cell in its fan-out, else in its fan-in, and
    # as shared where units tie at the same depth.
    registers_only = {name: unit for name, unit in named.items() if not instances[name][0].startswith("RM_")}
    cones = fanin_cones(registers_only, fanin, open_cells, arguments.netlist)
    by_sink = nearest(named, fanin, open_cells)
    by_source = nearest(named, fanout, open_cells - set(by_sink))
    unit = dict(named)
    for name in open_cells:
        if len(cones[name]) == 1 and next(iter(cones[name])) in COMBINATIONAL_OUTPUTS:
            units = cones[name]
        else:
            units = by_sink.get(name) or by_source.get(name) or {OTHERS}
        unit[name] = next(iter(units)) if len(units) == 1 else SHARED

    # COUNTS
    rows = [row for row, _ in UNITS] + [OTHERS, SHARED]
    cells = dict.fromkeys(rows, 0)
    registers = dict.fromkeys(rows, 0)
    for name, (cell, _, _) in instances.items():
        if not cell.startswith("sg13g2_") or cell.startswith("sg13g2_buf_"):
            continue
        cells[unit[name]] += 1
        if REGISTER.match(cell):
            registers[unit[name]] += 1
    total = sum(cells.values())

    reported = 0
    with open(arguments.report) as report:
        for line in report:
            words = line.split()
            if len(words) == 3 and words[2].startswith("sg13g2_") and not words[2].startswith("sg13g2_buf_"):
                reported += int(words[0])
    if reported != total:
        sys.exit(f"{total} cells without buffers in {arguments.netlist}, {reported} in {arguments.report}")

    if arguments.area:
        print_areas(instances, unit, rows, cell_areas, arguments.scan_flop)
        return

    # TABLE
    table = [("unit", "registers", "cells", "share", "plan's estimate")]
    for row in rows:
        if row != SHARED or cells[row]:
            table.append((row, f"{registers[row]:,}", f"{cells[row]:,}", f"{100 * cells[row] / total:.1f}%", ""))
    table.append(("partition", f"{sum(registers.values()):,}", f"{total:,}", "100%",
                  f"{arguments.estimate:,} ({total / arguments.estimate:.2f} times)"))
    print(".. list-table:: Partition cells by unit, without buffers")
    print("   :header-rows: 1\n")
    for columns in table:
        print(f"   * - {columns[0]}")
        for column in columns[1:]:
            print(f"     - {column}".rstrip())


def print_areas(instances, unit, rows, cell_areas, scan_flop):
    """Cell area by unit in um2, registers and logic apart, buffers included, SRAMs left out."""
    register_area = dict.fromkeys(rows, 0.0)
    logic_area = dict.fromkeys(rows, 0.0)
    registers = dict.fromkeys(rows, 0)
    for name, (cell, _, _) in instances.items():
        if not cell.startswith("sg13g2_"):
            continue
        if cell not in cell_areas:
            sys.exit(f"no size for {cell} in the LEFs")
        if REGISTER.match(cell):
            counted = scan_flop[1] if scan_flop and cell == scan_flop[0] and "sync" not in name else cell
            register_area[unit[name]] += cell_areas[counted]
            registers[unit[name]] += 1
        else:
            logic_area[unit[name]] += cell_areas[cell]
    total = sum(register_area.values()) + sum(logic_area.values())
    print(".. list-table:: Partition cell area by unit (um2)")
    print("   :header-rows: 1\n")
    for columns in [("unit", "registers", "register area", "logic area", "cell area", "share")] + [
            (row, f"{registers[row]:,}", f"{register_area[row]:,.0f}", f"{logic_area[row]:,.0f}",
             f"{register_area[row] + logic_area[row]:,.0f}",
             f"{100 * (register_area[row] + logic_area[row]) / total:.1f}%")
            for row in rows if register_area[row] + logic_area[row]] + [
            ("partition", f"{sum(registers.values()):,}", f"{sum(register_area.values()):,.0f}",
             f"{sum(logic_area.values()):,.0f}", f"{total:,.0f}", "100%")]:
        print(f"   * - {columns[0]}")
        for column in columns[1:]:
            print(f"     - {column}")


if __name__ == "__main__":
    main()
