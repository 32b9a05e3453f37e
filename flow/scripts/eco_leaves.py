#!/usr/bin/env python3
# ==============================================================================
# eco_leaves.py
# Clock leaf for each new flop of the ECO, chosen on the slew that the leaf
# would have at the typical corner with the flop on it
# ==============================================================================
"""Choose a clock leaf for each new flop.

Each leaf comes with the typical-corner figures of the start database
(eco_leaves.tcl): its driver's cell and clock input, the slew at that input,
the leaf's load (pins and extracted wire) and its worst register clock-pin
slew. A new flop at distance d from the leaf's nearest pin adds its clock
pin and d of wire. The leaf's slew with it is predicted as

    driver slew from the driver's Liberty table at the new load
  + the larger of the wire's share of the leaf's worst slew before the ECO
    and the RC term of the branch to each new flop, ln 9 * R * (C / 2 + pin)

and a flop joins, of the leaves of its domain whose prediction stays within
the target, the one with the nearest pin. Flops are taken in the order of
the candidates file, and each leaf keeps the load that earlier flops added.
No leaf within the target stops the stage.
"""

import argparse
import math
import re
import sys
from pathlib import Path


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

def block(text, start):
    """Text of the brace block whose header begins at start."""
    open_at = text.index("{", start)
    depth = 0
    for index in range(open_at, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:index]
    raise ValueError("unbalanced braces in the Liberty file")


def groups(text, kind, name=None):
    """(name, body) of each group of one kind directly in text, not in a
    group within it (a scan flop's test_cell holds pins of its own)."""
    pattern = re.compile(r'\b%s\s*\(\s*"?([^")]*)"?\s*\)\s*\{' % kind)
    depth = 0
    index = 0
    while index < len(text):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
        elif depth == 0:
            match = pattern.match(text, index)
            if match and (index == 0 or not (text[index - 1].isalnum() or text[index - 1] == "_")):
                body = block(text, index)
                if name is None or match.group(1) == name:
                    yield match.group(1), body
                index = text.index("{", index) + len(body) + 2
                continue
        index += 1


def numbers(body, key):
    match = re.search(r'\b%s\s*\(\s*((?:"[^"]*"\s*,?\s*\\?\s*)+)\)' % key, body)
    if not match:
        raise ValueError("no %s in a Liberty table" % key)
    rows = re.findall(r'"([^"]*)"', match.group(1))
    return [[float(value) for value in row.split(",")] for row in rows]


class Table:
    """Two-dimensional Liberty table, input slew by load, linear between and
    beyond its points."""

    def __init__(self, body):
        self.slews = numbers(body, "index_1")[0]
        self.loads = numbers(body, "index_2")[0]
        self.values = numbers(body, "values")
        if len(self.values) != len(self.slews) or any(len(row) != len(self.loads) for row in self.values):
            raise ValueError("Liberty table shape differs from its indices")

    @staticmethod
    def span(points, value):
        for index in range(len(points) - 2):
            if value < points[index + 1]:
                return index
        return len(points) - 2

    def __call__(self, slew, load):
        i = self.span(self.slews, slew)
        j = self.span(self.loads, load)
        u = (slew - self.slews[i]) / (self.slews[i + 1] - self.slews[i])
        v = (load - self.loads[j]) / (self.loads[j + 1] - self.loads[j])
        low = self.values[i][j] + v * (self.values[i][j + 1] - self.values[i][j])
        high = self.values[i + 1][j] + v * (self.values[i + 1][j + 1] - self.values[i + 1][j])
        return low + u * (high - low)


