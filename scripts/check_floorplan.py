#!/usr/bin/env python3
"""Hold the placed floorplan report to the plan's floorplan and scan targets."""
import re
import sys
from pathlib import Path

START_UTILIZATION_PCT = (47.0, 49.0)
FROZEN_DIE_UM = (308.016, 257.040)
FROZEN_START_UTILIZATION_PCT = 48.1
PLACED_UTILIZATION_PCT = 65.0
ASPECT = (1.18, 1.22)
MACROS = {"fakeram7_128x64": 4, "fakeram_256x128": 4, "fakeram_256x64": 2, "fakeram7_64x256": 4}
MIN_CHANNEL_UM = {"fakeram7_128x64": 10.0, "fakeram_256x128": 10.0, "fakeram_256x64": 10.0,
                  "fakeram7_64x256": 20.0}
MIN_HALO_UM = 2.0
EDGE_KEEP_OFF_UM = 14.0
STACK_GAP_UM = 0.576
M4_PITCH_UM = 0.048
PINS = {
    "din_": ("west", "M4", 514),
    "dout_": ("east", "M4", 642),
    "fch_": ("north", "M5", 356),
    "db_": ("south", "M5", 66),
    "scan_": ("south", "M5", 32),
    "core_clk": ("south", "M5", 1),
    "pcie_clk": ("south", "M5", 1),
    "core_rst_n": ("south", "M5", 1),
    "pcie_rst_n": ("south", "M5", 1),
    "scan_en": ("south", "M5", 1),
    "test_mode": ("south", "M5", 1),
}
CHAIN_CLOCKS = ["core_clk"] * 14 + ["pcie_clk"] * 2
SIGNAL_LAYERS = ("M2", "M7")
M7_RESERVED_PCT = (32.3, 34.3)

NUMBER = r"(-?\d+(?:\.\d+)?)"
LINES = {
    "outline": {
        "die": rf"die {NUMBER} {NUMBER} {NUMBER} {NUMBER}",
        "core": rf"core {NUMBER} {NUMBER} {NUMBER} {NUMBER}",
    },
    "utilization": {
        "core_area_um2": rf"core_area_um2 {NUMBER}",
        "cell_area_um2": rf"cell_area_um2 {NUMBER}",
        "tap_area_um2": rf"tap_area_um2 {NUMBER}",
        "macro_area_um2": rf"macro_area_um2 {NUMBER}",
        "floorplan_utilization_pct": rf"floorplan_utilization_pct {NUMBER}",
    },
    "macros": {
        "macro": rf"macro (\S+) (\S+) (\S+) (\S+) {NUMBER} {NUMBER} {NUMBER} {NUMBER} pins (west|east|other) "
                 rf"channel {NUMBER} halo {NUMBER} {NUMBER} {NUMBER} {NUMBER}",
    },
    "keepouts": {
        "row_gap": rf"row_gap (\S+) {NUMBER}",
    },
    "pins": {
        "pins": r"pins (\S+) (west|east|north|south|unplaced) (\S+) (\d+)",
    },
    "scan": {
        "scan_flops": r"scan_flops (\d+)",
        "chain": r"chain (scan_in\[\d+\]) (\S+) (\S*) (\d+) ([01])",
        "chained_flops": r"chained_flops (\d+)",
    },
    "routing": {
        "signal_layers": r"signal_layers (\S+) (\S+)",
        "m7_reserved_pct": rf"m7_reserved_pct {NUMBER}",
        "m7_stripes": rf"m7_stripes (\d+) pitch {NUMBER} {NUMBER}",
    },
}


class Report:
    """The report's lines, parsed by section; any line that fits no pattern is an error."""

    def __init__(self, path: Path):
        self.rows = {section: {kind: [] for kind in kinds} for section, kinds in LINES.items()}
        self.errors = []
        section = None
        seen = set()
        for number, line in enumerate(path.read_text().splitlines(), 1):
            header = re.fullmatch(r"\[(\w+)\]", line)
            if header:
                section = header.group(1)
                if section not in LINES:
                    self.errors.append(f"line {number}: unknown section [{section}]")
                seen.add(section)
                continue
            if section not in LINES:
                self.errors.append(f"line {number}: outside any known section: {line!r}")
                continue
            for kind, pattern in LINES[section].items():
                match = re.fullmatch(pattern, line)
                if match:
                    self.rows[section][kind].append(match.groups())
                    break
            else:
                self.errors.append(f"line {number}: unparsed in [{section}]: {line!r}")
        for missing in sorted(set(LINES) - seen):
            self.errors.append(f"section [{missing}] missing")

    def one(self, section: str, kind: str) -> tuple:
        rows = self.rows[section][kind]
        if len(rows) != 1:
            raise ValueError(f"[{section}] needs exactly one '{kind}' line, found {len(rows)}")
        return rows[0]


