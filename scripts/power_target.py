#!/usr/bin/env python3
"""Check the engine's standard-cell power against the target of power recovery 1.

The standard-cell power is the top's own cells and the eight tile copies: every row of the top's power breakdown
(scripts/power_breakdown.py --csv) but the SRAM views and the planned macro power. The target is a share below the
same figure of a baseline breakdown, release 1.1's by default. A miss fails, unless a row of the pending list keyed
power.LEVEL.std_cells holds it open; a row that holds nothing open fails too.
"""

import argparse
import csv
import fnmatch
import sys
from pathlib import Path

EXCLUDED_GROUPS = {"SRAM views", "planned macro power"}
REQUIRED_GROUPS = {"tile copies", "registers", "clock network"}
ITEM = "std_cells"


class ReadError(Exception):
    pass


def standard_cell_mw(path):
    """Sum of the breakdown's rows without the SRAM views and planned macro power, and the total row."""
    path = Path(path)
    if not path.exists():
        raise ReadError(f"missing file {path}")
    rows = []
    total = None
    with path.open(newline="") as handle:
        reader = csv.DictReader(handle)
        needed = {"table", "group", "row", "total_mw"}
        if reader.fieldnames is None or not needed <= set(reader.fieldnames):
            raise ReadError(f"{path}: the header lacks {', '.join(sorted(needed - set(reader.fieldnames or [])))}")
        for line_number, row in enumerate(reader, 2):
            if row["table"] != "rows":
                continue
            try:
                value = float(row["total_mw"])
            except (TypeError, ValueError):
                raise ReadError(f"{path}:{line_number}: total_mw '{row['total_mw']}' is not a number")
            if row["group"] == "total":
                total = value
            else:
                rows.append((row["group"], value))
    if total is None:
        raise ReadError(f"{path}: no total row")
    groups = {group for group, _ in rows}
    missing = REQUIRED_GROUPS - groups
    if missing:
        raise ReadError(f"{path}: no rows of {', '.join(sorted(missing))}")
    summed = sum(value for _, value in rows)
    if abs(summed - total) > 0.01 * max(total, 1e-9):
        raise ReadError(f"{path}: the rows give {summed:.3f} mW against the total row's {total:.3f}")
    return sum(value for group, value in rows if group not in EXCLUDED_GROUPS)


def pending_rows(path, level):
    """Rows keyed power.LEVEL.ITEM (patterns allowed) with their reasons."""
    rows = []
    path = Path(path)
    if not path.exists():
        return rows
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        parts = key.split(".")
        if parts[0] != "power":
            continue
        if len(parts) != 3 or not all(parts):
            raise ReadError(f"{path}:{line_number}: cannot read the key '{key}'")
        if not reason.strip():
            raise ReadError(f"{path}:{line_number}: the row {key} gives no reason")
        if fnmatch.fnmatchcase(level, parts[1]) and fnmatch.fnmatchcase(ITEM, parts[2]):
            rows.append((key, reason.strip()))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--csv", required=True, help="the top's power breakdown")
    parser.add_argument("--baseline", required=True, help="the baseline's power breakdown of the top")
    parser.add_argument("--below-pct", type=float, default=10.0, help="share below the baseline, in percent")
    parser.add_argument("--level", default="wgrad_engine")
    parser.add_argument("--pending", required=True, help="the pending list; a missing file lists nothing")
    parser.add_argument("--out", help="file for the result lines")
    args = parser.parse_args()

    lines = []
    status = 0
    try:
        now = standard_cell_mw(args.csv)
        before = standard_cell_mw(args.baseline)
        rows = pending_rows(args.pending, args.level)
    except (ReadError, OSError) as error:
        print(f"ERROR: {error}")
        return 1
    target = before * (1.0 - args.below_pct / 100.0)
    change = 100.0 * (now - before) / before
    detail = (f"standard-cell power {now:.2f} mW against {before:.2f} mW in the baseline ({change:+.1f}%), "
              f"target at most {target:.2f} mW ({args.below_pct:g}% below)")
    if now <= target:
        lines.append(f"PASS {ITEM}: {detail}")
        for key, _ in rows:
            lines.append(f"FAIL pending: the row {key} lists nothing that fails")
            status = 1
    elif rows:
        key, reason = rows[0]
        lines.append(f"OPEN {ITEM}: {detail} (pending {key}: {reason})")
    else:
        lines.append(f"FAIL {ITEM}: {detail}")
        status = 1
    text = "\n".join(lines)
    print(text)
    if args.out:
        Path(args.out).write_text(text + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
