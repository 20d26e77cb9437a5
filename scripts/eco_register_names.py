#!/usr/bin/env python3
"""Copy of an ECO netlist in which each spare flop that became a register takes that register's name."""

import argparse
import re
import sys


def read_pairs(path):
    pairs = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 2:
                raise SystemExit("register names: %s line %d is not 'SPARE REGISTER'" % (path, number))
            pairs.append(fields)
    if not pairs:
        raise SystemExit("register names: %s names no register" % path)
    return pairs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pairs", required=True, help="the ECO stage's list: spare flop, then the RTL register")
    parser.add_argument("--reference", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    reference = open(args.reference).read()
    text = open(args.netlist).read()
    for spare, register in read_pairs(args.pairs):
        # The synthesized register keeps the RTL name with a suffix of its own
        found = sorted(set(re.findall(r"\\(%s\$\S*)\s" % re.escape(register), reference)))
        if len(found) != 1:
            raise SystemExit("register names: %d instances of %s in %s" % (len(found), register, args.reference))
        pattern = re.compile(r"(?<![\w\\])%s(?=\s*\()" % re.escape(spare))
        text, count = pattern.subn(lambda match: "\\%s " % found[0], text)
        if count != 1:
            raise SystemExit("register names: %s found %d times in %s" % (spare, count, args.netlist))
        print("register names: %s is %s" % (spare, found[0]))
    with open(args.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
