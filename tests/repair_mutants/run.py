#!/usr/bin/env python3
"""Hand mutants of the timeout and core-reset repairs and of the TIMEOUT refusal, each of which the bench must fail."""

import argparse
import concurrent.futures
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

# Runs of the four-state bench, and runs of the long bench
RESETS = ["resets"]
LONG = ["longtimeout"]
REGISTERS = ["bridge", "workload"]

# name, file, text, replacement, runs that must fail
MUTANTS = [
    # timeout of 0xFFFF and a late check
    ("age compared on 16 bits", "rtl/scheduler.sv",
     "entry_aged_q || age > {1'b0, timeout};",
     "entry_aged_q || age[TIME_W-1:0] > timeout;", LONG),
    ("aged mark ignored", "rtl/scheduler.sv",
     "entry_aged_q || age > {1'b0, timeout};",
     "age > {1'b0, timeout};", LONG),
    ("entry marked aged at half the age", "rtl/scheduler.sv",
     "!sweep_overtaken && sweep_age[TIME_W];",
     "!sweep_overtaken && sweep_age[TIME_W-1];", LONG),
    ("aged mark kept when the entry is rewritten", "rtl/scheduler.sv",
     "aged_q[written_slot] <= 1'b0;",
     "aged_q[written_slot] <= aged_q[written_slot];", LONG),
    ("sweep stays on one entry", "rtl/scheduler.sv",
     "sweep_slot_q <= sweep_slot_q + 1'b1;",
     "sweep_slot_q <= sweep_slot_q;", LONG),
    ("send time written on 16 bits", "rtl/scheduler.sv",
     "    sent: now_q,",
     "    sent: {1'b0, now_q[TIME_W-1:0]},", LONG),

    # core reset under MAC backpressure
    ("queued trailer not inverted", "rtl/packer.sv",
     "<= ~slot_data_q[!read_slot_q][31:0];",
     "<= slot_data_q[!read_slot_q][31:0];", RESETS),
    ("header queued behind a trailer kept", "rtl/packer.sv",
     "assign drop_queued = close && bus_trailer && queued_valid;",
     "assign drop_queued = 1'b0;", RESETS),
    ("reset seen only while it lasts", "rtl/packer.sv",
     "assign kill = abort_q || !core_up;",
     "assign kill = !core_up;", RESETS),
    ("trailer inverted only while the reset lasts", "rtl/packer.sv",
     "assign trailer_crc = kill ? crc_through : ~crc_through;",
     "assign trailer_crc = !core_up ? crc_through : ~crc_through;", RESETS),
    ("new packet started during the close", "rtl/packer.sv",
     "rd_count != 4'd0 && !kill && rd_hdr0[37]",
     "rd_count != 4'd0 && 1'b1 && rd_hdr0[37]", RESETS),
    ("prepared line beat dropped instead of cut", "rtl/packer.sv",
     "(bus_trailer || queued_trailer || prep_header_q);",
     "(1'b1);", RESETS),
    ("prepared header cut into a trailer", "rtl/packer.sv",
     "(bus_trailer || queued_trailer || prep_header_q);",
     "(bus_trailer || queued_trailer);", RESETS),

    # second core reset in one MAC stall
    ("abort cleared with the slots still full", "rtl/packer.sv",
     "!prep_valid_q && slot_count_q == 2'd0) begin",
     "!prep_valid_q) begin", RESETS),
    ("abort cleared with both slots full", "rtl/packer.sv",
     "!prep_valid_q && slot_count_q == 2'd0) begin",
     "!prep_valid_q && slot_count_q != 2'd1) begin", RESETS),
    ("abort cleared only with a beat in the slots", "rtl/packer.sv",
     "!prep_valid_q && slot_count_q == 2'd0) begin",
     "!prep_valid_q && slot_count_q != 2'd0) begin", RESETS + ["workload"]),

    # TIMEOUT write of 0 refused
    ("refused write taken", "rtl/region_table.sv",
     "REG_TIMEOUT[3:0] && !timeout_refused) begin", "REG_TIMEOUT[3:0]) begin", REGISTERS),
    ("refusal answered OK", "rtl/region_table.sv",
     "            access_status = ACCESS_ERROR;\n            timeout_refused = 1'b1;",
     "            timeout_refused = 1'b1;", REGISTERS),
    ("bit 3 cleared by a write of bit 2", "rtl/region_table.sv",
     "REG_STATUS[3:0] && wdata_q[3]) begin", "REG_STATUS[3:0] && wdata_q[2]) begin", REGISTERS),
    ("bit 3 never set", "rtl/region_table.sv",
     "timeout_refused_q <= 1'b1;", "timeout_refused_q <= 1'b0;", REGISTERS),
    ("bit 3 reads 0", "rtl/region_table.sv",
     "{28'd0, timeout_refused_q, locked_q", "{28'd0, 1'b0, locked_q", REGISTERS),
    ("timeout of 1 refused too", "rtl/region_table.sv",
     "wdata_q[15:0] == '0", "wdata_q[15:1] == '0", REGISTERS),
]

