import argparse
import json
import os
import re
import subprocess
import sys
import tomllib

import odb
import openroad

# TARGETS
UTILIZATION_LIMIT_PCT = 53.0
CHANNEL_LIMIT_UM = 12.0
SLVT_LIMIT_PCT = 25.0
HOLD_AREA_LIMIT_PCT = 10.0
TAP_SPREAD_LIMIT_PS = 20.0
INSERTION_LIMIT_PS = 600.0
SKEW_LIMIT_PS = 100.0

LEVELS = {"engine": "pse_engine", "table": "pse_table", "tile": "pse_tile"}
PARTITIONS = {"u_engine0": "pse_engine", "u_engine1": "pse_engine", "u_engine2": "pse_engine",
              "u_engine3": "pse_engine", "u_table": "pse_table"}
CORNERS = ["SS", "FF"]
HOLD_BUFFER = re.compile(r"^hold\d+$")  # repair_timing -hold names each buffer hold<N>
SLVT_CELL = re.compile(r"_ASAP7_75t_SL$")


class Report:
    def __init__(self, level):
        self.level = level
        self.failed = []

    def judge(self, item, passed, text):
        print(f"{'PASS' if passed else 'FAIL'} {self.level} {item}: {text}")
        if not passed:
            self.failed.append(item)

    def cannot_run(self, item, reason):
        self.judge(item, False, f"not measured, {reason}")

    def note(self, item, text):
        print(f"INFO {self.level} {item}: {text}")


# DATABASES
def database_path(build, level, stage):
    if stage == "final":
        return os.path.join(build, level, "6_final.odb")
    placed = os.path.join(build, level, "3_place.odb")
    stitched = os.path.join(build, level, "3_scan.odb")
    if os.path.exists(stitched) and (not os.path.exists(placed) or os.path.getmtime(stitched) >= os.path.getmtime(placed)):
        return stitched
    return placed


def load_block(path):
    if not os.path.exists(path):
        return None
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def um2(area, dbu):
    return area / dbu / dbu


# CELL CENSUS
# Fill and decap are left out of the cell counts, and taps count towards
# utilization only, as in the sign-off placement figures.
def census(block):
    dbu = block.getDbUnitsPerMicron()
    figures = {"cells": 0, "slvt": 0, "cell_area": 0.0, "tap_area": 0.0, "macro_area": 0.0,
               "hold_buffers": 0, "hold_area": 0.0, "hold_names": []}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        area = um2(master.getWidth() * master.getHeight(), dbu)
        kind = master.getType()
        if master.isBlock():
            figures["macro_area"] += area
        elif kind == "CORE_WELLTAP" or name.startswith("TAPCELL"):
            figures["tap_area"] += area
        elif kind == "CORE_SPACER" or name.startswith(("FILLER", "DECAP")):
            continue
        else:
            figures["cells"] += 1
            figures["cell_area"] += area
            if SLVT_CELL.search(name):
                figures["slvt"] += 1
            if HOLD_BUFFER.match(inst.getName()):
                figures["hold_buffers"] += 1
                figures["hold_area"] += area
                figures["hold_names"].append(inst.getName())
    return figures


# UTILIZATION
def check_utilization(report, block, figures):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = um2((core.xMax() - core.xMin()) * (core.yMax() - core.yMin()), dbu)
    used = figures["cell_area"] + figures["tap_area"] + figures["macro_area"]
    utilization = 100.0 * used / core_area
    # The figure is judged at the tenth of a percent to which it is recorded,
    # and no other tolerance is allowed.
    report.judge("utilization", round(utilization, 1) <= UTILIZATION_LIMIT_PCT,
                 f"{utilization:.2f}% ({used:.1f} of {core_area:.1f} um2 core), limit {UTILIZATION_LIMIT_PCT:.1f}%")


# VT MIX
def check_slvt(report, item, figures):
    if figures["cells"] == 0:
        report.cannot_run(item, "the database has no standard cells")
        return
    share = 100.0 * figures["slvt"] / figures["cells"]
    report.judge(item, share <= SLVT_LIMIT_PCT,
                 f"{share:.2f}% SLVT ({figures['slvt']} of {figures['cells']} cells), limit {SLVT_LIMIT_PCT:.0f}%")


