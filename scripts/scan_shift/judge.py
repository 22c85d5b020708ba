#!/usr/bin/env python3
"""Finds the shift length of each scan chain from the simulated scan outputs."""

import argparse
import pathlib
import sys

MARGIN = 64


def read_expected(path):
    expected = {}
    if path:
        for line in path.read_text().splitlines():
            fields = line.split()
            expected[int(fields[1])] = int(fields[2])
    return expected


def judge(chain, sent, seen, expected, traced):
    cycles = len(sent)
    flipped = sent.translate(str.maketrans("01", "10"))
    for delay in range(1, cycles - MARGIN + 1):
        if seen[delay:] == sent[:cycles - delay]:
            inverted = False
        elif seen[delay:] == flipped[:cycles - delay]:
            inverted = True
        else:
            continue
        polarity = "inverted" if inverted else "true"
        if expected is not None and delay != expected:
            return False, f"shifts through {delay} flops, expected {expected}"
        # Every SDFH stage returns QN, so an odd chain must invert.
        if inverted != (delay % 2 == 1):
            return False, f"shifts through {delay} flops but arrives {polarity}, which that many inverting stages cannot give"
        return True, f"shifts through {delay} flops, arrives {polarity}" + ("" if expected is None else ", as expected")
    unknown = [cycle for cycle, bit in enumerate(seen) if bit not in "01"]
    hint = "" if traced is None else f" (the netlist trace finds {traced} flops)"
    if len(unknown) == cycles:
        return False, f"scan_out stays X or Z for all {cycles} cycles{hint}"
    known = [cycle for cycle, bit in enumerate(seen) if bit in "01"]
    late = [cycle for cycle in unknown if cycle > known[0]]
    if late:
        return False, f"scan_out is {seen[late[0]].upper()} at cycle {late[0]} after carrying data from cycle {known[0]}{hint}"
    return False, f"scan_out matches the pattern at no delay up to {cycles - MARGIN} cycles{hint}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--expected", type=pathlib.Path)
    options = parser.parse_args()
    work = options.work

    chains = int((work / "chain_count").read_text())
    pattern = (work / "pattern.txt").read_text().split()
    if not pattern or any(len(line) != chains or set(line) - set("01") for line in pattern):
        print("FAIL pattern.txt is malformed")
        return 1
    expected = read_expected(options.expected)
    traced = {}
    for line in (work / "traced.txt").read_text().splitlines():
        _, chain, length = line.split()
        if length.isdigit():
            traced[int(chain)] = int(length)

    results = {}
    for folder in sorted(work.glob("group_*")):
        group = [int(chain) for chain in (folder / "chains.txt").read_text().split()]
        output = folder / "scan_out.txt"
        lines = output.read_text().split() if output.exists() else []
        complete = lines[-1:] == ["end"] and len(lines) == len(pattern) + 1 \
            and all(len(line) == chains and not set(line) - set("01xzXZ") for line in lines[:-1])
        for chain in group:
            if not complete:
                results[chain] = (False, f"the simulation of {folder.name} did not complete, see {folder}/sim.log")
                continue
            column = chains - 1 - chain
            sent = "".join(line[column] for line in pattern)
            seen = "".join(line[column] for line in lines[:-1]).lower()
            results[chain] = judge(chain, sent, seen, expected.get(chain), traced.get(chain))

    passed = 0
    for chain in range(chains):
        success, message = results.get(chain, (False, "was not simulated"))
        passed += success
        print(f"chain {chain} {'PASS' if success else 'FAIL'} {message}")
    print(f"scan_shift: {passed} of {chains} chains pass")
    return 0 if passed == chains else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
