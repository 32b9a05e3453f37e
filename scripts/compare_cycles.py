#!/usr/bin/env python3
# ============================================================================
# compare_cycles.py
# Beat cycles of bench runs against the workload trace
# ============================================================================

import argparse
import re
import sys

COLUMNS = 32


class CompareError(Exception):
    pass


# ============================================================================
# Inputs
# ============================================================================

def read_trace(path):
    cycles = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CompareError(f"trace {path} can't be read: {error.strerror}")
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("//"):
            continue
        if not re.fullmatch(r"[0-9a-fA-F]+", text):
            raise CompareError(f"trace {path} line {number} does not parse: {text}")
        cycles.append(int(text, 16))
    if not cycles or len(cycles) % COLUMNS:
        raise CompareError(f"trace {path} holds {len(cycles)} beats, not a whole number of rows")
    return cycles


# A run gives its beats whenever its beat list is whole, and a problem when
# the bench did not pass.
def read_run(log_path, status):
    try:
        lines = open(log_path, errors="replace").read().splitlines()
    except OSError as error:
        return None, f"log {log_path} can't be read: {error.strerror}", None

    bench_lines = [line for line in lines if line.strip() and not line.startswith(("- ", "CYCLE"))]
    errors = [line for line in lines if line.startswith("ERROR")]
    problem = None
    if status != 0:
        problem = "time-out" if status == 124 else f"bench exit {status}"
    elif any(re.search(r"BENCH FAIL|%Error|Assertion failed", line) for line in lines):
        problem = f"bench failed, {len(errors)} errors"
    elif not bench_lines or bench_lines[-1] != "BENCH PASS":
        problem = "no BENCH PASS"
    detail = errors[0] if errors else None

    declared = [int(line.split()[1]) for line in lines if line.startswith("CYCLES ")]
    cycles = {}
    for line in lines:
        if line.startswith("CYCLE "):
            fields = line.split()
            cycles[int(fields[1])] = int(fields[2])
    if len(declared) != 1 or sorted(cycles) != list(range(declared[0])):
        return None, problem or "beat list incomplete", detail

    figures = {}
    for line in lines:
        match = re.match(r"FIGURE (\w+) (\d+)$", line)
        if match:
            figures[match.group(1)] = int(match.group(2))
    refetches = figures.get("narrow_coherence_refetches", figures.get("coherence_refetches"))
    if refetches is None:
        problem = problem or "no refetch figure"
    run = {"cycles": [cycles[i] for i in range(declared[0])], "refetches": refetches}
    return run, problem, detail


# ============================================================================
# Comparison
# ============================================================================

# Beat i of a width W frame is pixel (i // W, i % W), whose base beat is
# row * 32 + column.
def compare(run, trace, width):
    rows = len(trace) // COLUMNS
    columns = width if 1 <= width < COLUMNS else COLUMNS
    cycles = run["cycles"]
    expected_beats = rows * columns
    base = [trace[(i // columns) * COLUMNS + i % columns] for i in range(min(len(cycles), expected_beats))]
    offsets = [cycle - reference for cycle, reference in zip(cycles, base)]
    result = {
        "beats": len(cycles),
        "on_trace": sum(1 for offset in offsets if offset == 0),
        "first": cycles[0] if cycles else None,
        "last": cycles[-1] if cycles else None,
        "offsets": offsets,
    }
    if len(cycles) != expected_beats:
        result["verdict"] = f"FAIL: {len(cycles)} beats, {expected_beats} expected"
    elif columns == COLUMNS and result["on_trace"] != len(trace):
        result["verdict"] = f"FAIL: {len(trace) - result['on_trace']} of {len(trace)} off the trace"
    else:
        result["verdict"] = "pass"
    return result


def offset_text(offsets):
    if not offsets:
        return "-", "-"
    mean = sum(offsets) / len(offsets)
    mean_text = "0.00" if mean == 0 else f"{mean:+.2f}"
    return f"{offsets[0]:+d} / {offsets[-1]:+d} / {mean_text}", f"{min(offsets):+d} to {max(offsets):+d}"


# ============================================================================
# Table
# ============================================================================

HEADINGS = ["Run", "Revision", "Width", "Source", "Beats", "On base cycle", "First beat", "Last beat",
            "Offset first / last / mean", "Offset range", "Refetches (base)", "Verdict"]


def table(rows):
    widths = [max(len(row[i]) for row in [HEADINGS] + rows) for i in range(len(HEADINGS))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(HEADINGS, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--trace", required=True)
    parser.add_argument("--runs", required=True, help="tab-separated: name revision width source log status")
    parser.add_argument("--out", required=True)
    parser.add_argument("--header", action="append", default=[])
    arguments = parser.parse_args()

    try:
        trace = read_trace(arguments.trace)
    except CompareError as error:
        print(f"compare_cycles: FAIL {error}", file=sys.stderr)
        return 1

    rows = []
    notes = []
    failed = 0
    base_refetches = None
    for line in open(arguments.runs).read().splitlines():
        name, revision, width, source, log_path, status = line.split("\t")
        width = int(width)
        cells = [name, revision, str(width), source]
        if status.startswith("not run"):
            rows.append(cells + ["-"] * 7 + [status])
            failed += 1
            continue

        run, problem, detail = read_run(log_path, int(status))
        if detail:
            notes.append(f"{name}: {detail}")
        if run is None:
            rows.append(cells + ["-"] * 7 + [f"FAIL: {problem}"])
            failed += 1
            continue

        result = compare(run, trace, width)
        if revision == "base" and source == "RTL" and problem is None:
            base_refetches = run["refetches"]
        refetches = "-" if run["refetches"] is None else str(run["refetches"])
        if base_refetches is not None:
            refetches += f" ({base_refetches})"
        verdict = f"FAIL: {problem}" if problem else result["verdict"]
        rows.append(cells + [str(result["beats"]), str(result["on_trace"]), str(result["first"]),
                             str(result["last"]), *offset_text(result["offsets"]), refetches, verdict])
        if verdict != "pass":
            failed += 1

    lines = arguments.header + [f"Trace: {arguments.trace} ({len(trace)} beats)", ""] + table(rows)
    if notes:
        lines += ["", "First bench error of each failed run:"] + [f"  {note}" for note in notes]
    lines.append("")
    lines.append(f"cycle-compare: {len(rows) - failed} passed, {failed} failed")
    text = "\n".join(lines) + "\n"
    with open(arguments.out, "w") as stream:
        stream.write(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
