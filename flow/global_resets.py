#!/usr/bin/env python3
# Moves the asynchronous reset inputs of the pix and ctl reset nets onto a
# DCCA, so that nextpnr routes them on the global network. Left in the
# fabric, rst_pix (about 5,000 flip-flops) and rst_ctl (about 2,600) were
# the largest nets of the design, and seeds whose router kept ripping them
# up did not converge. Only the reset inputs of flip-flops on the reset's
# own clock move. Its data loads (synchronizer inputs and LUTs) and the reset
# inputs of reset synchronizers in other clock domains stay on the fabric
# net: through the global the assertion into clk_tx took 8.28 ns, over the
# 8 ns bound of that crossing, because the DCCA sits at the edge of the die.
import json
import sys

NETS = ("rst_pix", "rst_ctl")

path = sys.argv[1]
design = json.load(open(path))
top = design["modules"]["fritillary_top"]
next_bit = 1 + max(bit for net in top["netnames"].values() for bit in net["bits"] if isinstance(bit, int))

for name in NETS:
    if name not in top["netnames"]:
        sys.exit(f"global_resets: no net {name} in {path}")
    source = top["netnames"][name]["bits"][0]
    drivers = [cell for cell in top["cells"].values()
               if cell["type"] == "TRELLIS_FF" and cell["connections"].get("Q") == [source]]
    if len(drivers) != 1:
        sys.exit(f"global_resets: {name} is not driven by one flip-flop")
    clock = drivers[0]["connections"]["CLK"]
    moved = 0
    kept = 0
    for cell in top["cells"].values():
        if cell["type"] == "TRELLIS_FF" and cell["connections"].get("LSR") == [source]:
            if cell["connections"].get("CLK") == clock:
                cell["connections"]["LSR"] = [next_bit]
                moved += 1
            else:
                kept += 1
    if moved < 100:
        sys.exit(f"global_resets: {name} drives only {moved} reset inputs")
    top["cells"][f"global_{name}"] = {
        "hide_name": 0,
        "type": "DCCA",
        "parameters": {},
        "attributes": {},
        "port_directions": {"CLKI": "input", "CE": "input", "CLKO": "output"},
        "connections": {"CLKI": [source], "CE": ["1"], "CLKO": [next_bit]},
    }
    top["netnames"][f"{name}_global"] = {"hide_name": 0, "bits": [next_bit], "attributes": {}}
    print(f"global_resets: {moved} reset inputs of {name} moved to its DCCA, "
          f"{kept} in other clock domains kept")
    next_bit += 1

json.dump(design, open(path, "w"))