# HOLD BUFFERS
def check_hold_buffers(report, item, figures, stage):
    if stage != "final":
        report.cannot_run(item, f"the {stage} database is from before hold repair "
                          f"({figures['hold_buffers']} hold buffers so far)")
        return
    if figures["cell_area"] == 0:
        report.cannot_run(item, "the database has no standard cells")
        return
    share = 100.0 * figures["hold_area"] / figures["cell_area"]
    example = f", such as {figures['hold_names'][0]}" if figures["hold_names"] else ""
    report.judge(item, share < HOLD_AREA_LIMIT_PCT,
                 f"{share:.2f}% of cell area ({figures['hold_buffers']} buffers, {figures['hold_area']:.1f} of "
                 f"{figures['cell_area']:.1f} um2{example}), limit under {HOLD_AREA_LIMIT_PCT:.0f}%")


# CLOCK PATH SLEW
def check_clock_slew(report, sdc_dir):
    limited = []
    for name in sorted(os.listdir(sdc_dir)):
        if not name.endswith(".sdc"):
            continue
        with open(os.path.join(sdc_dir, name)) as sdc:
            for line in sdc:
                code = line.split("#", 1)[0]
                if re.search(r"\bset_max_transition\b", code) and "-clock_path" in code:
                    limited.append(name)
                    break
    if not limited:
        report.judge("clock_slew", True, f"not applicable, no SDC in {sdc_dir} sets set_max_transition -clock_path")
        return
    report.cannot_run("clock_slew", f"{', '.join(limited)} sets set_max_transition -clock_path, "
                      "and the slew at every clock tree pin is not measured by this script")


# SIGN-OFF FIGURES
def print_signoff_utilization(report, build, level):
    path = os.path.join(build, "signoff", level, "report.json")
    if os.path.exists(path):
        with open(path) as file:
            figures = json.load(file).get("figures", {})
        if "utilisation_pct" in figures:
            report.note("utilization", f"sign-off gives {figures['utilisation_pct']}% in {path}")


# Sign-off judges each level against its own share of the 2.5% budget, so
# the IR drop is only printed here.
def print_ir(report, build, level):
    limits_path = os.path.join("signoff", f"{level}.limits.toml")
    limit = "unknown"
    if os.path.exists(limits_path):
        with open(limits_path, "rb") as limits:
            limit = tomllib.load(limits).get("limits", {}).get("ir_drop_pct", "unknown")
    report_path = os.path.join(build, "signoff", level, "report.json")
    if not os.path.exists(report_path):
        report.note(f"ir_drop {level}", f"no {report_path} yet, limit {limit}% (judged by signoff)")
        return
    with open(report_path) as file:
        figures = json.load(file).get("figures", {})
    if "ir_drop_pct" in figures:
        report.note(f"ir_drop {level}", f"{figures['ir_drop_pct']}% in {report_path}, limit {limit}% (judged by signoff)")
    else:
        report.note(f"ir_drop {level}", f"{report_path} has no ir_drop_pct, limit {limit}% (judged by signoff)")


# CHANNELS
# The free space is the die outline, notch included, less the partitions
# and the top's strips. Its widest point is the side of the largest empty
# square, found over every empty rectangle of the grid cut by all their
# edges. A ray cast from a partition side would measure the length of a
# channel that meets it, not its width.
def read_settings(path, names):
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.evalTclString(f"source {{{path}}}")
    return {name: float(design.evalTclString(f"set {name}")) for name in names}


def inside(points, x, y):
    result = False
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            result = not result
    return result


