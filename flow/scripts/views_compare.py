#!/usr/bin/env python3
"""Table of the timing models' boundary arcs against flat timing.

views_compare.py FOLDER RUN [RUN ...] reads, for each run (o1_SS, shift_FF,
...), FOLDER/RUN_flat.txt and FOLDER/RUN_model.txt, which
flow/scripts/views_compare.tcl writes, and prints one row for each arc with
the flat value, the model's value and the model's less the flat one, in ps.
It fails (exit 1) on a missing or empty file, a line it cannot read, an arc
or clock period that one side has and the other lacks, or a period that the
two sides give differently.
"""

import sys

KINDS = ("setup", "hold", "out_max", "out_min")


def read_side(path):
    """Periods and arcs of one side's file: ({clock: ps}, {(kind, port, clock): ps})."""
    try:
        with open(path, encoding="utf-8") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ValueError(f"{path}: {error.strerror}") from error
    periods, arcs = {}, {}
    for number, line in enumerate(lines, 1):
        words = line.split()
        try:
            if len(words) == 3 and words[0] == "period":
                periods[words[1]] = float(words[2])
            elif len(words) == 4 and words[0] in KINDS:
                arcs[tuple(words[:3])] = float(words[3])
            else:
                raise ValueError
        except ValueError:
            raise ValueError(f"{path}:{number}: line not understood: {line!r}") from None
    if not arcs:
        raise ValueError(f"{path}: no arc")
    return periods, arcs


def compare(folder, run):
    """Rows of one run, or an error."""
    flat_periods, flat = read_side(f"{folder}/{run}_flat.txt")
    model_periods, model = read_side(f"{folder}/{run}_model.txt")
    for clock, period in model_periods.items():
        if flat_periods.get(clock) != period:
            raise ValueError(f"{run}: period of {clock} differs between the sides")
    missing = sorted(set(flat) ^ set(model))
    if missing:
        raise ValueError(f"{run}: arcs on one side only: {', '.join(' '.join(arc) for arc in missing)}")
    mode, corner = run.rsplit("_", 1)
    rows = []
    for (kind, port, clock), value in flat.items():
        other = model[(kind, port, clock)]
        rows.append(f"{mode:6} {corner:3} {kind:8} {port:14} {clock:9} {value:9.2f} {other:9.2f} {other - value:+8.2f}")
    return rows


def main(argv):
    if len(argv) < 3:
        print("usage: views_compare.py FOLDER RUN [RUN ...]", file=sys.stderr)
        return 1
    folder, runs = argv[1], argv[2:]
    rows, failed = [], []
    for run in runs:
        try:
            rows.extend(compare(folder, run))
        except ValueError as error:
            failed.append(str(error))
    print("Timing models against flat timing, ps (flat: no OCV derate, no uncertainty, no clock port driver)")
    print(f"{'mode':6} {'cor':3} {'arc':8} {'port':14} {'clock':9} {'flat':>9} {'model':>9} {'model-flat':>8}")
    print("\n".join(rows))
    for message in failed:
        print(f"FAIL  {message}")
    if failed:
        print(f"views-compare: FAIL, {len(failed)} of {len(runs)} runs")
        return 1
    print(f"views-compare: PASS, every arc timed on both sides, {len(rows)} arcs in {len(runs)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
