#!/usr/bin/env python3
# ============================================================================
# check_timing_model.py
# Timing arcs on every port of a Liberty model
# ============================================================================

import re
import sys
from collections import defaultdict


def groups(text, keyword):
    """Yield (name, body) of every group `keyword("name") { ... }` in text."""
    pattern = re.compile(keyword + r'\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    for match in pattern.finditer(text):
        depth = 1
        index = match.end()
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        if depth:
            raise ValueError(f"group {keyword}({match.group(1)}) is not closed")
        yield match.group(1), text[match.end():index - 1]


def attribute(body, name):
    match = re.search(r"\b" + name + r'\s*:\s*"?([^";\s]+)"?\s*;', body)
    return match.group(1) if match else None


def read_pins(path):
    with open(path) as source:
        text = re.sub(r"/\*.*?\*/", "", source.read(), flags=re.S)
    cells = list(groups(text, r"\bcell"))
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells instead of one")
    pins = {}
    for name, body in groups(cells[0][1], r"\bpin"):
        arcs = []
        for _, timing in groups(body, r"\btiming"):
            arcs.append((attribute(timing, "related_pin"), attribute(timing, "timing_type") or "combinational"))
        pins[name] = {
            "direction": attribute(body, "direction"),
            "clock": attribute(body, "clock") == "true",
            "arcs": arcs,
        }
    return cells[0][0], pins


def main():
    if len(sys.argv) < 2:
        print("usage: check_timing_model.py LIBERTY ['UNTIMED PORTS']")
        return 1
    path = sys.argv[1]
    untimed = set(" ".join(sys.argv[2:]).split())
    try:
        cell, pins = read_pins(path)
    except (OSError, ValueError) as problem:
        print(f"FAIL  {path}: {problem}")
        return 1

    # An input also counts as timed when it is the related pin of an output arc.
    related = {arc[0] for pin in pins.values() for arc in pin["arcs"]}

    misses = []
    table = defaultdict(lambda: {"direction": "", "bits": 0, "timed": 0, "clocks": set()})
    for name, pin in sorted(pins.items()):
        if pin["clock"]:
            continue
        timed = bool(pin["arcs"]) or name in related
        port = re.sub(r"\[\d+\]$", "", name)
        row = table[port]
        row["direction"] = pin["direction"]
        row["bits"] += 1
        row["timed"] += timed
        row["clocks"].update(arc[0] for arc in pin["arcs"] if arc[0])
        for source in sorted({arc[0] for arc in pin["arcs"] if arc[0]}):
            if pins.get(source, {}).get("direction") != "input":
                misses.append(f"{name} has an arc from {source}, which is not an input")
        if name in untimed:
            if timed:
                misses.append(f"{name} is listed as untimed but has arcs")
        elif not timed:
            misses.append(f"{name} ({pin['direction']}) has no timing arc")
    for name in sorted(untimed - set(pins)):
        misses.append(f"untimed port {name} is not a pin of {cell}")

    print(f"note  {cell} in {path}")
    print(f"note  {'port':<16} {'direction':<9} {'bits':>4} {'timed':>5}  clocks")
    for port, row in table.items():
        clocks = ", ".join(sorted(row["clocks"])) or "-"
        print(f"note  {port:<16} {row['direction']:<9} {row['bits']:>4} {row['timed']:>5}  {clocks}")
    for miss in misses:
        print(f"FAIL  {miss}")
    if misses:
        print(f"check_timing_model: {len(misses)} misses")
        return 1
    print(f"ok    every port of {cell} but the {len(untimed)} untimed ones has a timing arc")
    return 0


if __name__ == "__main__":
    sys.exit(main())
