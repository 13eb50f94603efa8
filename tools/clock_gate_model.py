#!/usr/bin/env python3
import json
import sys

source, target = sys.argv[1], sys.argv[2]
design = json.load(open(source))
enable_types = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe", "$dffsr": "$dffsre"}
for name, module in design["modules"].items():
    cells = module.get("cells", {})
    gates = {cell_name: cell for cell_name, cell in cells.items() if cell["type"] == "clock_gate"}
    test_bits = set()
    for gate_name, gate in gates.items():
        gated = gate["connections"]["gated_clock"]
        loads = 0
        for cell in cells.values():
            if cell["type"] in enable_types and cell["connections"].get("CLK") == gated:
                cell["type"] = enable_types[cell["type"]]
                cell["parameters"]["EN_POLARITY"] = "1"
                cell["port_directions"]["EN"] = "input"
                cell["connections"]["EN"] = gate["connections"]["enable"]
                cell["connections"]["CLK"] = gate["connections"]["clock"]
                loads += 1
        for cell_name, cell in cells.items():
            if cell_name != gate_name and gated[0] in [bit for bits in cell["connections"].values() for bit in bits]:
                sys.exit(f"{name}: {gate_name} drives {cell_name} ({cell['type']}), which is no register")
        if loads == 0:
            sys.exit(f"{name}: {gate_name} gates no register")
        test_bits.update(gate["connections"]["test_enable"])
        del cells[gate_name]
        print(f"{name}: {gate_name} becomes the enable of {loads} registers")
    # A test enable port that fed only the gates leaves the model, as scan_en is 0 in operation.
    read_bits = {bit for cell in cells.values() for pin, bits in cell["connections"].items()
                 if cell["port_directions"].get(pin) == "input" for bit in bits}
    for port_name, port in list(module.get("ports", {}).items()):
        bits = port["bits"]
        if port["direction"] == "input" and set(bits) <= test_bits and not set(bits) & read_bits:
            del module["ports"][port_name]
            print(f"{name}: test enable {port_name} leaves the model")
json.dump(design, open(target, "w"))
