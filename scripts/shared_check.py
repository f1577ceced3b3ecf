import argparse
import csv
import glob
import json
import os
import re
import shutil
import subprocess
import sys

PATCHES = "tests/shared_check"
ECO_PATCHES = sorted(glob.glob("eco/*.patch"))
PERIODS = ["1.25", "1.111"]
STEPPINGS = ["base", "next"]
FAULTS = ["prefix_order", "initial_twice", "lost_mover"]
FAULT_TESTS = ["shared_collide", "shared", "hot_slice"]
OPCODES = ["ADD", "SMIN", "SMAX", "UMIN", "UMAX", "AND", "OR", "XOR", "XCHG", "CAS"]
VALUE_FAULTS = ["raise_op", "swap_op", "again_op"]

# Messages of the shared-word checks in the scoreboard and in its bank command check
SHARED_MESSAGE = re.compile(r"shared word|fit no serial order|moved shared word")
MOVED = re.compile(r"(\d+) requests moved shared word ([0-9a-f]+) lane (\d) on from ([0-9a-f]+)")
NO_ORDER = re.compile(r"fit no serial order, the first (\w+) tag \d+ on word ([0-9a-f]+) lane (\d) returned ([0-9a-f]+)")


def variants():
    """Source trees: stepping, bench, and the patches on top of the stepping's own."""
    trees = {}
    for stepping in STEPPINGS:
        trees[f"{stepping}_locked"] = (stepping, [], [])
        trees[f"{stepping}_collide"] = (stepping, ["collide"], [])
        trees[f"{stepping}_fixed"] = (stepping, ["collide", "check"], [])
        for fault in FAULTS:
            trees[f"{stepping}_fixed_{fault}"] = (stepping, ["collide", "check"], [f"faults/{fault}"])
    trees["base_locked_values"] = ("base", [], ["faults/bench_values"])
    trees["base_fixed_values"] = ("base", ["collide", "check"], ["faults/bench_values"])
    return trees


def runs(seeds):
    """Each run: name, source tree, plusargs, and what it must show."""
    table = []
    for stepping in STEPPINGS:
        for period in PERIODS:
            for seed in range(1, seeds + 1):
                for bench in ["locked", "fixed"]:
                    expect = "pass" if bench == "fixed" else "any"
                    table.append((f"seed_{stepping}_{bench}_{period}_{seed}", f"{stepping}_{bench}",
                                  f"+test=shared +seed={seed}", period, expect))
            table.append((f"collide_{stepping}_locked_{period}", f"{stepping}_collide", "+test=shared_collide",
                          period, "shared_fail"))
            table.append((f"collide_{stepping}_fixed_{period}", f"{stepping}_fixed", "+test=shared_collide",
                          period, "pass"))
            table.append((f"return_{stepping}_fixed_{period}", f"{stepping}_fixed", "+test=shared_return",
                          period, "return_fail"))
        for fault in FAULTS:
            for test in FAULT_TESTS:
                expect = "shared_fail" if test == "shared_collide" else "fail"
                table.append((f"fault_{stepping}_{fault}_{test}", f"{stepping}_fixed_{fault}", f"+test={test}",
                              "1.25", expect))
    for bench in ["locked", "fixed"]:
        for fault in VALUE_FAULTS:
            for code, name in enumerate(OPCODES):
                table.append((f"values_{bench}_{fault}_{name}", f"base_{bench}_values",
                              f"+test=shared +{fault}={code}", "1.25", "shared_fail"))
    return table


def apply(tree, patch):
    with open(patch) as handle:
        result = subprocess.run(["patch", "-p1", "-s", "--no-backup-if-mismatch", "-d", tree], stdin=handle,
                                capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"shared_check ERROR {patch} does not apply to {tree}:\n{result.stdout}{result.stderr}")


def file_list(tree, out):
    with open("designs/acu_top.json") as handle:
        design = json.load(handle)
    patterns = [tree + "/" + pattern for pattern in design["files"]]
    patterns += [f"{tree}/tb/macros/fakeregfile_64x64.sv", f"{tree}/tb/macros/fakeregfile_128x64.sv",
                 f"{tree}/tb/cells/ICGx1_ASAP7_75t_L.sv"]
    patterns += [tree + "/" + pattern for pattern in design["bench"]["files"]]
    files = []
    for pattern in patterns:
        found = sorted(glob.glob(pattern))
        if not found:
            sys.exit(f"shared_check ERROR {pattern} matches nothing")
        files.extend(found)
    with open(out, "w") as handle:
        handle.write("".join(f"{path}\n" for path in files))


