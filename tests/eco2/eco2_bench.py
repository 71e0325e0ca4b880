#!/usr/bin/env python3
"""Release 1.4 benches on the patched sources (runs), and on the bad inputs of tests/cases/eco2 (cases).
With --unit TOP the bench is the unit bench tb/unit/TOP.sv of the patched sources instead."""

import argparse
import json
import os
import shutil
import subprocess
import sys
import time
import tomllib

RUN_LIMIT_S = 600


def fail(message):
    print(f"FAIL eco2 bench: {message}")
    sys.exit(1)


def benches(src, config, unit):
    """Every bench top with its files, include folders, defines, plusargs and verdict lines: the main bench
    from the patched design.json, then the further benches of the sign-off configuration, or the unit bench
    alone. Each run of the three benches also gets the clock period of the design description."""
    design_path = os.path.join(src, "design.json")
    if not os.path.isfile(design_path):
        fail(f"{design_path} missing: write the patched sources first")
    design = json.load(open(design_path))
    if unit:
        path = os.path.join(src, "tb", "unit", f"{unit}.sv")
        found = {unit: {"files": [path], "inc": [], "defines": [], "plusargs": [""], "clock": "",
                        "pass": f"{unit}: PASS", "fail": f"{unit}: FAIL"}}
    else:
        bench = design["bench"]
        clock = f"+period_ns={design['clocks'][0]['period_ns']}"
        found = {bench["top"]: {"files": bench["files"], "inc": bench.get("inc", []),
                                "defines": design.get("defines", []) + bench.get("defines", []),
                                "plusargs": bench["plusargs"], "clock": clock,
                                "pass": "BENCH PASS", "fail": "BENCH FAIL"}}
        eco_build = os.path.dirname(os.path.normpath(src))
        for extra in tomllib.load(open(config, "rb")).get("extra_bench", []):
            files = [path.replace("$eco_build", eco_build) for path in extra["files"]]
            found[extra["top"]] = {"files": files, "inc": extra.get("inc", []), "defines": extra.get("defines", []),
                                   "plusargs": extra["plusargs"], "clock": clock,
                                   "pass": "BENCH PASS", "fail": "BENCH FAIL"}
    for top, entry in found.items():
        if not entry["plusargs"]:
            fail(f"{top}: no runs")
        for path in entry["files"]:
            if not os.path.isfile(path):
                fail(f"{top}: {path} missing")
    return design, found