def widest_free_square(outline, blocked):
    xs = sorted({x for x, _ in outline} | {edge for box in blocked for edge in (box[0], box[2])})
    ys = sorted({y for _, y in outline} | {edge for box in blocked for edge in (box[1], box[3])})
    columns, rows = len(xs) - 1, len(ys) - 1
    free = [[False] * rows for _ in range(columns)]
    for i in range(columns):
        for j in range(rows):
            x = (xs[i] + xs[i + 1]) / 2
            y = (ys[j] + ys[j + 1]) / 2
            free[i][j] = inside(outline, x, y) and not any(b[0] < x < b[2] and b[1] < y < b[3] for b in blocked)
    best = (0, None)
    for i0 in range(columns):
        for j0 in range(rows):
            if not free[i0][j0]:
                continue
            top = rows
            for i1 in range(i0, columns):
                if not free[i1][j0]:
                    break
                j1 = j0
                while j1 + 1 < top and free[i1][j1 + 1]:
                    j1 += 1
                top = j1 + 1
                side = min(xs[i1 + 1] - xs[i0], ys[top] - ys[j0])
                if side > best[0]:
                    best = (side, (xs[i0], ys[j0], xs[i1 + 1], ys[top]))
    return best


def facing_gaps(partitions):
    gaps = []
    for first, a in partitions.items():
        for second, b in partitions.items():
            if b[0] >= a[2] and min(a[3], b[3]) > max(a[1], b[1]):
                gap = (a[2], max(a[1], b[1]), b[0], min(a[3], b[3]))
            elif b[1] >= a[3] and min(a[2], b[2]) > max(a[0], b[0]):
                gap = (max(a[0], b[0]), a[3], min(a[2], b[2]), b[1])
            else:
                continue
            between = [c for name, c in partitions.items() if name not in (first, second)
                       and c[0] < gap[2] and gap[0] < c[2] and c[1] < gap[3] and gap[1] < c[3]]
            if not between:
                gaps.append((first, second, min(gap[2] - gap[0], gap[3] - gap[1])))
    return gaps


def check_channels(report, block, settings_path):
    dbu = block.getDbUnitsPerMicron()
    partitions = {}
    for inst in block.getInsts():
        if inst.getName() in PARTITIONS and inst.isPlaced():
            box = inst.getBBox()
            partitions[inst.getName()] = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    missing = sorted(set(PARTITIONS) - set(partitions))
    if missing:
        report.cannot_run("channels", f"{', '.join(missing)} not placed in the database")
        return
    settings = read_settings(settings_path, ["south_strip_height", "west_strip_width"])
    core = block.getCoreArea()
    strips = [
        (core.xMin(), core.yMin(), core.xMax(), core.yMin() + round(settings["south_strip_height"] * dbu)),
        (core.xMin(), core.yMin(), core.xMin() + round(settings["west_strip_width"] * dbu), core.yMax()),
    ]
    # A partition with nothing under it stands on the strip, which reaches up to its south edge.
    for name, (x0, y0, x1, y1) in partitions.items():
        under = [other for other in partitions.values() if other[1] < y0 and other[0] < x1 and x0 < other[2]]
        if not under and y0 > strips[0][3]:
            strips.append((x0, core.yMin(), x1, y0))
    outline = [(point.x(), point.y()) for point in block.getDieAreaPolygon().getPoints()]
    if len(outline) > 1 and outline[0] == outline[-1]:
        outline.pop()
    for first, second, gap in facing_gaps(partitions):
        report.note("channels", f"{first} to {second} {gap / dbu:.2f} um")
    side, box = widest_free_square(outline, list(partitions.values()) + strips)
    if box is None:
        report.cannot_run("channels", "no free space between the partitions")
        return
    where = ", ".join(f"{value / dbu:.2f}" for value in box)
    report.judge("channels", side / dbu <= CHANNEL_LIMIT_UM,
                 f"widest free space {side / dbu:.2f} um (box {where} um), limit {CHANNEL_LIMIT_UM:.0f} um")


# TAP ARRIVALS
# The top's own netlist is timed with the partitions' Liberty views, whose
# clock pins are the ends of the H-tree, one session for each corner.
TAP_SCRIPT = """source flow/platform.tcl
foreach lib [concat [corner_libs {corner}] $macro_libs] {{
  read_liberty $lib
}}
read_liberty {engine_lib}
read_liberty {table_lib}
read_verilog {netlist}
link_design pse_tile
read_spef {spef}
set ::env(SIGNOFF_MODE) func
set clock_tree_built 1
read_sdc flow/sdc/pse_tile.sdc
worst_slack -max
foreach instance {{{instances}}} {{
  set latest ""
  set paths [[lindex [[get_pins $instance/clk] vertices] 0] path_iterator rise max]
  while {{[$paths has_next]}} {{
    set path [$paths next]
    if {{[string match "*(clock prop)*" [$path tag]]}} {{
      set arrival [expr {{[$path arrival] * 1e12}}]
      if {{$latest eq "" || $arrival > $latest}} {{
        set latest $arrival
      }}
    }}
  }}
  $paths finish
  puts "tap $instance $latest"
}}
"""


