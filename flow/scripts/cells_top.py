#!/usr/bin/env python3
# Unit top cell count

import re
import sys
from collections import Counter, defaultdict

PLANNED_CELLS = 32000

netlist_path = sys.argv[1]
text = open(netlist_path).read()

# parse modules and their instances
modules = {}
for match in re.finditer(r"^module\s+(\S+)\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M):
    name = match.group(1).lstrip("\\")
    body = re.sub(r"#\(\s*(?:\.\w+\([^()]*\)\s*,?\s*)*\)", "", match.group(2))
    instances = re.findall(r"^\s*(\\?[^\s(]+)\s+(\\?[^\s(]+)\s*\(", body, re.M)
    modules[name] = [(cell.lstrip("\\"), inst.lstrip("\\")) for cell, inst in instances
                     if cell not in ("input", "output", "wire", "inout", "assign", "reg")]
if "mgu_top" not in modules:
    sys.exit(f"cells_top: no module mgu_top in {netlist_path}")
print(f"cells_top: {len(modules)} modules in {netlist_path}")


def kind(cell):
    if cell.startswith(("BUF", "HB")):
        return "buffer"
    if cell.startswith("TIE"):
        return "tie"
    if cell.startswith(("DFF", "SDF", "ASYNC_DFF", "DHL", "DLL")):
        return "flop"
    return "logic"


# count leaf cells below each instance of the top
def count(module, totals):
    for cell, _ in modules[module]:
        if cell in modules:
            count(cell, totals)
        else:
            totals[kind(cell)] += 1
            totals["vt_" + cell.rsplit("_", 1)[-1]] += 1
    return totals


units = defaultdict(Counter)
for cell, inst in modules["mgu_top"]:
    unit = re.sub(r"\[\d+\]|_\d+$", "", inst.split(".")[0])
    if cell == "mgu_slice":
        units["(slices)"]["block"] += 1
    elif cell in modules:
        count(cell, units[unit])
    else:
        units["(top glue)"][kind(cell)] += 1
        units["(top glue)"]["vt_" + cell.rsplit("_", 1)[-1]] += 1

# report
print(f"{'unit':<22}{'cells':>8}{'logic':>8}{'flops':>8}{'buffers':>9}")
total = Counter()
for unit in sorted(units):
    counts = units[unit]
    if unit == "(slices)":
        continue
    cells = counts["logic"] + counts["flop"] + counts["buffer"] + counts["tie"]
    print(f"{unit:<22}{cells:>8}{counts['logic'] + counts['flop']:>8}{counts['flop']:>8}{counts['buffer']:>9}")
    total.update(counts)
cells = total["logic"] + total["flop"] + total["buffer"] + total["tie"]
logic_cells = total["logic"] + total["flop"]
print(f"{'total':<22}{cells:>8}{logic_cells:>8}{total['flop']:>8}{total['buffer']:>9}")
print(f"cells_top: slices instantiated {units['(slices)']['block']}")
print(f"cells_top: logic_cells {logic_cells}, planned {PLANNED_CELLS}, ratio {logic_cells / PLANNED_CELLS:.2f}")
flavours = {key[3:]: value for key, value in total.items() if key.startswith("vt_")}
slvt = flavours.get("SL", 0)
print(f"cells_top: flavours {dict(sorted(flavours.items()))}, SLVT share {100.0 * slvt / max(cells, 1):.1f}%")
if units["(slices)"]["block"] != 8 or logic_cells == 0:
    sys.exit("cells_top: the netlist does not hold eight slices and the top's own cells")
