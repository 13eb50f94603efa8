#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import defaultdict

# UNITS
# Registers keep their unit's name in the flat netlist. Other cells are named by the synthesis or
# the flow and go to a group by their name alone.
PARTITION_UNITS = [
    ("ingress FIFOs", r"u_fifo[01]\."),
    ("power stage", r"u_power\."),
    ("Welch update", r"u_welch\."),
    ("detector lanes", r"g_detector\["),
    ("snapshot capture", r"u_capture\."),
    ("snapshot channels", r"u_channel_[ab]\."),
    ("arbiter", r"u_arbiter\."),
    ("configuration", r"u_config\."),
    ("reset synchronizers", r"u_(core|rx)_reset_sync\."),
]
TOP_UNITS = [
    ("flag table", r"u_correlator\.u_flag_table\."),
    ("pair scheduler and merge", r"u_correlator\.(u_pair_scheduler|u_pair_merge)\."),
    ("crossbar", r"u_correlator\.u_snapshot_crossbar\."),
    ("engines and read sequencers", r"u_correlator\.gen_engine"),
    ("result writer", r"u_correlator\.u_result_writer\."),
    ("correlator, other", r"u_correlator\."),
    ("register file", r"u_register_file\."),
    ("configuration master", r"u_config_master\."),
    ("capture control", r"u_capture_control\."),
    ("APB slave and bridge", r"u_(apb_slave|bridge_core)\."),
    ("reset synchronizers and clock muxes", r"u_(reset_sync|clock_mux)"),
]
CLOCK_TREE = r"(clkbuf_|clkload|clock_(offset|trunk|balance|leg)|CTS_)"
REGISTER_CELL = r"sg13g2_(s?dfr|dll|dlh|sdf|df)"
SRAM_CELL = r"RM_IHPSG13_"


def read_instances(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"]:
            sys.exit(f"{path}: unexpected header {header}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"{path}: unparsed line {line!r}")
            rows.append((fields[0], fields[1], *(float(value) for value in fields[2:])))
    return rows


def read_netlist(path):
    """Instances with their cell and pin connections, from a flat Verilog netlist."""
    text = open(path).read()
    text = re.sub(r"//.*", "", text)
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]\.$]+)\s*\)", body))
        instances[name.lstrip("\\").strip()] = (cell, {pin: net.strip().lstrip("\\") for pin, net in pins.items()})
    if not instances:
        sys.exit(f"{path}: no instances read")
    return instances


def gate_of_clock(instances):
    """For each register, the clock gate that its clock passes, or None."""
    driver = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("X", "Y", "GCLK", "Q"):
                driver[net] = (name, cell, pin)
    gates = {}
    for name, (cell, pins) in instances.items():
        if not re.match(REGISTER_CELL, cell) or "CLK" not in pins:
            continue
        net = pins["CLK"]
        found = None
        for _ in range(64):
            source = driver.get(net)
            if source is None:
                break
            source_name, source_cell, _pin = source
            if "slgcp" in source_cell or "lgcp" in source_cell:
                found = source_name
                break
            source_pins = instances[source_name][1]
            net = source_pins.get("A", source_pins.get("A0"))
            if net is None:
                break
        gates[name] = found
    return gates


def read_activity(path):
    """Duty of each pin from the sign-off run's activity annotation."""
    duty = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as annotation:
        for line in annotation:
            match = pattern.match(line.strip())
            if match:
                duty[match.group(1).replace("\\", "")] = float(match.group(3))
    if not duty:
        sys.exit(f"{path}: no activity read")
    return duty


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off output folder of the level")
    parser.add_argument("--level", choices=["partition", "top"], required=True)
    parser.add_argument("--gates", action="store_true", help="list each clock gate with its open rate")
    parser.add_argument("--limit", action="append", default=[], metavar="PATTERN=SHARE",
                        help="most share of the workload in which the gates that match may be open")
    parser.add_argument("--peak-writes", action="store_true", help="peak macro writes per bin")
    arguments = parser.parse_args()

    rows = read_instances(f"{arguments.run}/power/instances.tsv")
    units = PARTITION_UNITS if arguments.level == "partition" else TOP_UNITS
    power = defaultdict(float)
    registers = defaultdict(int)
    total = 0.0
    for name, cell, _internal, _switching, _leakage, watts in rows:
        total += watts
        if re.match(SRAM_CELL, cell) or cell == "remote_pair":
            unit = f"SRAM {name.split('.')[0]}" if cell != "remote_pair" else "partitions"
        elif re.match(CLOCK_TREE, name):
            unit = "clock tree"
        elif "slgcp" in cell and not name.startswith("spare"):
            unit = "clock gates"
        else:
            unit = next((label for label, pattern in units if re.match(pattern, name)), None)
            if unit is None:
                unit = "logic and buffers, not named by unit"
        power[unit] += watts
        if re.match(REGISTER_CELL, cell):
            registers[unit] += 1

    print(f"{'unit':40s} {'mW':>8s} {'share':>6s} {'registers':>9s}")
    for unit, watts in sorted(power.items(), key=lambda item: -item[1]):
        print(f"{unit:40s} {watts * 1e3:8.3f} {watts / total:6.1%} {registers[unit]:9d}")
    print(f"{'total':40s} {total * 1e3:8.3f}")

    netlist = read_netlist(f"{arguments.run}/layout/final.v")
    gates = gate_of_clock(netlist)
    gated = sum(1 for gate in gates.values() if gate)
    print(f"registers behind a clock gate: {gated} of {len(gates)} ({gated / max(len(gates), 1):.1%})")

    limits = []
    for entry in arguments.limit:
        pattern, _, share = entry.partition("=")
        limits.append((pattern, float(share)))
    failures = 0
    if arguments.gates or limits or arguments.peak_writes:
        duty = read_activity(f"{arguments.run}/activity/activity.tcl")
    if arguments.gates or limits:
        behind = defaultdict(int)
        for gate in gates.values():
            if gate:
                behind[gate] += 1
        missing = 0
        print(f"{'gate':60s} {'registers':>9s} {'open':>6s}")
        for gate in sorted(behind):
            enable = f"{gate}.GATE"
            if enable not in duty:
                missing += 1
                print(f"{gate:60s} {behind[gate]:9d} {'none':>6s}")
                continue
            print(f"{gate:60s} {behind[gate]:9d} {duty[enable]:6.1%}")
            if limits:
                bound = next((share for pattern, share in limits if fnmatch.fnmatch(gate, pattern)), None)
                if bound is None:
                    failures += 1
                    print(f"FAIL gate {gate} has no open-rate limit")
                elif duty[enable] > bound:
                    failures += 1
                    print(f"FAIL gate {gate} open {duty[enable]:.1%}, limit {bound:.0%}")
        if missing:
            sys.exit(f"{missing} gate enables without activity")
        unmatched = [pattern for pattern, _ in limits if not any(fnmatch.fnmatch(gate, pattern) for gate in behind)]
        for pattern in unmatched:
            failures += 1
            print(f"FAIL limit {pattern} matches no gate")

    if arguments.peak_writes:
        reads = duty.get("u_peak.u_macro.A_MEN")
        writes = duty.get("u_peak.u_macro.B_MEN")
        if not reads or writes is None:
            sys.exit("no activity at the peak macro's enables")
        print(f"peak writes per bin: {writes / reads:.4f}")

    if limits:
        if failures:
            sys.exit(f"power gates: {failures} failed")
        print(f"power gates: every gate within its open-rate limit")


if __name__ == "__main__":
    main()
