#!/usr/bin/env python3
"""Antenna rules on the GDS with a diode counted only where it protects the gate.

The kit's antenna deck asks once, with every layer joined, whether a gate's net reaches a diffusion (a diode or a
driver's drain), and if it does, it holds every layer's cumulative ratio to the far larger limit of Ant.e. A gate
whose driver joins it only through a higher metal is then passed, though while the lower metals were etched the
gate stood alone with their area. This check writes a run-time variant of the kit's deck into the output folder,
in which a layer's ratio counts for a gate unless a diffusion joins the gate through that layer and those below,
and every gate is held to the limit of Ant.b. It runs the variant with KLayout on the GDS and fails on any marker,
and on any step that does not end as expected: a deck whose expressions are not found, KLayout's exit status or
an ERROR line in its log, a missing or unreadable report.
"""

import argparse
import collections
import os
import pathlib
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"

# The three places of the kit's deck that the variant changes, each as (what the kit has, what the variant has)
CHANGES = [
    # the flag over the whole net no longer lifts the limit from Ant.b to Ant.e
    ("put('has_diode', area(d) > 0.16 ? 1 : 0)", "put('has_diode', 0)"),
    # each layer's ratio is taken with the diffusions that join the gate up to that layer
    ("{ var => eval(layer.to_s) }", "{ 'd' => diode, var => eval(layer.to_s) }"),
    # and is zero where such a diffusion, larger than the smallest diode of Ant.g, protects the gate
    ("\"put('#{ratio_name}', area(#{var}) / area)\"", "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
]
# The deck finds its rule values beside itself; the variant names the kit's folder instead
SCRIPT_DIR = re.compile(r"^(\s*script_dir\s*=\s*).*$", re.M)


def fail(message):
    print(f"FAIL strict antenna: {message}")
    return 1


def write_variant(kit_deck, out):
    text = kit_deck.read_text()
    for old, new in CHANGES:
        if text.count(old) != 1:
            raise ValueError(f"{kit_deck} holds '{old}' {text.count(old)} times, not once")
        text = text.replace(old, new)
    text, count = SCRIPT_DIR.subn(lambda match: f"{match.group(1)}'{kit_deck.parent}'", text)
    if count != 1:
        raise ValueError(f"{kit_deck} sets script_dir {count} times, not once")
    variant = out / "strict_antenna.drc"
    variant.write_text(text)
    return variant


def read_markers(report):
    root = ElementTree.parse(report).getroot()
    items = root.find("items")
    if items is None:
        raise ValueError(f"{report} has no items section")
    markers = collections.Counter()
    for item in items:
        category = item.find("category")
        if category is None or not category.text:
            raise ValueError(f"{report}: an item without a category")
        markers[category.text.strip("'")] += 1
    return markers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="folder for the variant, the log and the report")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--klayout", default="klayout")
    arguments = parser.parse_args()

    if "PDK_ROOT" not in os.environ:
        return fail("PDK_ROOT is not set")
    kit_deck = pathlib.Path(os.environ["PDK_ROOT"]) / DECK
    if not kit_deck.is_file():
        return fail(f"no kit deck {kit_deck}")
    if not pathlib.Path(arguments.gds).is_file():
        return fail(f"no GDS {arguments.gds}")
    # KLayout takes a relative report path from the GDS's folder, so every path goes to it whole
    out = pathlib.Path(arguments.out).resolve()
    gds = pathlib.Path(arguments.gds).resolve()
    out.mkdir(parents=True, exist_ok=True)
    try:
        variant = write_variant(kit_deck, out)
    except ValueError as error:
        return fail(str(error))

    report = out / "strict_antenna.lyrdb"
    log = out / "strict_antenna.log"
    report.unlink(missing_ok=True)
    start = time.time()
    with open(log, "w") as handle:
        status = subprocess.call([arguments.klayout, "-b", "-r", str(variant), "-rd", f"input={gds}",
                                  "-rd", f"topcell={arguments.top}", "-rd", f"report={report}",
                                  "-rd", f"threads={arguments.threads}"], stdout=handle, stderr=subprocess.STDOUT)
    seconds = round(time.time() - start)
    if status != 0:
        return fail(f"KLayout exited {status} after {seconds} s (log {log})")
    errors = [line for line in log.read_text(errors="replace").splitlines() if line.startswith("ERROR")]
    if errors:
        return fail(f"KLayout reported {len(errors)} errors, the first: {errors[0][:200]} (log {log})")
    if not report.is_file():
        return fail(f"KLayout wrote no report {report}")
    try:
        markers = read_markers(report)
    except (ValueError, ElementTree.ParseError) as error:
        return fail(str(error))
    if markers:
        listed = ", ".join(f"{rule} {count}" for rule, count in sorted(markers.items()))
        return fail(f"{sum(markers.values())} markers in {arguments.top}: {listed} (report {report}, {seconds} s)")
    print(f"PASS strict antenna: no marker in {arguments.top}, every gate held to Ant.b with a diode counted only "
          f"through the layers below it ({seconds} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
