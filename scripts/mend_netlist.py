#!/usr/bin/env python3
"""Apply the status reset mend to a synthesized netlist of the top."""
import argparse
import re
import sys

GATE = "eco_status_done_reset"
NET = "eco_status_done_reset_n"


def fail(message):
    print(f"mend netlist: {message}")
    sys.exit(1)


def instances(text):
    """Each instance as (start, end, cell, name, {pin: net})."""
    found = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        found.append((match.start(), match.end(), cell, name, pins))
    return found


def ref(net):
    """A net as an instance pin names it, an escaped name with its space."""
    return net + " " if net.startswith("\\") else net


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()
    text = open(args.netlist).read()
    cells = instances(text)
    print(f"mend netlist: {len(cells)} instances in {args.netlist}")

    # The DONE synchronizer's two flops and their clear
    flops = [cell for cell in cells if re.match(r"^\\u_tap\.u_done_sync\.(meta|q)\$", cell[3])]
    if len(flops) != 2:
        fail(f"expected the two flops of u_tap.u_done_sync, found {len(flops)}")
    clears = {cell[4].get("RESET_B") for cell in flops}
    if len(clears) != 1 or None in clears:
        fail("the DONE synchronizer's flops do not share one clear net")
    tap_reset = clears.pop()

    # The core reset: the test mode mux behind the u_rst_sync release flop
    muxes = [cell for cell in cells if cell[2].startswith("sg13g2_mux2_")
             and cell[4].get("A0") == "\\u_rst_sync.u_sync.q" and cell[4].get("S") == "test_mode"]
    if len(muxes) != 1:
        fail(f"expected one test mode mux after the u_rst_sync release flop, found {len(muxes)}")
    core_reset = muxes[0][4]["X"]
    print(f"mend netlist: DONE synchronizer cleared by {tap_reset}, core reset {core_reset}")

    # Rewire the two clears, last first so that earlier offsets hold
    for start, end, cell, name, pins in sorted(flops, reverse=True):
        body = text[start:end]
        rewired, count = re.subn(r"\.RESET_B\(\s*" + re.escape(tap_reset) + r"\s*\)", f".RESET_B({NET})", body)
        if count != 1:
            fail(f"no clear pin to rewire on {name}")
        text = text[:start] + rewired + text[end:]

    # Add the gate and its net
    last = text.rfind("endmodule")
    if last < 0:
        fail(f"no endmodule in {args.netlist}")
    gate = f"  sg13g2_and2_1 {GATE} (\n    .X({NET}),\n    .A({ref(tap_reset)}),\n    .B({ref(core_reset)})\n  );\n"
    text = text[:last] + gate + text[last:]
    first = text.rfind("\n", 0, instances(text)[0][0] + 1) + 1
    text = text[:first] + f"  wire {NET};\n" + text[first:]
    header = f"// {args.netlist} with the status reset mend, written by scripts/mend_netlist.py\n"
    open(args.out, "w").write(header + text)
    print(f"mend netlist: wrote {args.out}")


if __name__ == "__main__":
    main()
