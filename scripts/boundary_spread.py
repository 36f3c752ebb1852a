#!/usr/bin/env python3
"""Compare hold slack through each partition pin, read through the partition's timing views
and read flat, with both levels' netlists and wires timed together.

Usage: boundary_spread.py VIEWS.rpt FLAT.rpt LABEL VIEW.lib

VIEWS.rpt is written by scripts/view_boundary.tcl, FLAT.rpt by scripts/flat_timing.tcl
(boundary_pins.rpt), one line a partition pin in the format of scripts/boundary_pins.tcl.
VIEW.lib is the partition's timing view that VIEWS.rpt read: the last data-slew index of its
check tables is read from it, since OpenSTA extrapolates a check at a larger slew. For the pins into and out of a partition this prints how much worse flat
timing reads hold than the views (mean, least and how many pins), the same for the pins into a
partition whose slew lies inside the tables, and the worst pin under each reading.
Exits 1 on a missing file, a line it cannot read, a view without check tables or pin lists
that differ.
"""
import re
import sys


def fail(message):
    print(f"FAIL boundary_spread: {message}")
    sys.exit(1)


def read(path):
    pins = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 7 or fields[1] not in ("input", "output"):
            fail(f"{path}:{number}: cannot read '{line}'")
        values = []
        for field in fields[2:]:
            if field == "NA":
                values.append(None)
                continue
            try:
                values.append(float(field))
            except ValueError:
                fail(f"{path}:{number}: '{field}' is not a figure")
        if fields[0] in pins:
            fail(f"{path}:{number}: {fields[0]} is listed twice")
        pins[fields[0]] = (fields[1], values)
    if not pins:
        fail(f"{path} lists no pin")
    return pins


def table_slew(path):
    """The largest constrained-pin slew index of the view's check tables (ps)"""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    largest = None
    for number, line in enumerate(lines):
        if re.match(r"\s*(rise|fall)_constraint\(view_check\)", line):
            match = re.match(r'\s*index_2\("([^"]+)"\);', lines[number + 2] if number + 2 < len(lines) else "")
            if not match:
                fail(f"{path}:{number + 3}: no index_2 in a check table")
            try:
                last = max(float(value) for value in match.group(1).split(","))
            except ValueError:
                fail(f"{path}:{number + 3}: cannot read '{match.group(1)}'")
            largest = last if largest is None else max(largest, last)
    if largest is None:
        fail(f"{path} has no check table of the template view_check")
    return largest


def summary(rows):
    """Mean and least of flat minus views, and the number of pins read worse flat"""
    mean = sum(row[0] for row in rows) / len(rows)
    least = min(rows)
    worse = sum(1 for row in rows if row[0] < 0)
    return (f"{len(rows)} pins; flat minus views: mean {mean:+.1f} ps, least {least[0]:+.1f} ps at "
            f"{least[1]} (views {least[2]:.1f}, flat {least[3]:.1f}, slew {least[4]:.1f} ps); "
            f"{worse} pins read worse flat")


def main():
    if len(sys.argv) != 5:
        fail("usage: boundary_spread.py VIEWS.rpt FLAT.rpt LABEL VIEW.lib")
    views, flat = read(sys.argv[1]), read(sys.argv[2])
    label = sys.argv[3]
    slew_index = table_slew(sys.argv[4])
    if set(views) != set(flat):
        only = sorted(set(views) ^ set(flat))
        fail(f"the two files list different pins, such as {only[:3]}")
    for direction, name in (("input", "into"), ("output", "out_of")):
        rows = []
        for pin, (kind, values) in sorted(views.items()):
            if kind != direction:
                continue
            if flat[pin][0] != kind:
                fail(f"{pin} is an {kind} through the views and an {flat[pin][0]} flat")
            view_hold = [value for value in values[:2] if value is not None]
            flat_hold = [value for value in flat[pin][1][:2] if value is not None]
            if bool(view_hold) != bool(flat_hold):
                fail(f"{pin} has a hold path in one reading only")
            if not view_hold:
                continue
            slew = values[4] if values[4] is not None else 0.0
            rows.append((min(flat_hold) - min(view_hold), pin, min(view_hold), min(flat_hold), slew))
        if not rows:
            fail(f"no pin {name} a partition has a hold path")
        print(f"INFO boundary_spread.{label}.hold_{name} {summary(rows)}")
        if direction == "input":
            inside = [row for row in rows if row[4] <= slew_index]
            beyond = len(rows) - len(inside)
            text = summary(inside) if inside else "no pin"
            print(f"INFO boundary_spread.{label}.hold_{name}_in_table slew up to {slew_index:g} ps: {text}; "
                  f"{beyond} pins at a larger slew")
        worst_view = min(rows, key=lambda row: row[2])
        worst_flat = min(rows, key=lambda row: row[3])
        print(f"INFO boundary_spread.{label}.worst_{name} views {worst_view[2]:.1f} ps at {worst_view[1]}, "
              f"flat {worst_flat[3]:.1f} ps at {worst_flat[1]} (views there {worst_flat[2]:.1f} ps)")


if __name__ == "__main__":
    main()