def argument_file(path, design, rtl, entry, models):
    lines = ["+define+FUNCTIONAL"]
    lines += [f"+define+{name}" for name in entry["defines"]]
    if design["bench"].get("timescale"):
        lines.append(f"+timescale+{design['bench']['timescale']}")
    lines += [f"+incdir+{folder}" for folder in entry["inc"]]
    lines += rtl + entry["files"] + models
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def simulate(command, list_path, top, plusargs, entry, log_path):
    """One run; returns (passed, first failure or last line, seconds). It passes only with exit 0, the
    bench's pass line last and no fail line."""
    line = " ".join(word for word in [command.replace("{list}", list_path).replace("{top}", top), plusargs,
                                      entry["clock"]] if word)
    start = time.time()
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(line, shell=True, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=RUN_LIMIT_S).returncode
        except subprocess.TimeoutExpired:
            status = None
    seconds = time.time() - start
    text = open(log_path, errors="replace").read().splitlines()
    failures = [row for row in text if entry["fail"] in row]
    last = next((row for row in reversed(text) if row.strip()), "no output")
    if status is None:
        return False, f"stopped after {RUN_LIMIT_S} s", seconds, text
    passed = status == 0 and last.strip() == entry["pass"] and not failures
    summary = failures[0] if failures else last
    if not passed and status != 0 and not failures:
        summary = f"exit {status}: {last}"
    return passed, summary, seconds, text


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["runs", "cases"])
    parser.add_argument("--src", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--models", default="")
    parser.add_argument("--simulate", required=True, help="command with {list} and {top} in it")
    parser.add_argument("--cases")
    parser.add_argument("--unit", help="the unit bench tb/unit/UNIT.sv of the patched sources in place of the three")
    args = parser.parse_args()

    design, found = benches(args.src, args.config, args.unit)
    models = args.models.split()
    for path in models:
        if not os.path.isfile(path):
            fail(f"model {path} missing")
    os.makedirs(args.out, exist_ok=True)

    if args.mode == "runs":
        failed = 0
        count = 0
        for top, entry in found.items():
            list_path = os.path.join(args.out, f"{top}.f")
            argument_file(list_path, design, design["files"], entry, models)
            for plusargs in entry["plusargs"]:
                name = " ".join(word for word in [top, run_name(plusargs)] if word)
                passed, summary, seconds, _ = simulate(args.simulate, list_path, top, plusargs, entry,
                                                       os.path.join(args.out, f"{name.replace(' ', '.')}.log"))
                count += 1
                failed += not passed
                print(f"{name}: {'PASS' if passed else 'FAIL ' + summary} ({seconds:.0f} s)")
        print(f"eco2 bench: {count - failed} passed, {failed} failed")
        sys.exit(1 if failed or count == 0 else 0)

    # cases: each patch on a copy of the patched RTL must fail its run with its text
    if not args.cases or not os.path.isfile(args.cases):
        fail(f"cases list {args.cases} missing")
    folder = os.path.dirname(args.cases)
    src = os.path.normpath(args.src)
    failed = 0
    count = 0
    for number, raw in enumerate(open(args.cases), 1):
        if not raw.strip() or raw.lstrip().startswith("#"):
            continue
        fields = [field.strip() for field in raw.split("|")]
        if len(fields) != 3 or not all(fields):
            fail(f"{args.cases} line {number}: not 'patch | top plusargs | text'")
        patch, run, expected = fields
        top, _, plusargs = run.partition(" ")
        if top not in found:
            fail(f"{args.cases} line {number}: no bench {top}")
        name = os.path.splitext(patch)[0]
        # a patch can stand on several lines, so the folder takes the line number too
        case_dir = os.path.join(args.out, f"{number:02d}_{name}")
        if os.path.exists(case_dir):
            shutil.rmtree(case_dir)
        rtl = []
        for path in design["files"]:
            relative = os.path.relpath(path, src)
            os.makedirs(os.path.join(case_dir, os.path.dirname(relative)), exist_ok=True)
            shutil.copy(path, os.path.join(case_dir, relative))
            rtl.append(os.path.join(case_dir, relative))
        applied = subprocess.run(["patch", "-p1", "--forward", "--fuzz=0", "--no-backup-if-mismatch", "-d", case_dir,
                                  "-i", os.path.abspath(os.path.join(folder, patch))], capture_output=True, text=True)
        count += 1
        if applied.returncode != 0:
            print(f"{name}: patch does not apply: {(applied.stdout + applied.stderr).strip()}")
            failed += 1
            continue
        list_path = os.path.join(case_dir, f"{top}.f")
        argument_file(list_path, design, rtl, found[top], models)
        passed, summary, seconds, text = simulate(args.simulate, list_path, top, plusargs, found[top],
                                                  os.path.join(case_dir, "run.log"))
        hit = next((entry for entry in text if expected in entry), None)
        if passed:
            print(f"{name} ({run}): the bench passed a bad input")
            failed += 1
        elif hit is None:
            print(f"{name} ({run}): failed, but without '{expected}': {summary}")
            failed += 1
        else:
            print(f"{name} ({run}): failed as it must ({seconds:.0f} s): {hit.strip()[:160]}")
    print(f"eco2 bench cases: {count - failed} passed, {failed} failed")
    sys.exit(1 if failed or count == 0 else 0)


if __name__ == "__main__":
    main()
