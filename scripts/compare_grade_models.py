#!/usr/bin/env python3
"""Holds that a committed Liberty model of the lre block serves both speed grades.

The committed models are written with the 1.125 GHz constraints of their
mode. The same layout's model written with the 1.2 GHz constraints of that
mode must equal it line by line, except for the block's leakage and the
values of the minimum_period arcs, which may differ by less than TOLERANCE
(relative). Any other difference, a missing or extra line, or a file
without those figures is a miss.
"""

import argparse
import os
import re
import sys
import tempfile

TOLERANCE = 1e-3
LEAKAGE = re.compile(r"^(\s*cell_leakage_power\s*:\s*)([-+0-9.eE]+)(;\s*)$")
VALUES = re.compile(r'^(\s*values\(")([-+0-9.eE]+)("\);\s*)$')
TIMING_TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+)\s*;")


class Miss(Exception):
    pass


def read_lines(path):
    if not os.path.isfile(path):
        raise Miss("cannot read %s" % path)
    with open(path) as file:
        return file.read().split("\n")


def relative(a, b):
    return abs(a - b) / max(abs(a), abs(b), 1e-30)


def compare(base_path, other_path):
    """Returns the misses and the figures that may differ."""
    base = read_lines(base_path)
    other = read_lines(other_path)
    misses = []
    figures = []
    if len(base) != len(other):
        misses.append("%s has %d lines, %s has %d" % (base_path, len(base), other_path, len(other)))
        return misses, figures
    timing_type = None
    leakage_seen = 0
    period_seen = 0
    for number, (left, right) in enumerate(zip(base, other), 1):
        match = TIMING_TYPE.match(left)
        if match:
            timing_type = match.group(1)
        elif left.strip().startswith("timing()"):
            timing_type = None
        if left == right:
            if LEAKAGE.match(left):
                leakage_seen += 1
            if timing_type == "minimum_period" and VALUES.match(left):
                period_seen += 1
            continue
        leak_left, leak_right = LEAKAGE.match(left), LEAKAGE.match(right)
        value_left, value_right = VALUES.match(left), VALUES.match(right)
        if leak_left and leak_right and leak_left.group(1) == leak_right.group(1):
            kind = "leakage"
            a, b = float(leak_left.group(2)), float(leak_right.group(2))
            leakage_seen += 1
        elif timing_type == "minimum_period" and value_left and value_right:
            kind = "minimum period"
            a, b = float(value_left.group(2)), float(value_right.group(2))
            period_seen += 1
        else:
            misses.append("line %d differs: %r against %r" % (number, left.strip(), right.strip()))
            continue
        change = relative(a, b)
        figures.append("line %d, %s: %s against %s (%.2g relative)" % (number, kind, a, b, change))
        if change >= TOLERANCE:
            misses.append("line %d, %s differs by %.2g relative, at least %g" % (number, kind, change, TOLERANCE))
    if leakage_seen != 1:
        misses.append("%d cell_leakage_power lines, expected 1" % leakage_seen)
    if period_seen == 0:
        misses.append("no minimum_period arc found")
    return misses, figures


def self_test(base_path):
    """Each bad copy must fail, and the file against itself must pass."""
    lines = read_lines(base_path)
    bad = {}
    table = next((i for i, line in enumerate(lines) if line.strip().startswith('values("') and "," in line), None)
    leak = next((i for i, line in enumerate(lines) if LEAKAGE.match(line)), None)
    if table is None or leak is None:
        raise Miss("self-test: %s has no delay table or leakage line" % base_path)
    changed = list(lines)
    changed[table] = changed[table].replace(",", ",1", 1)
    bad["a delay table changed"] = changed
    changed = list(lines)
    match = LEAKAGE.match(changed[leak])
    changed[leak] = "%s%.1f%s" % (match.group(1), float(match.group(2)) * 1.01, match.group(3))
    bad["leakage 1% higher"] = changed
    period = None
    timing_type = None
    for index, line in enumerate(lines):
        match = TIMING_TYPE.match(line)
        if match:
            timing_type = match.group(1)
        elif timing_type == "minimum_period" and VALUES.match(line):
            period = index
            break
    if period is None:
        raise Miss("self-test: %s has no minimum_period arc" % base_path)
    changed = list(lines)
    match = VALUES.match(changed[period])
    changed[period] = "%s%.5f%s" % (match.group(1), float(match.group(2)) * 1.01, match.group(3))
    bad["a minimum period 1% longer"] = changed
    bad["a line dropped"] = lines[:table] + lines[table + 1:]
    bad["no leakage line"] = [line for line in lines if not LEAKAGE.match(line)] + [""]
    results = []
    misses, _ = compare(base_path, base_path)
    results.append(("the file against itself", not misses, "passes"))
    with tempfile.TemporaryDirectory() as folder:
        for name, text in bad.items():
            path = os.path.join(folder, "bad.lib")
            with open(path, "w") as file:
                file.write("\n".join(text))
            misses, _ = compare(base_path, path)
            results.append((name, bool(misses), "fails"))
    for name, good, expected in results:
        print("self-test: %s %s: %s" % (name, expected, "yes" if good else "NO"))
    return all(good for _, good, _ in results)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--self-test", action="store_true", help="run the bad cases on BASE alone")
    parser.add_argument("base", help="committed model, written at 1.125 GHz")
    parser.add_argument("other", nargs="?", help="model of the same corner written at 1.2 GHz")
    args = parser.parse_args()
    try:
        if args.self_test:
            ok = self_test(args.base)
            print("self-test: %s" % ("PASS, every bad case fails" if ok else "FAIL"))
            return 0 if ok else 1
        if not args.other:
            raise Miss("no second model given")
        misses, figures = compare(args.base, args.other)
    except Miss as miss:
        print("grade models: FAIL, %s" % miss)
        return 1
    for figure in figures:
        print("grade models: " + figure)
    for miss in misses:
        print("grade models: miss: " + miss)
    print("grade models: %s, %s against %s" % ("FAIL" if misses else "PASS", args.base, args.other))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
