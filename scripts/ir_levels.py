#!/usr/bin/env python3
# Static drop of one supply net by grid level, for sizing the power grid
#
# Each variant runs OpenROAD's analyze_power_grid on the same database, cell
# power and feed points, with the resistance of some levels set to almost
# nothing. The drop that a level removes when it is made ideal is its share
# of the total. This is a study for the floorplan notes, not a sign-off check.
import argparse
import concurrent.futures
import csv
import os
import pathlib
import re
import subprocess
import sys
import tomllib

# Ohms a square (metal) or a cut (via), from the platform's setRC.tcl at the
# minimum widths. The platform gives M8, M9 and their vias none, so they take
# the values of the layers below, as the sign-off's analysis does.
MIN_WIDTH_UM = {"M1": 0.018, "M2": 0.018, "M3": 0.018, "M4": 0.024, "M5": 0.024, "M6": 0.032, "M7": 0.032}
LEVELS = {
    "rails": ["M1", "V1", "M2"],
    "stack": ["V2", "M3", "V3", "M4", "V4"],
    "m5m6": ["M5", "V5", "M6"],
    "m7": ["V6", "M7"],
    "top": ["V7", "M8", "V8", "M9", "V9", "Pad"],
}
# Cumulative variants from the top down: each makes one more level ideal.
VARIANTS = {
    "full": [],
    "top": ["top"],
    "m7": ["top", "m7"],
    "m5m6": ["top", "m7", "m5m6"],
    "stack": ["top", "m7", "m5m6", "stack"],
}
IDEAL_OHMS = 1e-6


def kit_resistances():
    platform = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    text = (platform / "setRC.tcl").read_text()
    ohms = {}
    for layer, kohm in re.findall(r"set_layer_rc -layer (M\d) -resistance (\S+)", text):
        ohms[layer] = float(kohm) * 1000 * MIN_WIDTH_UM[layer]
    for via, kohm in re.findall(r"set_layer_rc -via (V\d) -resistance (\S+)", text):
        ohms[via] = float(kohm) * 1000
    if not {"M1", "M7", "V1", "V8"} <= ohms.keys():
        raise SystemExit(f"setRC.tcl in {platform} lacks layer resistances")
    ohms["M8"] = ohms["M9"] = ohms["Pad"] = ohms["M7"]
    ohms["V9"] = ohms["V8"]
    return ohms


def read_power(path, added):
    watts = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t", quoting=csv.QUOTE_NONE):
            value = float(row["total_w"]) + added.get(row["cell"], 0.0) / 1e3
            if value > 0:
                watts[row["instance"]] = value
    if not watts:
        raise SystemExit(f"{path} holds no instance power")
    return watts


def tcl_list(items):
    return " ".join("{" + str(item) + "}" for item in items)


def write_script(path, database, net, volts, watts, sources, ohms, voltage_file):
    lines = [
        f"read_db {{{database}}}",
        "set block [ord::get_db_block]",
        "set tech [ord::get_db_tech]",
        f"set net [$block findNet {net}]",
        f"foreach {{layer ohms}} {{{tcl_list(sum(([layer, value] for layer, value in ohms.items()), []))}}} {{",
        "  [$tech findLayer $layer] setResistance $ohms",
        "}",
        "foreach other [$block getNets] {",
        f"  if {{[$other getSigType] eq \"POWER\"}} {{ set_pdnsim_net_voltage -net [$other getName] -voltage {volts} }}",
        "  if {[$other getSigType] eq \"GROUND\"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }",
        "}",
        # OpenROAD reads a script line by line, so a long table on one line
        # loads in a second where one entry a line takes many minutes.
        "array set watts {" + " ".join(f"{{{name}}} {value}" for name, value in watts.items()) + "}",
        "set counted 0",
        "foreach inst [$block getInsts] {",
        "  set name [string map {\\\\ {}} [$inst getName]]",
        "  if {[info exists watts($name)]} {",
        "    psm::set_inst_power $inst [sta::cmd_scene] $watts($name)",
        "    incr counted",
        "  }",
        "}",
        "puts \"instances with power $counted\"",
        "# Block pins become plain wires and the feed points become the pins.",
        "set wire [odb::dbSWire_create $net ROUTED]",
        "foreach port [$net getBTerms] {",
        "  foreach pin [$port getBPins] {",
        "    foreach box [$pin getBoxes] {",
        "      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE",
        "    }",
        "    odb::dbBPin_destroy $pin",
        "  }",
        "}",
        "set port [lindex [$net getBTerms] 0]",
        "if {$port eq \"\"} { set port [odb::dbBTerm_create $net feed] }",
        "set pin [odb::dbBPin_create $port]",
        "set dbu [$block getDbUnitsPerMicron]",
        "foreach {layer x y} {" + " ".join(f"{layer} {x} {y}" for layer, x, y in sources) + "} {",
        "  set px [expr {round($x * $dbu)}]",
        "  set py [expr {round($y * $dbu)}]",
        "  set under {}",
        "  foreach swire [$net getSWires] {",
        "    foreach box [$swire getWires] {",
        "      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer && [$box xMin] <= $px && $px <= [$box xMax]",
        "          && [$box yMin] <= $py && $py <= [$box yMax]} {",
        "        set under [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]",
        "      }",
        "    }",
        "  }",
        "  if {$under eq {}} { error \"feed point ($x, $y) lies on no $layer wire\" }",
        "  lassign $under left low right high",
        "  set width [expr {min($right - $left, $high - $low)}]",
        "  set x0 [expr {min(max($px - $width / 2, $left), $right - $width)}]",
        "  set y0 [expr {min(max($py - $width / 2, $low), $high - $width)}]",
        "  odb::dbBox_create $pin [$tech findLayer $layer] $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $width}]",
        "}",
        "$pin setPlacementStatus FIRM",
        f"analyze_power_grid -net {net} -voltage_file {{{voltage_file}}}",
    ]
    path.write_text("\n".join(lines) + "\n")