# A copy changed only in a comment must pass every run that the mutants use
NO_CHANGE = ("comment only", "rtl/packer.sv",
             "assign kill = abort_q || !core_up;", "assign kill = abort_q || !core_up; // same",
             RESETS + LONG + REGISTERS)


def bench_files(copy):
    files = [os.path.join(copy, "rtl", "lre_pkg.sv")]
    files += sorted(os.path.join(copy, "rtl", name) for name in os.listdir(os.path.join(copy, "rtl"))
                    if name.endswith(".sv") and name != "lre_pkg.sv")
    for folder in ("tb/macros", "tb/cells", "cells", "model", "tb"):
        path = os.path.join(ROOT, folder)
        files += sorted(os.path.join(path, name) for name in os.listdir(path) if name.endswith(".sv"))
    return files


def run_mutant(work, mutant, period):
    name, path, old, new, tests = mutant
    label = name.replace(" ", "_")
    copy = os.path.join(work, label)
    shutil.rmtree(copy, ignore_errors=True)
    os.makedirs(copy)
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(copy, "rtl"))
    target = os.path.join(copy, path)
    text = open(target).read()
    if text.count(old) != 1:
        raise SystemExit("repair mutants: '%s' is found %d times in %s" % (old, text.count(old), path))
    open(target, "w").write(text.replace(old, new))

    short = [test for test in tests if test not in LONG]
    long = [test for test in tests if test in LONG]
    log = os.path.join(work, label + ".log")
    failed = False
    with open(log, "w") as handle:
        if short:
            status = subprocess.call(["make", "--no-print-directory", "-C", ROOT, "bench-four-state",
                                      "BENCH_FILES=" + " ".join(bench_files(copy)),
                                      "BENCH_TESTS=" + " ".join(short), "BENCH_PERIODS=" + period,
                                      "BENCH_DIR=" + os.path.join(copy, "runs")],
                                     stdout=handle, stderr=subprocess.STDOUT)
            failed = failed or status != 0
        if long:
            status = subprocess.call(["make", "--no-print-directory", "-C", ROOT, "bench-long",
                                      "LONG_RTL=" + os.path.join(copy, "rtl"),
                                      "LONG_TESTS=" + " ".join(long), "BENCH_PERIODS=" + period,
                                      "LONG_DIR=" + os.path.join(copy, "long")],
                                     stdout=handle, stderr=subprocess.STDOUT)
            failed = failed or status != 0
    return failed, log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="folder for the mutated copies and their logs")
    parser.add_argument("--period", default="0.888889", help="clk_core period in ns")
    parser.add_argument("--jobs", type=int, default=4, help="copies simulated at once, one simulator thread each")
    args = parser.parse_args()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    caught, log = run_mutant(work, NO_CHANGE, args.period)
    if caught:
        print("repair mutants: FAIL, the unchanged copy failed the bench (%s)" % log)
        return 1
    print("%-44s survived, as it must" % NO_CHANGE[0])

    survivors = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda mutant: run_mutant(work, mutant, args.period), MUTANTS))
    for mutant, (caught, log) in zip(MUTANTS, results):
        print("%-44s %s" % (mutant[0], ("caught by " + " ".join(mutant[4])) if caught else "SURVIVED (%s)" % log))
        if not caught:
            survivors.append(mutant[0])
    print("repair mutants: %s, %d of %d caught" % ("FAIL" if survivors else "PASS",
                                                   len(MUTANTS) - len(survivors), len(MUTANTS)))
    return 1 if survivors else 0


if __name__ == "__main__":
    sys.exit(main())