class Library:
    def __init__(self, path):
        self.text = Path(path).read_text()
        self.cells = {}

    def cell(self, name):
        if name not in self.cells:
            found = [match.start() for match in
                     re.finditer(r'\bcell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(name), self.text)]
            if len(found) != 1:
                raise ValueError("cell %s found %d times in the Liberty file" % (name, len(found)))
            self.cells[name] = block(self.text, found[0])
        return self.cells[name]

    def pin(self, cell, pin):
        found = list(groups(self.cell(cell), "pin", pin))
        if len(found) != 1:
            raise ValueError("pin %s of %s found %d times" % (pin, cell, len(found)))
        return found[0][1]

    def capacitance(self, cell, pin):
        body = self.pin(cell, pin)
        values = [float(value) for value in
                  re.findall(r'\b(?:rise_|fall_)?capacitance\s*:\s*([0-9.eE+-]+)', body)]
        if not values:
            raise ValueError("no capacitance on %s/%s" % (cell, pin))
        return max(values)

    def transition(self, cell, output, related):
        """Worst of the rise and fall output transition tables of the arcs
        from related to output."""
        tables = []
        for _, timing in groups(self.pin(cell, output), "timing"):
            match = re.search(r'\brelated_pin\s*:\s*"([^"]*)"', timing)
            if match and match.group(1) == related:
                for kind in ("rise_transition", "fall_transition"):
                    tables += [Table(body) for _, body in groups(timing, kind)]
        if not tables:
            raise ValueError("no transition table from %s to %s on %s" % (related, output, cell))
        return lambda slew, load: max(table(slew, load) for table in tables)


# ------------------------------------------------------------------------------
# Choice
# ------------------------------------------------------------------------------

class Leaf:
    def __init__(self, library, fields):
        name, cell, output, related, slew, load, worst = fields
        self.name = name
        self.slew = float(slew)
        self.load = float(load)
        self.drive = library.transition(cell, output, related)
        self.wire_share = max(0.0, float(worst) - self.drive(self.slew, self.load))
        self.branches = []
        self.taken = 0

    def predict(self, added, branch):
        return self.drive(self.slew, self.load + added) + max([self.wire_share, branch] + self.branches)


def read_rows(path, width):
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != width:
            raise ValueError("%s line %d: %d fields, not %d" % (path, number, len(fields), width))
        rows.append(fields)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty", required=True, help="typical-corner Liberty file")
    parser.add_argument("--loads", required=True, help="leaf figures from eco_leaves.tcl")
    parser.add_argument("--candidates", required=True, help="flop, cell, leaf, distance in um")
    parser.add_argument("--target", type=float, required=True, help="slew target in ns")
    parser.add_argument("--wire-cap", type=float, required=True, help="pF per um")
    parser.add_argument("--wire-res", type=float, required=True, help="kOhm per um")
    parser.add_argument("--out", required=True, help="flop, leaf, distance, predicted slew")
    args = parser.parse_args()

    library = Library(args.liberty)
    leaves = {fields[0]: Leaf(library, fields) for fields in read_rows(args.loads, 7)}
    order = []
    offers = {}
    for flop, cell, leaf, distance in read_rows(args.candidates, 4):
        if leaf not in leaves:
            raise ValueError("no figures for leaf %s" % leaf)
        if flop not in offers:
            order.append(flop)
            offers[flop] = (cell, [])
        offers[flop][1].append((leaf, float(distance)))

    lines = ["# flop leaf distance_um predicted_slew_ns (target %.3f ns)" % args.target]
    failed = []
    for flop in order:
        cell, offered = offers[flop]
        pin = library.capacitance(cell, "CLK")
        best = None
        for name, distance in offered:
            leaf = leaves[name]
            added = pin + args.wire_cap * distance
            branch = math.log(9) * args.wire_res * distance * (args.wire_cap * distance / 2 + pin)
            slew = leaf.predict(added, branch)
            key = (slew > args.target, distance, slew)
            if best is None or key < best[0]:
                best = (key, leaf, distance, slew, added, branch)
        key, leaf, distance, slew, added, branch = best
        if key[0]:
            failed.append("%s: best leaf %s at %.1f um predicts %.1f ps" % (flop, leaf.name, distance, slew * 1000))
        leaf.load += added
        leaf.branches.append(branch)
        leaf.taken += 1
        lines.append("%s %s %.1f %.4f" % (flop, leaf.name, distance, slew))
        print("Leaf %-44s %-28s %6.1f um, %5.1f ps predicted, %d new on it"
              % (flop, leaf.name, distance, slew * 1000, leaf.taken))
    if failed:
        for line in failed:
            print("No leaf within %.0f ps at the typical corner for %s" % (args.target * 1000, line), file=sys.stderr)
        return 1
    Path(args.out).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
