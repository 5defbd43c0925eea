# Clock gates as register enables

import json
import sys


# Clock each register behind a clock gate from the gate's own clock, and load it only when the gate's enable or test
# enable is high. The gate's latch holds the enable from the clock's low phase, so at the rising edge the register
# loads exactly when the enable is high. The proof then runs with one clock and k-induction keeps its depth.
def ungate(module):
    cells = module["cells"]
    gates = {name: cell for name, cell in cells.items() if cell["type"] == "sg13g2_slgcp_1"}
    if not gates:
        return 0, 0
    next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))
    next_bit = max(next_bit, 1 + max(bit for cell in cells.values() for bits in cell["connections"].values()
                                     for bit in bits if isinstance(bit, int)))
    enables = {}
    for name, gate in gates.items():
        connections = gate["connections"]
        enable = next_bit
        next_bit += 1
        cells[name + "_enable"] = {
            "hide_name": 1, "type": "$or",
            "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
            "attributes": {}, "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": connections["GATE"], "B": connections["SCE"], "Y": [enable]}}
        enables[connections["GCLK"][0]] = (connections["CLK"][0], enable)
        del cells[name]
    moved = 0
    for cell in cells.values():
        if cell["type"] not in ("$dff", "$adff", "$aldff") or cell["connections"]["CLK"][0] not in enables:
            continue
        clock, enable = enables[cell["connections"]["CLK"][0]]
        cell["type"] += "e"
        cell["connections"]["CLK"] = [clock]
        cell["connections"]["EN"] = [enable]
        cell["port_directions"]["EN"] = "input"
        cell["parameters"]["EN_POLARITY"] = 1
        moved += 1
    return len(gates), moved


def main():
    source, target = sys.argv[1:3]
    design = json.load(open(source))
    gates = moved = 0
    for module in design["modules"].values():
        if "cells" in module:
            counts = ungate(module)
            gates += counts[0]
            moved += counts[1]
    gated = sum(1 for module in design["modules"].values() for cell in module.get("cells", {}).values()
                if cell["type"] == "sg13g2_slgcp_1")
    if gated:
        print("ungate: %d clock gates left in %s" % (gated, source))
        return 1
    # A clock gate that clocks no register means a clock net that this script did not follow
    if gates and moved < gates:
        print("ungate: %d clock gates but only %d registers behind them in %s" % (gates, moved, source))
        return 1
    json.dump(design, open(target, "w"))
    print("ungate: %d clock gates, %d registers now with an enable" % (gates, moved))
    return 0


if __name__ == "__main__":
    sys.exit(main())