def prepare(arguments):
    source = os.path.join(arguments.out, "src")
    shutil.rmtree(source, ignore_errors=True)
    for name, (stepping, bench, faults) in variants().items():
        tree = os.path.join(source, name)
        os.makedirs(tree)
        shutil.copytree("rtl", os.path.join(tree, "rtl"))
        shutil.copytree("tb", os.path.join(tree, "tb"))
        for patch in bench:
            apply(tree, f"{PATCHES}/{patch}.patch")
        if stepping == "next":
            for patch in ECO_PATCHES:
                apply(tree, patch)
        for patch in faults:
            apply(tree, f"{PATCHES}/{patch}.patch")
        file_list(tree, os.path.join(tree, "files.f"))

    os.makedirs(os.path.join(arguments.out, "logs"), exist_ok=True)
    with open(os.path.join(arguments.out, "runs.txt"), "w") as handle:
        for name, tree, plusargs, period, _ in runs(arguments.seeds):
            handle.write(f"{name} {source}/{tree} {plusargs} +period_ns={period}\n")
    print(f"shared_check: {len(variants())} source trees, {len(runs(arguments.seeds))} runs")


def verdict(path):
    if not os.path.exists(path):
        return "missing", []
    with open(path, errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle]
    errors = [line for line in lines if line.startswith("ERROR")]
    if any(line.startswith("BENCH FAIL") for line in lines):
        return "fail", errors
    if lines and lines[-1] == "BENCH PASS" and not errors:
        return "pass", errors
    return "no verdict", errors


def first_collision(errors):
    for line in errors:
        match = MOVED.search(line)
        if match:
            return match.group(2), match.group(3), match.group(4)
    for line in errors:
        match = NO_ORDER.search(line)
        if match:
            return match.group(2), match.group(3), match.group(4)
    return "", "", ""


def judge(arguments):
    logs = os.path.join(arguments.out, "logs")
    rows = []
    misses = []
    for name, tree, plusargs, period, expect in runs(arguments.seeds):
        status, errors = verdict(os.path.join(logs, name + ".log"))
        shared = [line for line in errors if SHARED_MESSAGE.search(line)]
        if expect == "pass":
            met = status == "pass"
        elif expect == "any":
            met = status in ("pass", "fail")
        elif expect == "fail":
            met = status == "fail"
        elif expect == "shared_fail":
            met = status == "fail" and bool(shared)
        else:
            met = status == "fail" and any("came back to" in line for line in errors)
        word, lane, value = first_collision(errors) if status == "fail" else ("", "", "")
        first = (shared or errors or [""])[0]
        rows.append([name, tree, plusargs, period, expect, status, "yes" if met else "no", word, lane, value, first])
        if not met:
            misses.append(f"{name}: expected {expect}, got {status}: {first}")

    with open(os.path.join(arguments.out, "summary.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["run", "tree", "plusargs", "period_ns", "expected", "status", "met", "word", "lane",
                         "value", "first_message"])
        writer.writerows(rows)

    for stepping in STEPPINGS:
        for period in PERIODS:
            for bench in ["locked", "fixed"]:
                group = [row for row in rows if row[0].startswith(f"seed_{stepping}_{bench}_{period}_")]
                failed = [row for row in group if row[5] == "fail"]
                print(f"shared_check seeds {stepping} {bench} {period} ns: {len(group) - len(failed)} of "
                      f"{len(group)} passed")
                for row in failed:
                    seed = row[0].rsplit("_", 1)[1]
                    print(f"    seed {seed}: word {row[7]} lane {row[8]} from {row[9]}")
    for row in rows:
        if not row[0].startswith("seed_"):
            print(f"shared_check {row[0]}: {row[5]}, {'as expected' if row[6] == 'yes' else 'NOT as expected'}"
                  + (f": {row[10][:140]}" if row[5] == "fail" else ""))
    for line in misses:
        print(f"shared_check MISS {line}")
    print(f"shared_check: {len(rows) - len(misses)} of {len(rows)} runs as expected")
    print("shared_check: PASS" if not misses else "shared_check: FAIL")
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser(description="the shared-word check's correction, run against the locked bench")
    parser.add_argument("step", choices=["prepare", "judge"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--seeds", type=int, default=100)
    arguments = parser.parse_args()
    if arguments.step == "prepare":
        prepare(arguments)
        return 0
    return judge(arguments)


if __name__ == "__main__":
    sys.exit(main())