def check_taps(report, build, stage, work):
    if stage != "final":
        report.cannot_run("tap_arrival", f"the {stage} top has no clock tree")
        return
    for corner in CORNERS:
        item = f"tap_arrival {corner}"
        inputs = {
            "netlist": os.path.join(build, "pse_tile", "6_final.v"),
            "spef": os.path.join(build, "signoff", "pse_tile", "parasitics", f"{corner}.spef"),
            "engine_lib": os.path.join(build, "pse_engine", f"pse_engine_{corner}.lib"),
            "table_lib": os.path.join(build, "pse_table", f"pse_table_{corner}.lib"),
        }
        missing = [path for path in inputs.values() if not os.path.exists(path)]
        if missing:
            report.cannot_run(item, f"{', '.join(missing)} missing")
            continue
        script = os.path.join(work, f"taps_{corner}.tcl")
        with open(script, "w") as file:
            file.write(TAP_SCRIPT.format(corner=corner, instances=" ".join(PARTITIONS), **inputs))
        run = subprocess.run(["sta", "-no_splash", "-exit", script], capture_output=True, text=True)
        with open(os.path.join(work, f"taps_{corner}.log"), "w") as log:
            log.write(run.stdout + run.stderr)
        arrivals = {}
        for line in run.stdout.splitlines():
            fields = line.split()
            if len(fields) == 3 and fields[0] == "tap":
                arrivals[fields[1]] = float(fields[2]) if fields[2] else None
        if run.returncode != 0 or len(arrivals) != len(PARTITIONS) or None in arrivals.values():
            report.cannot_run(item, f"the session failed or found no propagated clock (see {work}/taps_{corner}.log)")
            continue
        spread = max(arrivals.values()) - min(arrivals.values())
        listed = ", ".join(f"{name} {value:.1f}" for name, value in arrivals.items())
        report.judge(item, spread <= TAP_SPREAD_LIMIT_PS,
                     f"spread {spread:.1f} ps ({listed} ps), limit {TAP_SPREAD_LIMIT_PS:.0f} ps")


# FLAT CLOCK FIGURES
# Insertion delay and skew come from the summaries of the flat timing run,
# which must be newer than every netlist and SPEF that it reads.
def flat_inputs(build, corner):
    files = [os.path.join(build, level, "6_final.v") for level in LEVELS.values()]
    files += [os.path.join(build, "signoff", level, "parasitics", f"{corner}.spef") for level in LEVELS.values()]
    return files


def read_summary(path):
    figures = {"sram": []}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if fields and fields[0] == "sram":
                figures["sram"].append(fields[1:])
            elif len(fields) >= 2:
                figures[fields[0]] = fields[1:]
    return figures


def check_flat_clock(report, build, stage, work):
    for corner in CORNERS:
        items = [f"insertion_delay {corner}", f"flop_skew {corner}"]
        if stage != "final":
            for item in items:
                report.cannot_run(item, f"the {stage} netlists have no clock tree")
            continue
        path = os.path.join(work, f"flat_final_func_{corner}.txt")
        if not os.path.exists(path):
            for item in items:
                report.cannot_run(item, f"{path} is missing (make flat-timing)")
            continue
        stale = [file for file in flat_inputs(build, corner)
                 if not os.path.exists(file) or os.path.getmtime(file) > os.path.getmtime(path)]
        if stale:
            for item in items:
                report.cannot_run(item, f"{path} is older than {stale[0]} or that file is missing")
            continue
        figures = read_summary(path)
        srams = [float(fields[4]) for fields in figures["sram"] if fields[4] != "none"]
        if srams:
            report.note(f"sram_latency {corner}", f"{min(srams):.1f} to {max(srams):.1f} ps over {len(srams)} SRAMs")
        if "flop_latency_max_ps" not in figures:
            for item in items:
                report.cannot_run(item, f"{path} gives no flop latency ({' '.join(figures.get('flop_latency', []))})")
            continue
        high = float(figures["flop_latency_max_ps"][0])
        low = float(figures["flop_latency_min_ps"][0])
        skew = float(figures["flop_skew_ps"][0])
        flops = figures.get("flops", ["?"])[0]
        report.judge(items[0], high <= INSERTION_LIMIT_PS,
                     f"{high:.1f} ps latest of {flops} flops, limit {INSERTION_LIMIT_PS:.0f} ps")
        report.judge(items[1], skew <= SKEW_LIMIT_PS,
                     f"{skew:.1f} ps ({low:.1f} to {high:.1f} ps), limit {SKEW_LIMIT_PS:.0f} ps")


