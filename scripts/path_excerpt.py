#!/usr/bin/env python3
"""Excerpt of the worst paths of an OpenSTA path report (report_checks).

Prints an reStructuredText table of the N paths with the least slack: start
and end point, path group, the clock arrival at the launching and the
capturing register, the data arrival, the required time and the slack, all
in ps. It stops with an error when the report holds no path, or when a path
lacks its group, its arrival, its required time or its slack.

    scripts/path_excerpt.py build/signoff/cdm/timing/func/SS/setup.rpt -n 5
"""
import argparse
import re
import sys


def parse(text):
    paths = []
    for block in re.split(r"^(?=Startpoint: )", text, flags=re.M)[1:]:
        path = {}
        for key, pattern in (
            ("start", r"^Startpoint: (\S+)"),
            ("end", r"^Endpoint: (\S+)"),
            ("group", r"^Path Group: (\S+)"),
            ("arrival", r"^\s+(-?\d+\.\d+)\s+data arrival time"),
            ("required", r"^\s+(-?\d+\.\d+)\s+data required time"),
            ("slack", r"^\s+(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)"),
        ):
            match = re.search(pattern, block, flags=re.M)
            if not match:
                raise ValueError(f"path from {path.get('start', '?')}: no {key}")
            path[key] = match.group(1)
        # The clock arrival at a register is the time on the line of its
        # first pin: in the launch part for the start point, and in the
        # capture part, after the data arrival, for the end point.
        launch_part, capture_part = block.split("data arrival time", 1)
        path["launch"] = pin_time(launch_part, path["start"])
        path["capture"] = pin_time(capture_part, path["end"])
        paths.append(path)
    if not paths:
        raise ValueError("no path in the report")
    return paths


def pin_time(part, instance):
    match = re.search(r"^\s+(?:\S+\s+)*?(-?\d+\.\d+)\s+[\^v] " + re.escape(instance) + r"/\S+ \(", part, flags=re.M)
    return match.group(1) if match else ""


def ps(value, offset=0.0):
    return "" if value == "" else f"{(float(value) - offset) * 1000:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("-n", type=int, default=5)
    parser.add_argument("--period", type=float, default=0.0,
                        help="period in ns, taken off the capture clock arrival of a setup path")
    args = parser.parse_args()
    try:
        with open(args.report) as handle:
            paths = parse(handle.read())
    except (OSError, ValueError) as error:
        sys.exit(f"path_excerpt: {args.report}: {error}")
    paths.sort(key=lambda path: float(path["slack"]))
    rows = [("start point", "end point", "group", "launch clock", "capture clock", "arrival", "required", "slack")]
    for path in paths[: args.n]:
        rows.append((path["start"], path["end"], path["group"], ps(path["launch"]),
                     ps(path["capture"], args.period), ps(path["arrival"]), ps(path["required"]), ps(path["slack"])))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    lines.append(rule)
    print("\n".join(lines))


if __name__ == "__main__":
    main()
