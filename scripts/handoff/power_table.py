#!/usr/bin/env python3
# Power table of a hand-off

import argparse
import csv
import hashlib
import json
import os
import re
import sys


def fail(message):
    print(f"Hand-off: FAIL: {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Full load from sign-off's power check
# The standard cells are the total less the macros, which at the top are the partitions with their own runs' power.
def full_load(report_path, database):
    if not os.path.isfile(report_path):
        fail(f"missing sign-off report {report_path}")
    with open(report_path) as handle:
        report = json.load(handle)
    power = report.get("checks", {}).get("power")
    if not power or power.get("status") != "pass":
        fail(f"{report_path} has no passed power check")
    figures = {name: entry["value"] for name, entry in power["figures"].items()}
    for name in ("power_mw", "macro_power_mw", "pad_power_mw", "sequential_power_mw",
                 "combinational_power_mw", "clock_power_mw"):
        if not isinstance(figures.get(name), (int, float)):
            fail(f"{report_path} gives no {name}")

    # Match the database that sign-off read
    digest = sha256(database)
    signed = [path for path, value in report.get("inputs", {}).items()
              if path.endswith("results/6_final.odb") and value == digest]
    if not signed:
        fail(f"{database} is not the database of {report_path}")
    return report["verdict"], {
        "standard_cells_mw": figures["power_mw"] - figures["macro_power_mw"] - figures["pad_power_mw"],
        "sequential_mw": figures["sequential_power_mw"],
        "combinational_mw": figures["combinational_power_mw"],
        "clock_mw": figures["clock_power_mw"],
        "macros_mw": figures["macro_power_mw"],
        "total_mw": figures["power_mw"],
    }


# Both windows from the idle power check
def idle_check(log_path, database):
    if not os.path.isfile(log_path):
        fail(f"missing idle power log {log_path}")
    with open(log_path) as handle:
        text = handle.read()
    source = re.search(r"^idle-power: \S+ from (\S+), scope", text, re.M)
    if not source:
        fail(f"{log_path} names no database")
    if os.path.realpath(source.group(1)) != os.path.realpath(database):
        fail(f"{log_path} measured {source.group(1)}, not {database}")
    windows = {}
    pattern = (r"^idle-power: (full|idle) window, standard cells ([0-9.]+) mW \(sequential ([0-9.]+), "
               r"combinational ([0-9.]+), clock ([0-9.]+)\)")
    for match in re.finditer(pattern, text, re.M):
        windows[match.group(1)] = {
            "standard_cells_mw": float(match.group(2)),
            "sequential_mw": float(match.group(3)),
            "combinational_mw": float(match.group(4)),
            "clock_mw": float(match.group(5)),
        }
    verdict = re.search(r"^(PASS|FAIL)  idle standard-cell power of \S+: .*$", text, re.M)
    if set(windows) != {"full", "idle"} or not verdict:
        fail(f"{log_path} holds no finished comparison of both windows")
    return verdict.group(0), windows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--state", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--idle-log", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    verdict, full = full_load(args.report, args.database)
    idle_verdict, windows = idle_check(args.idle_log, args.database)
    share = 100.0 * windows["idle"]["standard_cells_mw"] / full["standard_cells_mw"]

    # Write one row for each window and source
    columns = ["level", "state", "window", "source", "standard_cells_mw", "sequential_mw", "combinational_mw",
               "clock_mw", "macros_mw", "total_mw", "idle_share_pct"]
    rows = [
        dict(full, window="full load", source=f"sign-off power check, verdict {verdict}"),
        dict(windows["full"], window="full load", source="idle power check"),
        dict(windows["idle"], window="idle", source="idle power check", idle_share_pct=share),
    ]
    with open(args.output, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=columns)
        writer.writeheader()
        for row in rows:
            row.update(level=args.level, state=args.state)
            writer.writerow({key: f"{value:.3f}" if isinstance(value, float) else value for key, value in row.items()})
    print(f"Hand-off: {args.level} {args.state} full load {full['standard_cells_mw']:.3f} mW (sign-off), "
          f"idle {windows['idle']['standard_cells_mw']:.3f} mW, {share:.1f}% of full load")
    print(f"Hand-off: the idle power check reported: {idle_verdict}")


if __name__ == "__main__":
    main()