# LEVELS
def check_partition(level, args):
    report = Report(level)
    path = args.database or database_path(args.build, level, args.stage)
    print(f"{level}: {args.stage} database {path}")
    block = load_block(path)
    if block is None:
        for item in ("utilization", "slvt", "hold_buffers"):
            report.cannot_run(item, f"{path} does not exist")
    else:
        figures = census(block)
        check_utilization(report, block, figures)
        print_signoff_utilization(report, args.build, level)
        check_slvt(report, "slvt", figures)
        check_hold_buffers(report, "hold_buffers", figures, args.stage)
    check_clock_slew(report, args.sdc_dir)
    print_ir(report, args.build, level)
    return report


def check_tile(args):
    report = Report("pse_tile")
    path = args.database or database_path(args.build, "pse_tile", args.stage)
    print(f"pse_tile: {args.stage} database {path}")
    block = load_block(path)
    totals = None
    if block is None:
        for item in ("channels", "slvt", "hold_buffers", "slvt_whole", "hold_buffers_whole"):
            report.cannot_run(item, f"{path} does not exist")
    else:
        check_channels(report, block, args.settings)
        figures = census(block)
        check_slvt(report, "slvt", figures)
        check_hold_buffers(report, "hold_buffers", figures, args.stage)

        # WHOLE TILE
        totals = dict(figures)
        for level, copies in (("pse_engine", 4), ("pse_table", 1)):
            partition_path = database_path(args.build, level, args.stage)
            partition = load_block(partition_path)
            if partition is None:
                totals = None
                for item in ("slvt_whole", "hold_buffers_whole"):
                    report.cannot_run(item, f"{partition_path} does not exist")
                break
            counted = census(partition)
            for key in ("cells", "slvt", "cell_area", "hold_buffers", "hold_area"):
                totals[key] += copies * counted[key]
        if totals is not None:
            check_slvt(report, "slvt_whole", totals)
            check_hold_buffers(report, "hold_buffers_whole", totals, args.stage)
    check_taps(report, args.build, args.stage, args.work)
    check_flat_clock(report, args.build, args.stage, args.work)
    check_clock_slew(report, args.sdc_dir)
    for level in LEVELS.values():
        print_ir(report, args.build, level)
    return report


def main():
    parser = argparse.ArgumentParser(description="Measure the tile's own targets on the built databases.")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--stage", choices=["final", "placed"], default="final")
    parser.add_argument("--database", help="database to read in place of the stage's own")
    parser.add_argument("--build", default="build")
    parser.add_argument("--work", default="build/targets", help="flat timing summaries and scratch files")
    parser.add_argument("--sdc-dir", default="flow/sdc")
    parser.add_argument("--settings", default="flow/pd/pse_tile.cfg.tcl", help="the top's floorplan settings")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    if args.level == "tile":
        report = check_tile(args)
    else:
        report = check_partition(LEVELS[args.level], args)

    if args.stage != "final":
        print(f"note: {args.stage} stage, so these figures are estimates and not a sign-off result")
    if report.failed:
        print(f"{report.level}: FAIL ({len(report.failed)} items: {', '.join(sorted(set(report.failed)))})")
        sys.exit(1)
    print(f"{report.level}: PASS")


if __name__ == "__main__":
    main()
