#!/usr/bin/env python3
"""Static IR drop of the top with each partition's power spread over its area.

The top's sign-off drop analysis draws a hardened partition's whole power at
one node near its centre. This check cuts each partition into split x split
blocks that share its power (flow/pd/tile_ir_split.tcl), feeds the grid at the
grid stage's feed points and reads the worst drop on VDD and VSS
(flow/pd/tile_ir.tcl). The partitions' and the top's power come from their
sign-off runs' report.json (power_mw, and the top's own power_mw less
macro_power_mw). It fails where either net drops more than the limit, and
where anything it needs is missing or unread.

It reads the grid stage's database, where the top's own cells are not
placed yet and their power draws on no node, so the figure covers the path
from the feed points to the partitions' pins.
"""
import argparse
import json
import os
import re
import subprocess
import sys


def power(report, figure):
    with open(report) as handle:
        data = json.load(handle)
    value = data.get("figures", {}).get(figure)
    if not isinstance(value, (int, float)):
        raise SystemExit(f"check_ir_tile: no figure {figure} in {report}")
    return float(value)


def run(env, script, log):
    command = ["openroad", "-no_init", "-no_splash", "-exit", script]
    with open(log, "w") as handle:
        result = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        text = handle.read()
    if result.returncode != 0 or re.search(r"^\[ERROR|^Error", text, re.M):
        sys.stdout.write(text[-3000:])
        raise SystemExit(f"check_ir_tile: {script} failed, see {log}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", default="build/pse_tile/2_pdn.odb")
    parser.add_argument("--sources", default="build/pse_tile/power_sources.toml")
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("--split", type=int, default=8)
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--limit", type=float, default=2.0, help="percent of the supply (the top's share)")
    parser.add_argument("--out", default="build/targets/ir_tile")
    args = parser.parse_args()

    for path in (args.db, args.sources):
        if not os.path.exists(path):
            raise SystemExit(f"check_ir_tile: {path} is missing")
    engine_mw = power(os.path.join(args.signoff, "pse_engine", "report.json"), "power_mw")
    table_mw = power(os.path.join(args.signoff, "pse_table", "report.json"), "power_mw")
    tile = os.path.join(args.signoff, "pse_tile", "report.json")
    top_mw = power(tile, "power_mw") - power(tile, "macro_power_mw")
    os.makedirs(args.out, exist_ok=True)

    env = dict(os.environ)
    env.update({
        "IR_INPUT": args.db,
        "IR_OUTPUT": os.path.join(args.out, "split.odb"),
        "IR_DB": os.path.join(args.out, "split.odb"),
        "IR_BLOCKS": os.path.join(args.out, "blocks.txt"),
        "IR_SPLIT": str(args.split),
        "IR_SOURCES": args.sources,
        "IR_VOLTS": str(args.volts),
        "IR_ENGINE_MW": str(engine_mw),
        "IR_TABLE_MW": str(table_mw),
        "IR_TOP_MW": str(top_mw),
        "IR_DIR": args.out,
        "THREADS": env.get("THREADS", "4"),
    })
    run(env, "flow/pd/tile_ir_split.tcl", os.path.join(args.out, "split.log"))
    text = run(env, "flow/pd/tile_ir.tcl", os.path.join(args.out, "ir.log"))

    print(f"power: engine {engine_mw:.2f} mW each, table {table_mw:.2f} mW, top's own cells {top_mw:.2f} mW; "
          f"partitions cut {args.split} x {args.split}")
    for line in text.splitlines():
        if line.startswith(("power drawn", "feed points")):
            print(line)
    results = {}
    for net, pct, inst, x, y in re.findall(r"^ir (\S+) ([0-9.]+) (\S+) (\S+) (\S+)$", text, re.M):
        results[net] = (float(pct), inst, x, y)
    failed = False
    for net in ("VDD", "VSS"):
        if net not in results:
            print(f"FAIL {net}: no result read")
            failed = True
            continue
        pct, inst, x, y = results[net]
        verdict = "PASS" if pct <= args.limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} {net}: {pct:.3f}% against {args.limit}% at {inst} ({x}, {y} um)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