def run_variant(name, ideal, args, watts, sources, ohms, folder):
    levels = dict(ohms)
    for level in ideal:
        for layer in LEVELS[level]:
            levels[layer] = IDEAL_OHMS
    script = folder / f"{name}.tcl"
    write_script(script, os.path.abspath(args.database), args.net, args.volts, watts, sources, levels,
                 folder / f"{name}.voltage.csv")
    log = folder / f"{name}.log"
    with open(log, "w") as handle:
        result = subprocess.run([os.environ.get("OPENROAD", "openroad"), "-no_splash", "-threads", "1", "-exit",
                                 str(script)], stdout=handle, stderr=subprocess.STDOUT)
    text = log.read_text()
    match = re.search(r"Worstcase IR drop:\s*(\S+) V", text)
    counted = re.search(r"instances with power (\d+)", text)
    if result.returncode != 0 or not match or "Error" in text:
        raise SystemExit(f"variant {name} failed, see {log}")
    return float(match.group(1)), int(counted.group(1))


def main(argv):
    parser = argparse.ArgumentParser(description="Static drop by grid level, with levels made ideal in turn.")
    parser.add_argument("database", help="placed or routed database (.odb)")
    parser.add_argument("--power", required=True, help="instance power, a sign-off power/instances.tsv")
    parser.add_argument("--sources", required=True, help="the [power] table with the feed points")
    parser.add_argument("--net", default="VDD")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--out", required=True, help="folder for scripts and logs")
    parser.add_argument("--jobs", type=int, default=5)
    parser.add_argument("--macro-mw", action="append", default=[], metavar="MASTER=MW",
                        help="power added to each instance of a macro, as the specification assumes")
    args = parser.parse_args(argv)

    folder = pathlib.Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    ohms = kit_resistances()
    added = {}
    for entry in args.macro_mw:
        master, _, milliwatts = entry.partition("=")
        added[master] = float(milliwatts)
    watts = read_power(args.power, added)
    with open(args.sources, "rb") as handle:
        table = tomllib.load(handle)
    sources = table["power"]["sources"][args.net]
    total = sum(watts.values())

    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        futures = {name: pool.submit(run_variant, name, ideal, args, watts, sources, ohms, folder)
                   for name, ideal in VARIANTS.items()}
        drops = {name: future.result() for name, future in futures.items()}

    counted = drops["full"][1]
    print(f"{args.net}: {len(sources)} feed points, {counted} instances with power, {total * 1e3:.1f} mW in the table")
    print(f"{'variant':8s} {'ideal levels':32s} {'drop mV':>8s} {'drop %':>7s}")
    for name, ideal in VARIANTS.items():
        drop = drops[name][0]
        print(f"{name:8s} {','.join(ideal) or '-':32s} {drop * 1e3:8.2f} {100 * drop / args.volts:7.2f}")
    names = list(VARIANTS)
    print("share of each level, in % of the supply:")
    for current, following in zip(names, names[1:] + [None]):
        level = VARIANTS[following][-1] if following else "rails"
        rest = drops[following][0] if following else 0.0
        print(f"  {level:8s} {100 * (drops[current][0] - rest) / args.volts:6.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
