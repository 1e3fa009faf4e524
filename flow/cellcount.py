#!/usr/bin/env python3
"""Cell counts of a synthesized ALOFI-RXEQ netlist, by type and by Vt.

usage: cellcount.py NETLIST LIBDIR OUT_PREFIX [LEVEL]
Writes OUT_PREFIX.txt (readable) and OUT_PREFIX.json. Areas come from the SS Liberty files in LIBDIR.
"""
import collections, glob, json, os, re, sys

netlist, libdir, prefix = sys.argv[1:4]
level = sys.argv[4] if len(sys.argv) > 4 else os.path.basename(os.path.dirname(prefix))

area = {}
for lib in glob.glob(os.path.join(libdir, "*_SS_*.lib")):
    cell = None
    for line in open(lib):
        m = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)", line)
        if m:
            cell = m.group(1)
            continue
        m = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
        if m and cell and cell not in area:
            area[cell] = float(m.group(1))

counts = collections.Counter()
inst_re = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
skip = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
for line in open(netlist):
    m = inst_re.match(line)
    if m and m.group(1) not in skip:
        counts[m.group(1)] += 1

def vt_of(cell):
    m = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", cell)
    return {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}[m.group(1)] if m else "block"

def kind_of(cell):
    base = cell.split("_ASAP7")[0]
    if vt_of(cell) == "block":
        return "hard block"
    if re.match(r"(DFF|SDF|ASYNC_DFF)", base):
        return "flop"
    if re.match(r"(DHL|DLL)", base):
        return "latch"
    if base.startswith("ICG"):
        return "clock gate"
    if re.match(r"(BUF|INV|HB)", base):
        return "buffer/inverter"
    if base.startswith("TIE"):
        return "tie"
    return "logic"

by_kind = collections.Counter()
by_vt = collections.Counter()
by_kind_vt = collections.Counter()
cell_area = 0.0
for cell, n in counts.items():
    k, v = kind_of(cell), vt_of(cell)
    by_kind[k] += n
    by_vt[v] += n
    by_kind_vt[(k, v)] += n
    cell_area += n * area.get(cell, 0.0)

std = sum(n for c, n in counts.items() if vt_of(c) != "block")
blocks = sum(n for c, n in counts.items() if vt_of(c) == "block")
report = {
    "level": level,
    "netlist": netlist,
    "std_cells": std,
    "hard_blocks": blocks,
    "std_cell_area_um2": round(cell_area, 3),
    "by_kind": dict(by_kind),
    "by_vt": dict(by_vt),
    "slvt_fraction": round(by_vt["SLVT"] / std, 4) if std else 0.0,
    "by_kind_vt": {f"{k}/{v}": n for (k, v), n in sorted(by_kind_vt.items())},
    "by_type": dict(sorted(counts.items())),
}
with open(prefix + ".json", "w") as f:
    json.dump(report, f, indent=1)
with open(prefix + ".txt", "w") as f:
    f.write(f"# {level}: cells of {netlist}\n")
    f.write(f"standard cells      {std}\n")
    f.write(f"hard blocks         {blocks}\n")
    f.write(f"std cell area um2   {cell_area:.1f}\n")
    f.write(f"SLVT fraction       {report['slvt_fraction']*100:.1f}% (limit 35%)\n\n")
    f.write("by kind and Vt:\n")
    kinds = sorted(by_kind)
    vts = [v for v in ("LVT", "SLVT", "RVT", "block") if by_vt[v]]
    f.write("  %-16s" % "kind" + "".join("%8s" % v for v in vts) + "%8s\n" % "total")
    for k in kinds:
        f.write("  %-16s" % k + "".join("%8d" % by_kind_vt[(k, v)] for v in vts) + "%8d\n" % by_kind[k])
    f.write("  %-16s" % "total" + "".join("%8d" % by_vt[v] for v in vts) + "%8d\n\n" % (std + blocks))
    f.write("by type:\n")
    for c, n in sorted(counts.items(), key=lambda x: (-x[1], x[0])):
        f.write("  %-28s %7d  %s/%s\n" % (c, n, kind_of(c), vt_of(c)))
print(open(prefix + ".txt").read().split("by type:")[0])
