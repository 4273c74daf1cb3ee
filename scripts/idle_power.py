#!/usr/bin/env python3
# Idle power helpers

import argparse
import re
import sys


def fail(message):
    print(f"idle-power: FAIL: {message}")
    sys.exit(1)


# Cell models from the kit's Liberty
# Yosys writes each cell's function with its internal state. Tracing stops after
# the port declarations, so the VCD holds cell pins and nothing else.
def write_models(args):
    ports = set()
    tracing = True
    lines = []
    modules = 0
    with open(args.source) as source:
        for line in source:
            line = line.rstrip("\n")
            header = re.match(r"module (\w+)\((.*)\);", line)
            if header:
                ports = {name.strip() for name in header.group(2).split(",") if name.strip()}
                tracing = True
                modules += 1
                lines.append(line)
                continue
            if line.startswith("endmodule"):
                if not tracing:
                    lines.append("  /* verilator tracing_on */")
                lines.append(line)
                continue
            declaration = re.match(r"\s*(input|output|inout|wire)\s+(\[[^\]]*\]\s*)?(\w+);", line)
            if tracing and not (declaration and declaration.group(3) in ports):
                lines.append("  /* verilator tracing_off */")
                tracing = False
            lines.append(line)
    if modules == 0:
        fail(f"no cell model in {args.source}")
    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"idle-power: {modules} cell models written to {args.output}")


# Cut windows out of one VCD
# Each window starts at time 0 with every value as it stood at the window's
# start and ends with a time stamp at its end, so that OpenSTA divides its
# counts by exactly the window's length.
UNITS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3, "ms": 1e6, "s": 1e9}


def cut_windows(args):
    windows = []
    for spec in args.window:
        name, start, end = spec.split(":")
        windows.append({"name": name, "start_ns": float(start), "end_ns": float(end),
                        "file": None, "done": False, "changes": 0})

    with open(args.vcd) as vcd:
        # Read the header and its time scale
        header = []
        for line in vcd:
            header.append(line)
            if "$enddefinitions" in line:
                break
        else:
            fail(f"{args.vcd} has no $enddefinitions")
        text = "".join(header)
        scale = re.search(r"\$timescale\s*(\d+)\s*(fs|ps|ns|us|ms|s)\s*\$end", text)
        if not scale:
            fail(f"{args.vcd} has no time scale that can be read")
        tick_ns = int(scale.group(1)) * UNITS[scale.group(2)]
        for window in windows:
            window["start"] = round(window["start_ns"] / tick_ns)
            window["end"] = round(window["end_ns"] / tick_ns)
        print(f"idle-power: {args.vcd}: {len(header)} header lines, one tick is {tick_ns} ns")

        # Follow the values and copy each change into the window that holds it
        values = {}
        active = None
        first_time = None
        time = 0
        for line in vcd:
            kind = line[0] if line else ""
            if kind == "#":
                time = int(line[1:])
                if first_time is None:
                    first_time = time
                if active and time >= active["end"]:
                    active["file"].write(f"#{active['end'] - active['start']}\n")
                    active["file"].close()
                    active["done"] = True
                    active = None
                if active is None:
                    for window in windows:
                        if not window["done"] and window["file"] is None and time > window["start"]:
                            if first_time > window["start"]:
                                fail(f"window {window['name']} starts before the VCD")
                            active = window
                            window["file"] = open(f"{args.output}_{window['name']}.vcd", "w")
                            window["file"].write(text)
                            window["file"].write("#0\n$dumpvars\n")
                            for code, value in values.items():
                                window["file"].write(value + code + "\n" if len(value) == 1 else f"{value} {code}\n")
                            window["file"].write("$end\n")
                            if time >= window["end"]:
                                fail(f"window {window['name']} holds no time stamp")
                            break
                if active:
                    active["file"].write(f"#{time - active['start']}\n")
                continue
            if kind in "01xzXZ" and kind:
                code = line[1:].strip()
                values[code] = kind
            elif kind in "bBrR" and kind:
                value, code = line.split()
                values[code] = value
            else:
                # Keywords around the initial dump carry no change of their own
                if line.strip() and not line.startswith("$"):
                    fail(f"unread VCD line at time {time}: {line.strip()[:60]}")
                continue
            if active:
                active["file"].write(line)
                active["changes"] += 1

    for window in windows:
        if not window["done"]:
            fail(f"the VCD ends at tick {time}, before window {window['name']} ends at tick {window['end']}")
        print(f"idle-power: window {window['name']} from {window['start_ns']} to {window['end_ns']} ns, "
              f"{window['changes']} changes, written to {args.output}_{window['name']}.vcd")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    models = commands.add_parser("models")
    models.add_argument("source")
    models.add_argument("output")
    windows = commands.add_parser("windows")
    windows.add_argument("vcd")
    windows.add_argument("output")
    windows.add_argument("window", nargs="+", help="NAME:START_NS:END_NS")
    args = parser.parse_args()
    if args.command == "models":
        write_models(args)
    else:
        cut_windows(args)


if __name__ == "__main__":
    main()