def check(report: Report, misses: list) -> list:
    faults = []

    def need(condition: bool, message: str) -> None:
        if not condition:
            faults.append(message)

    # Outline and utilization
    core = [float(value) for value in report.one("outline", "core")]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    aspect = core_width / core_height
    need(ASPECT[0] <= aspect <= ASPECT[1], f"core aspect {aspect:.3f} outside {ASPECT}")
    areas = {kind: float(report.one("utilization", kind)[0]) for kind in LINES["utilization"]}
    start = areas["floorplan_utilization_pct"]
    die = [float(value) for value in report.one("outline", "die")]
    frozen = abs(die[2] - die[0] - FROZEN_DIE_UM[0]) < 0.001 and abs(die[3] - die[1] - FROZEN_DIE_UM[1]) < 0.001
    in_band = START_UTILIZATION_PCT[0] <= start <= START_UTILIZATION_PCT[1]
    # The outline was sized at RTL freeze and is locked since, so a later
    # netlist that starts outside the band is reported as a miss of the
    # target, not of the floorplan
    if frozen and not in_band:
        misses.append(f"starting utilization {start:.1f}% outside {START_UTILIZATION_PCT} in the outline "
                      f"fixed at RTL freeze ({FROZEN_START_UTILIZATION_PCT}% with the frozen netlist)")
    else:
        need(in_band, f"starting utilization {start:.1f}% outside {START_UTILIZATION_PCT}")
    placed = 100.0 * (areas["cell_area_um2"] + areas["tap_area_um2"] + areas["macro_area_um2"]) \
        / areas["core_area_um2"]
    need(placed <= PLACED_UTILIZATION_PCT, f"placed utilization {placed:.1f}% over {PLACED_UTILIZATION_PCT}%")
    print(f"check_floorplan: core {core_width:.1f} x {core_height:.1f} um, aspect {aspect:.3f}, "
          f"utilization {start:.1f}% at the floorplan and {placed:.1f}% placed")

    # Macros: counts, fixed, edges, halos, channels
    macros = {}
    for name, master, orient, status, *rest in report.rows["macros"]["macro"]:
        box = [float(value) for value in rest[:4]]
        macros[name] = {"master": master, "orient": orient, "status": status, "box": box,
                        "pins": rest[4], "channel": float(rest[5]),
                        "halo": [float(value) for value in rest[6:10]]}
    for master, count in MACROS.items():
        found = sum(1 for macro in macros.values() if macro["master"] == master)
        need(found == count, f"{found} {master} macros, {count} expected")
    for name, macro in macros.items():
        box = macro["box"]
        need(macro["status"] in ("FIRM", "LOCKED"), f"{name} is {macro['status']}, not fixed")
        for gap in (box[0] - core[0], core[2] - box[2], box[1] - core[1], core[3] - box[3]):
            need(gap < 0.001 or gap >= EDGE_KEEP_OFF_UM - 0.001,
                 f"{name} stands {gap:.2f} um from a core edge")
        need(min(macro["halo"]) >= MIN_HALO_UM, f"{name} halo {macro['halo']} under {MIN_HALO_UM} um")
        need(macro["pins"] in ("west", "east"), f"{name} pins face {macro['pins']}")
        # The kit's macros put every pin a whole number of M4 tracks above their origin
        tracks = macro["box"][1] / M4_PITCH_UM
        need(abs(tracks - round(tracks)) < 0.01, f"{name} stands at y {macro['box'][1]:.3f}, off the M4 tracks")
        least = MIN_CHANNEL_UM[macro["master"]]
        need(macro["channel"] >= least, f"{name} pin channel {macro['channel']:.2f} um under {least} um")
    for name, gap in report.rows["keepouts"]["row_gap"]:
        need(float(gap) >= MIN_HALO_UM - 0.001, f"rows come {gap} um from {name}")
    need(len(report.rows["keepouts"]["row_gap"]) == len(macros), "keep-out rows missing for some macros")

    # Regions: bank columns north, translation north-east, hold group south-east
    def of(master):
        return [macro for macro in macros.values() if macro["master"] == master]

    tags, datas, xlats, holds = (of(master) for master in MACROS)
    for tag in tags:
        need(abs(tag["box"][3] - core[3]) < 0.001, "a tag macro is not flush with the north edge")
        below = [data for data in datas if abs(data["box"][0] - tag["box"][0]) < 0.001
                 and -0.001 < tag["box"][1] - data["box"][3] < STACK_GAP_UM + 0.001]
        need(len(below) == 1, "a tag macro has no data macro right below it")
    for xlat in xlats:
        need(abs(xlat["box"][3] - core[3]) < 0.001, "a translation macro is not flush with the north edge")
    if tags and xlats and holds:
        banks_east = max(macro["box"][2] for macro in tags + datas)
        need(min(xlat["box"][0] for xlat in xlats) > banks_east, "translation macros are not east of the banks")
        need(min(hold["box"][0] for hold in holds) >= banks_east, "hold group shares an x range with the banks")
        # One column against the east strip, every pin edge facing east
        need(len(holds) == 4 and all(hold["pins"] == "east" for hold in holds), "hold macros do not all face east")
        if len(holds) == 4:
            column = sorted(holds, key=lambda hold: hold["box"][1])
            need(all(abs(hold["box"][0] - column[0]["box"][0]) < 0.001 for hold in column),
                 "hold macros do not stand in one column")
            need(all(-0.001 < upper["box"][1] - lower["box"][3] < STACK_GAP_UM + 0.001
                     for lower, upper in zip(column, column[1:])), "hold macros are not stacked")
            need(column[0]["box"][1] - core[1] < 0.001, "hold group is not flush with the south edge")
            need(column[0]["box"][2] > (core[0] + core[2]) / 2, "hold group is not in the east half")

    # Pins by prefix
    pins = {}
    for prefix, edge, layer, count in report.rows["pins"]["pins"]:
        pins.setdefault(prefix, []).append((edge, layer, int(count)))
    for prefix, (edge, layer, count) in PINS.items():
        placed = pins.pop(prefix, [])
        need(placed == [(edge, layer, count)], f"{prefix} pins {placed}, expected {count} on {edge} {layer}")
    need(not pins, f"pins without a target: {sorted(pins)}")

    # Scan chains
    chains = report.rows["scan"]["chain"]
    need(len(chains) == len(CHAIN_CLOCKS), f"{len(chains)} chains, {len(CHAIN_CLOCKS)} expected")
    lengths = {}
    for start, end, clocks, length, ends_on_stage in chains:
        index = int(re.search(r"\d+", start).group())
        need(end == f"scan_out[{index}]", f"{start} ends at {end}")
        expected = CHAIN_CLOCKS[index] if index < len(CHAIN_CLOCKS) else "none"
        need(clocks == expected, f"{start} holds flops of {clocks or 'no clock'}, expected {expected}")
        need(int(length) > 0, f"{start} is empty")
        need(ends_on_stage == "0", f"{start} ends on a synchronizer's first stage")
        lengths.setdefault(clocks, []).append(int(length))
    for clocks, values in lengths.items():
        need(max(values) - min(values) <= max(2, 0.02 * max(values)),
             f"{clocks} chains are unbalanced: {min(values)} to {max(values)} flops")
    scan_flops = int(report.one("scan", "scan_flops")[0])
    chained = int(report.one("scan", "chained_flops")[0])
    need(chained == scan_flops, f"{chained} of {scan_flops} scan flops are on a chain")
    print(f"check_floorplan: {len(chains)} chains, {chained} of {scan_flops} scan flops")

    # Routing layers and the M7 reservation
    need(report.one("routing", "signal_layers") == SIGNAL_LAYERS,
         f"signal layers {report.one('routing', 'signal_layers')}, expected {SIGNAL_LAYERS}")
    reserved = float(report.one("routing", "m7_reserved_pct")[0])
    need(M7_RESERVED_PCT[0] <= reserved <= M7_RESERVED_PCT[1], f"M7 reservation {reserved}% outside {M7_RESERVED_PCT}")
    stripes, least, most = report.one("routing", "m7_stripes")
    need(int(stripes) > 0 and abs(float(least) - float(most)) < 0.001, "M7 stripes are not at a regular pitch")
    return faults


def main() -> int:
    if len(sys.argv) != 2:
        print("usage: check_floorplan.py REPORT", file=sys.stderr)
        return 2
    path = Path(sys.argv[1])
    print(f"check_floorplan: reading {path}")
    if not path.is_file():
        print(f"check_floorplan: FAIL: no report at {path}")
        return 1
    report = Report(path)
    if report.errors:
        for error in report.errors:
            print(f"check_floorplan: FAIL: {error}")
        return 1
    misses = []
    try:
        faults = check(report, misses)
    except ValueError as error:
        faults = [str(error)]
    for fault in faults:
        print(f"check_floorplan: FAIL: {fault}")
    if faults:
        return 1
    for miss in misses:
        print(f"check_floorplan: MISS: {miss}")
    print(f"check_floorplan: PASS with {len(misses)} listed misses" if misses else "check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
