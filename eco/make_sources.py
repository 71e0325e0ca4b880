#!/usr/bin/env python3
"""Sources of a change that leaves the locked files as they are: copy the design's RTL, its testbench folder
and the further benches into OUT, apply each patch there (patch -p1, which must apply cleanly, with no fuzz)
and write OUT/design.json, the design description with its paths moved to the copies.

Usage: make_sources.py --design design.json --out DIR [--bench-dir tests/gates ...] PATCH...

A patch that does not apply, a path that the design names but the checkout lacks, or a patch that touches a
file outside the copies stops the script with exit 1, so a stale patch never yields the unpatched sources.
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys


def fail(message):
    print(f"FAIL eco sources: {message}", file=sys.stderr)
    sys.exit(1)


def patched_files(patch):
    """Files that a unified diff changes, relative to the tree's root (-p1)."""
    names = []
    for line in open(patch):
        match = re.match(r"^\+\+\+ (\S+)", line)
        if match:
            name = match.group(1)
            if not name.startswith("b/"):
                fail(f"{patch}: '{name}' is not a b/ path")
            names.append(name[2:])
    if not names:
        fail(f"{patch}: no file in it")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--bench-dir", action="append", default=[],
                        help="a further bench folder to copy, such as tests/gates")
    parser.add_argument("patches", nargs="+")
    args = parser.parse_args()

    design = json.load(open(args.design))
    out = args.out.rstrip("/")
    if os.path.exists(out):
        shutil.rmtree(out)

    copied = []
    for path in design["files"]:
        if not os.path.isfile(path):
            fail(f"{path}: named by {args.design} but missing")
        os.makedirs(os.path.join(out, os.path.dirname(path)), exist_ok=True)
        shutil.copy(path, os.path.join(out, path))
        copied.append(path)
    bench = design["bench"]
    folders = sorted({os.path.dirname(path) for path in bench["files"]} | set(bench.get("inc", [])) |
                     set(args.bench_dir))
    for folder in folders:
        if not os.path.isdir(folder):
            fail(f"{folder}: bench folder missing")
        shutil.copytree(folder, os.path.join(out, folder), dirs_exist_ok=True)
        for root, _, files in os.walk(folder):
            copied.extend(os.path.join(root, name) for name in files)

    for patch in args.patches:
        for name in patched_files(patch):
            if name not in copied:
                fail(f"{patch}: changes {name}, which is not among the copies")
        result = subprocess.run(["patch", "-p1", "--forward", "--fuzz=0", "--no-backup-if-mismatch", "-d", out,
                                 "-i", os.path.abspath(patch)], capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"{patch} does not apply:\n{result.stdout}{result.stderr}")
        print(f"eco sources: applied {patch} ({', '.join(patched_files(patch))})")

    moved = dict(design)
    moved["files"] = [os.path.join(out, path) for path in design["files"]]
    moved["bench"] = dict(bench)
    moved["bench"]["files"] = [os.path.join(out, path) for path in bench["files"]]
    moved["bench"]["inc"] = [os.path.join(out, path) for path in bench.get("inc", [])]
    with open(os.path.join(out, "design.json"), "w") as handle:
        json.dump(moved, handle, indent=2)
        handle.write("\n")
    print(f"eco sources: {len(copied)} files copied to {out}, {len(args.patches)} patches, {out}/design.json")


if __name__ == "__main__":
    main()
