#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import math
import re
import sys
from pathlib import Path

PORT_COLUMNS = ["port", "direction", "setup_ps", "hold_ps"]
REFERENCE_COLUMNS = ["clock", "pin", "early_ps", "late_ps"]
TABLES = {"flat": "flat_ports.csv", "view": "view_ports.csv", "signoff": "signoff_ports.csv"}
CHECKS = ["setup", "hold"]


class ReadError(Exception):
    pass


# READING


def read_table(path, columns):
    if not path.is_file():
        raise ReadError(f"missing table {path}")
    with path.open(newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != columns:
        raise ReadError(f"{path}: the header is not {','.join(columns)}")
    if len(rows) == 1:
        raise ReadError(f"{path}: no rows")
    table = []
    for line, row in enumerate(rows[1:], start=2):
        if len(row) != len(columns):
            raise ReadError(f"{path}:{line}: {len(row)} fields where {len(columns)} are expected")
        table.append((line, dict(zip(columns, row))))
    return table


def read_number(path, line, text):
    try:
        value = float(text)
    except ValueError:
        raise ReadError(f"{path}:{line}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise ReadError(f"{path}:{line}: '{text}' is no finite slack or time")
    return value


def read_ports(path):
    ports = {}
    for line, row in read_table(path, PORT_COLUMNS):
        if row["port"] in ports:
            raise ReadError(f"{path}:{line}: {row['port']} appears twice")
        if row["direction"] not in ("input", "output"):
            raise ReadError(f"{path}:{line}: unexpected direction '{row['direction']}'")
        slack = {}
        for check in CHECKS:
            text = row[f"{check}_ps"]
            slack[check] = None if text == "unconstrained" else read_number(path, line, text)
        ports[row["port"]] = {"direction": row["direction"], **slack}
    return ports


def read_references(path):
    references = {}
    for line, row in read_table(path, REFERENCE_COLUMNS):
        early = read_number(path, line, row["early_ps"])
        late = read_number(path, line, row["late_ps"])
        if early > late:
            raise ReadError(f"{path}:{line}: early arrival {early} after late arrival {late}")
        references[row["clock"]] = (row["pin"], early, late)
    return references


# RULES


def port_order(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


def rule_of(name, compare, skip):
    found = [("compare", pattern) for pattern in compare if fnmatch.fnmatchcase(name, pattern)]
    found += [("skip", pattern) for pattern in skip if fnmatch.fnmatchcase(name, pattern)]
    return found


# COMPARISON


def check_session(session, arguments):
    name = session.name
    failures = []
    lines = [f"SESSION {name}"]
    figures = {"session": name}

    try:
        references = read_references(session / "references.csv")
        for clock, (pin, early, late) in sorted(references.items()):
            lines.append(f"reference of {clock}: {pin}, early {early:.1f} ps, late {late:.1f} ps")
        tables = {analysis: read_ports(session / file) for analysis, file in TABLES.items()}
    except ReadError as error:
        failures.append(str(error))
        return finish(session, arguments, failures, lines, figures)

    flat, view, signoff = tables["flat"], tables["view"], tables["signoff"]
    every = set().union(*tables.values())
    for analysis, table in tables.items():
        for port in sorted(every - table.keys(), key=port_order):
            failures.append(f"{port} is missing from the {analysis} table")

    used = set()
    rows = []
    one_sided = []
    unconstrained = {check: [] for check in CHECKS}
    skipped = []
    buses = {}
    credits = []
    for port in sorted(flat.keys() & view.keys() & signoff.keys(), key=port_order):
        direction = flat[port]["direction"]
        if view[port]["direction"] != direction or signoff[port]["direction"] != direction:
            failures.append(f"{port} changes direction between the tables")
            continue
        rules = rule_of(port, arguments.compare, arguments.skip)
        used.update(pattern for _, pattern in rules)
        if len(rules) != 1:
            failures.append(f"{port} matches {len(rules)} rules" + (f" ({', '.join(p for _, p in rules)})" if rules else ""))
            continue
        if rules[0][0] == "skip":
            skipped.append(port)
            continue
        group = buses.setdefault((bus(port), direction), {check: [] for check in CHECKS})
        for check in CHECKS:
            reference, seen, own = flat[port][check], view[port][check], signoff[port][check]
            if (reference is None) != (own is None):
                failures.append(f"{port} {check} is constrained with the budgets as numbers and not against the "
                                f"reference registers, or the other way round")
                continue
            if reference is None and seen is None:
                unconstrained[check].append(port)
                continue
            if reference is None or seen is None:
                one_sided.append(f"{port} {check}")
                continue
            difference = seen - reference
            group[check].append(difference)
            rows.append((port, direction, check, reference, seen, difference))
            credits.append((own - reference, port, check))

    for pattern in arguments.compare + arguments.skip:
        if pattern not in used:
            failures.append(f"the rule '{pattern}' matches no port")

    beyond = sorted((row for row in rows if abs(row[5]) > arguments.max_difference_ps), key=lambda row: -abs(row[5]))
    if one_sided:
        failures.append(f"constrained in one analysis only: {', '.join(one_sided[:5])} ({len(one_sided)} checks)")
    if not rows:
        failures.append("no port has slack in both analyses")
    if beyond:
        worst = "; ".join(f"{row[0]} {row[2]} flat {row[3]:.1f} view {row[4]:.1f} ps" for row in beyond[:3])
        failures.append(f"{len(beyond)} of {len(rows)} checks differ by more than {arguments.max_difference_ps:.1f} ps; "
                        f"worst {worst}")
    optimistic = sorted((credit for credit in credits if credit[0] < -arguments.reference_tolerance_ps))
    if optimistic:
        credit, port, check = optimistic[0]
        text = (f"{len(optimistic)} checks read better with the budgets as numbers than against the reference "
                f"registers; worst {port} {check} by {-credit:.1f} ps")
        if arguments.pending_row:
            arguments.pending_row["used"] = True
            lines.append(f"OPEN {session.name} {text} (pending {arguments.pending_row['key']}: "
                         f"{arguments.pending_row['reason']})")
        else:
            failures.append(text)

    lines.append(f"ports: {len(flat)} in the flat table, {len(rows)} checks compared, {len(beyond)} over "
                 f"{arguments.max_difference_ps:.1f} ps, {len(one_sided)} constrained in one analysis only")
    lines.append(f"  not compared: {len(skipped)} ports {summarize(skipped)}")
    for check in CHECKS:
        lines.append(f"  unconstrained {check} in both analyses: {len(unconstrained[check])} ports "
                     f"{summarize(unconstrained[check])}")
    if rows:
        worst = max(rows, key=lambda row: abs(row[5]))
        lines.append(f"  largest difference: {worst[0]} {worst[2]} flat {worst[3]:.1f} view {worst[4]:.1f} "
                     f"({worst[5]:+.1f} ps)")
        for check in CHECKS:
            checked = [row for row in rows if row[2] == check]
            if checked:
                least = min(checked, key=lambda row: row[3])
                lines.append(f"  worst flat {check}: {least[0]} {least[3]:.1f} ps (view {least[4]:.1f} ps)")
    if credits:
        credit, port, check = max(credits)
        lines.append(f"  against the reference registers, as sign-off times them, the ports read up to {credit:.1f} ps "
                     f"better ({port} {check}): the credit for the clock path that a port's register shares with the "
                     f"reference")
    lines.append(f"  {'bus':<16} {'direction':<9} {'setup n':>7} {'mean':>6} {'max|d|':>6} "
                 f"{'hold n':>7} {'mean':>6} {'max|d|':>6}")
    for (group_name, direction), group in sorted(buses.items()):
        fields = []
        for check in CHECKS:
            values = group[check]
            if values:
                fields += [f"{len(values):>7}", f"{sum(values) / len(values):>+6.1f}", f"{max(map(abs, values)):>6.1f}"]
            else:
                fields += [f"{0:>7}", f"{'-':>6}", f"{'-':>6}"]
        lines.append(f"  {group_name:<16} {direction:<9} {' '.join(fields)}")

    figures.update({"compared": len(rows), "over": len(beyond),
                    "unconstrained": sum(len(ports) for ports in unconstrained.values()),
                    "largest": max(rows, key=lambda row: abs(row[5])) if rows else None,
                    "credit": max(credits)[0] if credits else None})
    return finish(session, arguments, failures, lines, figures, rows)


def finish(session, arguments, failures, lines, figures, rows=()):
    name = session.name
    failures = [f"FAIL {name} {failure}" for failure in failures]
    lines += failures or [f"pass {name}"]
    out = arguments.out / name
    out.mkdir(parents=True, exist_ok=True)
    with (out / "compare.csv").open("w", newline="") as handle:
        table = csv.writer(handle)
        table.writerow(["port", "direction", "check", "flat_ps", "view_ps", "difference_ps"])
        for port, direction, check, reference, seen, difference in rows:
            table.writerow([port, direction, check, f"{reference:.3f}", f"{seen:.3f}", f"{difference:.3f}"])
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    return failures, lines, figures


def summarize(names):
    counts = {}
    for name in names:
        counts[bus(name)] = counts.get(bus(name), 0) + 1
    if not names:
        return ""
    return "(" + ", ".join(f"{name} x{count}" if count > 1 else name for name, count in counts.items()) + ")"


def overview(results):
    lines = [f"{'session':<10} {'compared':>8} {'unconstrained':>13} {'over':>5} {'max|d|':>6}  {'credit':>6}  largest at"]
    for figures in results:
        largest = figures.get("largest")
        if largest is None:
            lines.append(f"{figures['session']:<10} {'-':>8} {'-':>13} {'-':>5} {'-':>6}  {'-':>6}  -")
            continue
        credit = "-" if figures["credit"] is None else f"{figures['credit']:.1f}"
        lines.append(f"{figures['session']:<10} {figures['compared']:>8} {figures['unconstrained']:>13} "
                     f"{figures['over']:>5} {abs(largest[5]):>6.1f}  {credit:>6}  {largest[0]} {largest[2]}")
    return lines


def read_pending(path):
    """The row of the pending list keyed views.wgrad_engine.reference, or None."""
    if path is None or not path.exists():
        return None
    found = None
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        if key.split(".")[0] != "views":
            continue
        if key != "views.wgrad_engine.reference":
            raise ValueError(f"{path}:{line_number}: cannot read the key '{key}'")
        if not reason.strip():
            raise ValueError(f"{path}:{line_number}: the row {key} gives no reason")
        found = {"key": key, "reason": reason.strip(), "used": False}
    return found


def main():
    parser = argparse.ArgumentParser(description="Compare each port's slack on the top's timing view with flat "
                                                 "timing of the routed top.")
    parser.add_argument("--sessions", nargs="+", type=Path, required=True, help="folders of one corner and mode each")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--max-difference-ps", type=float, required=True)
    parser.add_argument("--reference-tolerance-ps", type=float, required=True,
                        help="how far flat slack with the budgets as numbers may read above sign-off's own")
    parser.add_argument("--compare", nargs="+", required=True, help="patterns of the ports that are compared")
    parser.add_argument("--skip", nargs="*", default=[], help="patterns of the ports that are not")
    parser.add_argument("--pending", type=Path, help="pending list: a row keyed views.wgrad_engine.reference holds "
                                                    "the reference comparison open, and must hold something open")
    arguments = parser.parse_args()
    try:
        arguments.pending_row = read_pending(arguments.pending)
    except ValueError as error:
        print(f"FAIL pending: {error}")
        return 1

    failures = []
    results = []
    for session in arguments.sessions:
        found, lines, figures = check_session(session, arguments)
        print("\n".join(lines) + "\n")
        failures += found
        results.append(figures)

    if arguments.pending_row and not arguments.pending_row["used"]:
        failures.append(f"FAIL pending: the row {arguments.pending_row['key']} lists nothing that fails")
    lines = overview(results) + [""] + (failures or ["pass: every session"])
    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
