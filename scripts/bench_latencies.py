#!/usr/bin/env python3
"""Worst capture and commit latencies of the four-state bench runs."""

import argparse
import pathlib
import re
import sys
import tempfile

ORDER_LIMIT = 4
COMMIT_CYCLES = 1

ORDER_TIMED = re.compile(r"order table: (\d+) lines timed, worst (\d+) core cycles, limit (\d+)$")
ORDER_NONE = "order table: no line captured, nothing measured"
COMMIT_TIMED = re.compile(r"commit check: (\d+) releases timed, worst (\d+) core cycles, limit (\d+)$")
COMMIT_NONE = "commit check: no commit released, nothing measured"


def read_run(path):
    """Lines and commits timed in one run, with their worst cycles, or a list of faults."""
    faults = []
    if not path.is_file():
        return None, [f"{path}: missing"]
    lines = path.read_text(errors="replace").splitlines()
    if not any(line.startswith("BENCH PASS") for line in lines):
        faults.append(f"{path}: no BENCH PASS")
    if any("BENCH FAIL" in line or "BENCH ERROR" in line for line in lines):
        faults.append(f"{path}: BENCH FAIL or BENCH ERROR")
    if any(line.startswith("ERROR") or "assertion failed" in line for line in lines):
        faults.append(f"{path}: simulator error or failed assertion")
    if any("latency not measured" in line for line in lines):
        faults.append(f"{path}: the build left the probes out")

    run = {}
    for key, timed, none, limit in (("order", ORDER_TIMED, ORDER_NONE, ORDER_LIMIT),
                                    ("commit", COMMIT_TIMED, COMMIT_NONE, COMMIT_CYCLES)):
        found = [line for line in lines if f"] {none.split(':')[0]}:" in line]
        if len(found) != 1:
            faults.append(f"{path}: {len(found)} {key} summary lines, expected 1")
            continue
        text = found[0].split("] ", 1)[1].strip()
        if text == none:
            run[key] = (0, None)
            continue
        match = timed.match(text)
        if not match:
            faults.append(f"{path}: unparsed line '{text}'")
            continue
        count, worst, stated = (int(value) for value in match.groups())
        if stated != limit:
            faults.append(f"{path}: {key} limit {stated}, must be {limit}")
        if count == 0 or worst > limit:
            faults.append(f"{path}: {key} {count} timed, worst {worst}, limit {limit}")
        run[key] = (count, worst)
    return run, faults


def summarize(folder, tests, periods):
    faults = []
    rows = []
    for period in periods:
        worst = {"order": (None, []), "commit": (None, [])}
        counted = {"order": 0, "commit": 0}
        for test in tests:
            run, run_faults = read_run(folder / f"{test}@{period}.log")
            faults += run_faults
            if run is None or run_faults:
                continue
            cells = []
            for key in ("order", "commit"):
                count, cycles = run[key]
                counted[key] += count
                cells += [str(count), "-" if cycles is None else str(cycles)]
                if cycles is not None:
                    if worst[key][0] is None or cycles > worst[key][0]:
                        worst[key] = (cycles, [test])
                    elif cycles == worst[key][0]:
                        worst[key][1].append(test)
            rows.append(f"{period:>9} {test:<13} {cells[0]:>7} {cells[1]:>6} {cells[2]:>7} {cells[3]:>6}")
        for key in ("order", "commit"):
            if counted[key] == 0:
                faults.append(f"{period} ns: no {key} latency timed in any run")
        if worst["commit"][0] is not None and worst["commit"][0] != COMMIT_CYCLES:
            faults.append(f"{period} ns: commit check worst {worst['commit'][0]} core cycles, fixed at {COMMIT_CYCLES}")
        if not faults:
            timing = len([row for row in rows if row.startswith(f"{period:>9} ") and not row.endswith("-")])
            for key, name in (("order", "snoop to order table"), ("commit", "commit check")):
                cycles, where = worst[key]
                rows.append(f"{period:>9} worst {name}: {cycles} core cycles, in {len(where)} of {timing} timing runs")
    return rows, faults


def report(folder, tests, periods):
    rows, faults = summarize(folder, tests, periods)
    print(f"{'period ns':>9} {'run':<13} {'lines':>7} {'worst':>6} {'commits':>7} {'worst':>6}")
    for row in rows:
        print(row)
    for fault in faults:
        print(f"FAIL {fault}")
    print("bench latencies: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


GOOD = """[0.0 ns] test workload
[10.0 ns] order table: 20 lines timed, worst 4 core cycles, limit 4
[10.0 ns] commit check: 3 releases timed, worst 1 core cycles, limit 1
BENCH PASS
"""
QUIET = """[10.0 ns] order table: no line captured, nothing measured
[10.0 ns] commit check: no commit released, nothing measured
BENCH PASS
"""
BAD = {
    "missing log": None,
    "order worst over the limit": GOOD.replace("worst 4 core", "worst 5 core"),
    "commit check in two cycles": GOOD.replace("worst 1 core cycles, limit 1", "worst 2 core cycles, limit 1"),
    "loosened limit": GOOD.replace("limit 4", "limit 5"),
    "commit line missing": GOOD.replace("[10.0 ns] commit check: 3 releases timed, worst 1 core cycles, limit 1\n", ""),
    "unparsed summary": GOOD.replace("20 lines timed", "twenty lines timed"),
    "bench error": GOOD + "BENCH ERROR line 0x1 reached the order table late\n",
    "failed assertion": GOOD + "ERROR: rtl/retire.sv:170: concurrent assertion failed\n",
    "no pass line": GOOD.replace("BENCH PASS", "BENCH FAIL (1 errors)"),
    "probes left out": GOOD.replace("[0.0 ns] test workload", "[9.0 ns] capture and commit latency not measured: no probes"),
    "nothing timed at all": QUIET,
}


def self_test():
    failures = 0
    with tempfile.TemporaryDirectory() as scratch:
        folder = pathlib.Path(scratch)
        cases = [("good", GOOD, False)] + [(name, text, True) for name, text in BAD.items()]
        for name, text, must_fail in cases:
            for old in folder.iterdir():
                old.unlink()
            (folder / "quiet@0.8.log").write_text(QUIET)
            if text is not None:
                (folder / "busy@0.8.log").write_text(text)
            tests = ["busy"] if name == "nothing timed at all" else ["busy", "quiet"]
            if name == "nothing timed at all":
                (folder / "busy@0.8.log").write_text(QUIET)
            _, faults = summarize(folder, tests, ["0.8"])
            if bool(faults) != must_fail:
                print(f"self-test: case '{name}' gave {faults or 'no fault'}")
                failures += 1
    print(f"bench latencies self-test: {len(BAD)} bad cases, " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--dir", type=pathlib.Path)
    parser.add_argument("--tests", help="runs as the make include names them (test or test,seed)")
    parser.add_argument("--periods")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not (args.dir and args.tests and args.periods):
        parser.error("--dir, --tests and --periods are needed")
    tests = [entry.split(",")[0] for entry in args.tests.split()]
    return report(args.dir, tests, args.periods.split())


if __name__ == "__main__":
    sys.exit(main())
