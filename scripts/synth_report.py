#!/usr/bin/env python3
"""Summarize yosys statistics of the synthesized netlist."""
import json
import re
import sys
from pathlib import Path

MACROS = ("fakeram7_128x64", "fakeram_256x128", "fakeram_256x64", "fakeram7_64x256")


def main() -> int:
    if len(sys.argv) != 3:
        print("usage: synth_report.py STAT_JSON REPORT", file=sys.stderr)
        return 2
    source, target = Path(sys.argv[1]), Path(sys.argv[2])
    print(f"synth_report: reading {source}")
    statistics = json.loads(source.read_text())
    module = statistics["modules"].get("\\kpf_top")
    if module is None:
        print("synth_report: no kpf_top in the statistics", file=sys.stderr)
        return 1
    counts = module["num_cells_by_type"]

    def total(pattern: str) -> int:
        return sum(number for cell, number in counts.items() if re.match(pattern, cell))

    cells = module["num_cells"]
    buffers = total(r"(BUF|HB)\w*_ASAP7")
    ties = total(r"TIE(HI|LO)\w*_ASAP7")
    macros = sum(counts.get(name, 0) for name in MACROS)
    flops = total(r"(DFF|SDF)\w*_ASAP7")
    gates = total(r"ICG\w*_ASAP7")
    slvt = total(r"\w+_ASAP7_75t_SL$")
    standard = cells - macros
    unknown = [cell for cell in counts if cell not in MACROS and "_ASAP7_75t_" not in cell]
    if unknown:
        print(f"synth_report: cells outside the kit: {', '.join(sorted(unknown))}", file=sys.stderr)
        return 1
    rows = [
        ("cells", cells),
        ("macros", macros),
        ("buffers", buffers),
        ("ties", ties),
        ("logic_cells", cells - buffers - ties),
        ("flops", flops),
        ("clock_gates", gates),
        ("slvt_cells", slvt),
        ("slvt_pct", f"{100.0 * slvt / standard:.1f}"),
        ("area_um2", f"{module['area']:.1f}"),
        ("sequential_area_um2", f"{module['sequential_area']:.1f}"),
    ]
    text = "".join(f"{name:22s} {value}\n" for name, value in rows)
    target.write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
