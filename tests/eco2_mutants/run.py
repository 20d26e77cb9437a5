#!/usr/bin/env python3
"""Hand mutants of release 1.4.1's change, each of which the patched bench must fail."""

import argparse
import os
import shutil
import subprocess
import sys

# The drawn mutants of sign-off fell outside the change, so these stand in
# for it: each breaks one rule of the refusal, STATUS[3] or the version.
MUTANTS = [
    ("refused write taken", "rtl/region_table.sv",
     "REG_TIMEOUT[3:0] && !timeout_refused) begin", "REG_TIMEOUT[3:0]) begin"),
    ("refusal answered OK", "rtl/region_table.sv",
     "            access_status = ACCESS_ERROR;\n            timeout_refused = 1'b1;",
     "            timeout_refused = 1'b1;"),
    ("bit 3 cleared by a write of bit 2", "rtl/region_table.sv",
     "REG_STATUS[3:0] && wdata_q[3]) begin", "REG_STATUS[3:0] && wdata_q[2]) begin"),
    ("bit 3 never set", "rtl/region_table.sv",
     "timeout_refused_q <= 1'b1;", "timeout_refused_q <= 1'b0;"),
    ("bit 3 reads 0", "rtl/region_table.sv",
     "{28'd0, timeout_refused_q, locked_q", "{28'd0, 1'b0, locked_q"),
    ("timeout of 1 refused too", "rtl/region_table.sv",
     "wdata_q[15:0] == '0", "wdata_q[15:1] == '0"),
    ("version bit 0 left low", "rtl/version_ties.sv",
     "assign version[0] = version[1];", "assign version[0] = unloaded_0;"),
]

# A change that alters nothing, so the check is seen to fail on a mutant
# that no bench can catch
NO_CHANGE = ("comment only", "rtl/region_table.sv",
             "REG_TIMEOUT[3:0] && !timeout_refused) begin", "REG_TIMEOUT[3:0] && !timeout_refused) begin // same")


def run_mutant(source, work, mutant, tests):
    name, path, old, new = mutant
    copy = os.path.join(work, name.replace(" ", "_"))
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(source, copy)
    target = os.path.join(copy, path)
    text = open(target).read()
    if text.count(old) != 1:
        raise SystemExit("eco2 mutants: '%s' is found %d times in %s" % (old, text.count(old), path))
    open(target, "w").write(text.replace(old, new))
    files = [os.path.join(copy, "rtl", "lre_pkg.sv")]
    files += sorted(os.path.join(copy, "rtl", f) for f in os.listdir(os.path.join(copy, "rtl"))
                    if f.endswith(".sv") and f != "lre_pkg.sv")
    for folder in ("tb/macros", "tb/cells", "cells", "model", "tb"):
        files += sorted(os.path.join(copy, folder, f) for f in os.listdir(os.path.join(copy, folder)) if f.endswith(".sv"))
    log = os.path.join(work, name.replace(" ", "_") + ".log")
    with open(log, "w") as handle:
        status = subprocess.call(["make", "--no-print-directory", "bench-four-state",
                                  "BENCH_FILES=" + " ".join(files), "BENCH_TESTS=" + " ".join(tests),
                                  "BENCH_PERIODS=0.888889", "BENCH_DIR=" + os.path.join(copy, "runs")],
                                 stdout=handle, stderr=subprocess.STDOUT)
    return status != 0, log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="the patched copy (rtl, cells, tb, model)")
    parser.add_argument("--work", required=True)
    parser.add_argument("--tests", default="bridge workload")
    parser.add_argument("--self-test", action="store_true", help="a mutant that changes nothing must survive")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    tests = args.tests.split()
    if args.self_test:
        caught, log = run_mutant(args.source, args.work, NO_CHANGE, tests)
        if caught:
            print("eco2 mutants self-test: FAIL, the unchanged copy failed the bench (%s)" % log)
            return 1
        print("eco2 mutants self-test: PASS, an unchanged copy survives and would fail this check")
        return 0
    survivors = []
    for mutant in MUTANTS:
        caught, log = run_mutant(args.source, args.work, mutant, tests)
        print("%-36s %s" % (mutant[0], "caught" if caught else "SURVIVED (%s)" % log))
        if not caught:
            survivors.append(mutant[0])
    print("eco2 mutants: %s, %d of %d caught" % ("FAIL" if survivors else "PASS", len(MUTANTS) - len(survivors), len(MUTANTS)))
    return 1 if survivors else 0


if __name__ == "__main__":
    sys.exit(main())
