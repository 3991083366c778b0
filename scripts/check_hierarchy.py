#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import math
import re
import sys
from pathlib import Path

SLACK_COLUMNS = ["check", "worst_ps", "tns_ps"]
PORT_COLUMNS = ["instance", "port", "direction", "pins", "setup_ps", "hold_ps"]
SINK_COLUMNS = ["clock", "sink", "kind", "edge", "early_ps", "late_ps"]
REFERENCE_COLUMNS = ["clock", "pin", "early_ps", "late_ps"]
SINK_KINDS = ["top_register", "tile_register", "sram"]
CHECKS = ["setup", "hold"]
HISTOGRAM_BIN_PS = 25.0
HISTOGRAM_WIDTH = 40


class ReadError(Exception):
    pass


class Pending:
    """Rows of the pending list keyed hierarchy.ports.PATTERN, where PATTERN matches instance/port."""

    def __init__(self, path):
        self.rows = {}
        if path is None:
            return
        if not path.exists():
            raise ReadError(f"{path} is missing")
        for line_number, line in enumerate(path.read_text().splitlines(), 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            key, _, reason = line.partition(" ")
            parts = key.split(".", 2)
            if parts[0] != "hierarchy":
                continue
            if len(parts) != 3 or parts[1] != "ports" or not parts[2]:
                raise ReadError(f"{path}:{line_number}: cannot read the key '{key}'")
            if not reason.strip():
                raise ReadError(f"{path}:{line_number}: the row {key} gives no reason")
            self.rows[key] = {"pattern": parts[2], "reason": reason.strip(), "used": False}

    def row(self, name):
        for key, row in self.rows.items():
            if fnmatch.fnmatchcase(name, row["pattern"]):
                row["used"] = True
                return key
        return None

    def unused(self):
        return [key for key, row in self.rows.items() if not row["used"]]


# READING


def read_table(path, columns):
    if not path.is_file():
        raise ReadError(f"missing table {path}")
    with path.open(newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != columns:
        raise ReadError(f"{path}: the header is not {','.join(columns)}")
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


def read_slack(path):
    slack = {}
    for line, row in read_table(path, SLACK_COLUMNS):
        if row["check"] not in CHECKS or row["check"] in slack:
            raise ReadError(f"{path}:{line}: unexpected check '{row['check']}'")
        slack[row["check"]] = (read_number(path, line, row["worst_ps"]), read_number(path, line, row["tns_ps"]))
    for check in CHECKS:
        if check not in slack:
            raise ReadError(f"{path}: no {check} row")
    return slack


def read_ports(path):
    ports = {}
    for line, row in read_table(path, PORT_COLUMNS):
        key = (row["instance"], row["port"])
        if key in ports:
            raise ReadError(f"{path}:{line}: {row['instance']}/{row['port']} appears twice")
        if row["direction"] not in ("input", "output"):
            raise ReadError(f"{path}:{line}: unexpected direction '{row['direction']}'")
        slack = {}
        for check in CHECKS:
            text = row[f"{check}_ps"]
            slack[check] = None if text == "unconstrained" else read_number(path, line, text)
        ports[key] = {"direction": row["direction"], "pins": row["pins"], **slack}
    return ports


def read_sinks(path):
    sinks = {}
    for line, row in read_table(path, SINK_COLUMNS):
        if row["clock"] == "none":
            raise ReadError(f"{path}:{line}: no clock reaches the register clock pin {row['sink']}")
        if row["kind"] not in SINK_KINDS:
            raise ReadError(f"{path}:{line}: unexpected kind '{row['kind']}'")
        early = read_number(path, line, row["early_ps"])
        late = read_number(path, line, row["late_ps"])
        if early > late:
            raise ReadError(f"{path}:{line}: early arrival {early} after late arrival {late}")
        sinks.setdefault(row["clock"], []).append((row["sink"], row["kind"], early, late))
    if not sinks:
        raise ReadError(f"{path}: no clock sink")
    return sinks


def read_references(path):
    references = {}
    for line, row in read_table(path, REFERENCE_COLUMNS):
        if row["clock"] in references:
            raise ReadError(f"{path}:{line}: clock {row['clock']} appears twice")
        if not row["pin"]:
            raise ReadError(f"{path}:{line}: clock {row['clock']} has no reference pin")
        read_number(path, line, row["early_ps"])
        read_number(path, line, row["late_ps"])
        references[row["clock"]] = row["pin"]
    if not references:
        raise ReadError(f"{path}: no reference")
    return references


# PORT BUDGET REFERENCES
# Both sessions time the top's ports against the same register, so that a port difference is the views' own.


def compare_references(session):
    flat = read_references(session / "flat_references.csv")
    views = read_references(session / "views_references.csv")
    failures = []
    lines = []
    for clock in sorted(set(flat) | set(views)):
        if clock not in flat or clock not in views:
            failures.append(f"clock {clock} has a reference in one session only")
        elif flat[clock] != views[clock]:
            failures.append(f"clock {clock}: flat budgets count from {flat[clock]}, views from {views[clock]}")
        else:
            lines.append(f"reference {clock}: {views[clock]}")
    return failures, lines


# COMPARISON OF THE TILE PORTS


def port_order(key):
    instance, port = key
    match = re.fullmatch(r"(.*)\[(\d+)\]", port)
    return (instance, match.group(1), int(match.group(2))) if match else (instance, port, -1)


def bus(port):
    return re.sub(r"\[\d+\]$", "", port)


def compare_ports(session, limit, out, pending):
    flat = read_ports(session / "flat_ports.csv")
    views = read_ports(session / "views_ports.csv")
    failures = []
    rows = []
    one_sided = []
    unconstrained = {check: [] for check in CHECKS}
    buses = {}
    for key in sorted(flat.keys() | views.keys(), key=port_order):
        name = "/".join(key)
        if key not in views or key not in flat:
            failures.append(f"{name} is in the {'flat' if key in flat else 'views'} table only")
            continue
        if flat[key]["direction"] != views[key]["direction"]:
            failures.append(f"{name} is an {flat[key]['direction']} flat and an {views[key]['direction']} on views")
            continue
        group = buses.setdefault((bus(key[1]), flat[key]["direction"]), {check: [] for check in CHECKS})
        for check in CHECKS:
            reference = flat[key][check]
            view = views[key][check]
            difference = None
            if reference is None and view is None:
                verdict = "unconstrained"
                unconstrained[check].append(name)
            elif reference is None or view is None:
                verdict = "one-sided"
                one_sided.append(f"{name} {check}")
            else:
                difference = view - reference
                verdict = "pass" if abs(difference) <= limit else "FAIL"
                group[check].append(difference)
            rows.append((key, flat[key]["direction"], check, reference, view, difference, verdict, flat[key]["pins"]))

    out.mkdir(parents=True, exist_ok=True)
    with (out / "ports_compare.csv").open("w", newline="") as handle:
        table = csv.writer(handle)
        table.writerow(["instance", "port", "direction", "check", "flat_ps", "views_ps", "difference_ps", "verdict",
                        "flat_pins"])
        for key, direction, check, reference, view, difference, verdict, pins in rows:
            table.writerow([*key, direction, check, text(reference), text(view), text(difference), verdict, pins])

    compared = [row for row in rows if row[5] is not None]
    beyond = sorted((row for row in compared if abs(row[5]) > limit), key=lambda row: -abs(row[5]))
    opened = {}
    over = []
    for row in beyond:
        key = pending.row("/".join(row[0]))
        if key:
            opened.setdefault(key, []).append(row)
        else:
            over.append(row)
    if one_sided:
        failures.append(f"constrained in one analysis only: {', '.join(one_sided[:5])} ({len(one_sided)} checks)")
    if not compared:
        failures.append("no tile port has slack in both analyses")
    if over:
        worst = "; ".join(f"{'/'.join(row[0])} {row[2]} flat {row[3]:.1f} views {row[4]:.1f} ps" for row in over[:3])
        failures.append(f"{len(over)} of {len(compared)} checks differ by more than {limit:.1f} ps; worst {worst}")

    lines = [f"tile ports: {len({row[0] for row in rows})} pins, {len(compared)} checks compared, "
             f"{len(over)} over {limit:.1f} ps, {len(one_sided)} constrained in one analysis only"]
    for key, found in opened.items():
        worst = found[0]
        lines.append(f"  OPEN {len(found)} checks over {limit:.1f} ps (pending {key}); worst {'/'.join(worst[0])} "
                     f"{worst[2]} flat {worst[3]:.1f} views {worst[4]:.1f} ({worst[5]:+.1f} ps)")
    for check in CHECKS:
        names = unconstrained[check]
        lines.append(f"  unconstrained {check} in both analyses: {len(names)} pins {summarize(names)}")
    if compared:
        worst = max(compared, key=lambda row: abs(row[5]))
        lines.append(f"  largest difference: {'/'.join(worst[0])} {worst[2]} flat {worst[3]:.1f} views {worst[4]:.1f} "
                     f"({worst[5]:+.1f} ps)")
    lines.append(f"  {'bus':<12} {'direction':<9} {'setup n':>7} {'mean':>6} {'max|d|':>6} "
                 f"{'hold n':>7} {'mean':>6} {'max|d|':>6}")
    for (name, direction), group in sorted(buses.items()):
        fields = []
        for check in CHECKS:
            values = group[check]
            if values:
                fields += [f"{len(values):>7}", f"{sum(values) / len(values):>+6.1f}", f"{max(map(abs, values)):>6.1f}"]
            else:
                fields += [f"{0:>7}", f"{'-':>6}", f"{'-':>6}"]
        lines.append(f"  {name:<12} {direction:<9} {' '.join(fields)}")
    figures = {"compared": len(compared), "over": len(over), "open": sum(len(found) for found in opened.values()),
               "largest": max((abs(row[5]) for row in compared), default=None),
               "unconstrained": sum(len(names) for names in unconstrained.values())}
    return failures, lines, figures


def text(value):
    return "unconstrained" if value is None else f"{value:.3f}"


def summarize(names):
    buses = {}
    for name in names:
        buses[bus(name)] = buses.get(bus(name), 0) + 1
    if not names:
        return ""
    return "(" + ", ".join(f"{name} x{count}" if count > 1 else name for name, count in buses.items()) + ")"


# CLOCK INSERTION AND SKEW


# Insertion is the latest late arrival, and skew the latest late arrival against the earliest early one, both with
# the derates and without reconvergence credit: the tile's own tree limits are judged the same way. The nominal
# arrival, the mean of the two, is reported beside them.
def check_clocks(session, max_insertion, max_skew):
    sinks = read_sinks(session / "clock_sinks.csv")
    failures = []
    lines = ["clock arrival from the clock port, ps: late and early are derated, nominal is their mean"]
    figures = {}
    for clock, rows in sorted(sinks.items()):
        latest = max(rows, key=lambda row: row[3])
        earliest = min(rows, key=lambda row: row[2])
        insertion = latest[3]
        skew = latest[3] - earliest[2]
        nominal = [(row[2] + row[3]) / 2 for row in rows]
        figures[clock] = (insertion, skew)
        lines.append(f"{clock}: {len(rows)} sinks, insertion {insertion:.1f} (at most {max_insertion:.0f}), "
                     f"skew {skew:.1f} (at most {max_skew:.0f}), nominal spread {max(nominal) - min(nominal):.1f}")
        lines.append(f"  latest  {latest[0]} ({latest[1]}) late {latest[3]:.1f}")
        lines.append(f"  earliest {earliest[0]} ({earliest[1]}) early {earliest[2]:.1f}")
        lines.append(f"  {'kind':<14} {'sinks':>6} {'early min':>9} {'late max':>9} {'spread':>7} {'nominal min':>11} "
                     f"{'mean':>6} {'max':>6}  earliest / latest")
        for kind in SINK_KINDS:
            group = [row for row in rows if row[1] == kind]
            if not group:
                continue
            first = min(group, key=lambda row: row[2])
            last = max(group, key=lambda row: row[3])
            middle = [(row[2] + row[3]) / 2 for row in group]
            lines.append(f"  {kind:<14} {len(group):>6} {first[2]:>9.1f} {last[3]:>9.1f} {last[3] - first[2]:>7.1f} "
                         f"{min(middle):>11.1f} {sum(middle) / len(middle):>6.1f} {max(middle):>6.1f}  "
                         f"{first[0]} / {last[0]}")
        lines += tile_clocks(rows)
        lines += histogram(rows)
        if insertion > max_insertion:
            failures.append(f"insertion of {clock} is {insertion:.1f} ps at {latest[0]}, over {max_insertion:.0f} ps")
        if skew > max_skew:
            failures.append(f"skew of {clock} is {skew:.1f} ps, from {earliest[0]} (early {earliest[2]:.1f} ps) to "
                            f"{latest[0]} (late {latest[3]:.1f} ps), over {max_skew:.0f} ps")
    return failures, lines, figures


# The tiles stand in one row in the order of their instance numbers, and the shift chain runs from each to the next.
# Every tile has the same tree, so the difference of two tiles' earliest register arrivals is the difference of
# their clock pins' arrivals, up to the input slew that each pin gets. This is a record, with no limit.
def tile_clocks(rows):
    tiles = {}
    for sink, kind, early, late in rows:
        if kind == "tile_register":
            tiles.setdefault(sink.split("/")[0], []).append((early, late))
    if not tiles:
        return []
    def number(name):
        match = re.search(r"(\d+)$", name)
        return (int(match.group(1)) if match else -1, name)
    names = sorted(tiles, key=number)
    lines = [f"  {'tile':<10} {'sinks':>6} {'early min':>9} {'late max':>9} {'nominal min':>11} {'mean':>6}  "
             f"to the next tile (nominal min)"]
    firsts = {}
    for index, name in enumerate(names):
        group = tiles[name]
        middle = [(early + late) / 2 for early, late in group]
        firsts[name] = min(middle)
        lines.append(f"  {name:<10} {len(group):>6} {min(e for e, _ in group):>9.1f} {max(l for _, l in group):>9.1f} "
                     f"{min(middle):>11.1f} {sum(middle) / len(middle):>6.1f}")
    steps = [firsts[b] - firsts[a] for a, b in zip(names, names[1:])]
    for index, step in enumerate(steps):
        lines[index + 1] += f"  {step:+.1f}"
    if steps:
        lines.append(f"  adjacent tiles' clock pin spread: largest {max(abs(step) for step in steps):.1f} ps, "
                     f"all tiles {max(firsts.values()) - min(firsts.values()):.1f} ps")
    return lines


def histogram(rows):
    counts = {}
    for _, kind, early, late in rows:
        start = math.floor((early + late) / 2 / HISTOGRAM_BIN_PS) * HISTOGRAM_BIN_PS
        counts.setdefault(start, {name: 0 for name in SINK_KINDS})[kind] += 1
    largest = max(sum(kinds.values()) for kinds in counts.values())
    lines = [f"  nominal arrival  {'top':>6} {'tile':>6} {'sram':>5}"]
    for start in sorted(counts):
        kinds = counts[start]
        bar = "#" * max(1, round(HISTOGRAM_WIDTH * sum(kinds.values()) / largest))
        lines.append(f"  {start:>5.0f}-{start + HISTOGRAM_BIN_PS:<5.0f} ps  {kinds['top_register']:>6} "
                     f"{kinds['tile_register']:>6} {kinds['sram']:>5}  {bar}")
    return lines


# SESSIONS


def check_session(session, out, arguments):
    name = session.name
    failures = []
    lines = [f"SESSION {name}"]
    figures = {"session": name}

    try:
        flat = read_slack(session / "flat_slack.csv")
        views = read_slack(session / "views_slack.csv")
        for check in CHECKS:
            lines.append(f"{check}: flat worst {flat[check][0]:.1f} ps, TNS {flat[check][1]:.1f} ps; "
                         f"views worst {views[check][0]:.1f} ps, TNS {views[check][1]:.1f} ps")
            if flat[check][0] < 0:
                failures.append(f"slack: flat {check} slack is {flat[check][0]:.1f} ps")
        figures["slack"] = (flat, views)
    except ReadError as error:
        failures.append(f"slack: {error}")

    try:
        found, text_lines = compare_references(session)
        failures += [f"references: {failure}" for failure in found]
        lines += text_lines
    except ReadError as error:
        failures.append(f"references: {error}")

    try:
        found, text_lines, figures["ports"] = compare_ports(session, arguments.max_port_difference_ps, out / name,
                                                            arguments.pending_rows)
        failures += [f"ports: {failure}" for failure in found]
        lines += text_lines
    except ReadError as error:
        failures.append(f"ports: {error}")

    try:
        found, text_lines, figures["clocks"] = check_clocks(session, arguments.max_insertion_ps, arguments.max_skew_ps)
        failures += [f"clocks: {failure}" for failure in found]
        lines += text_lines
    except ReadError as error:
        failures.append(f"clocks: {error}")

    times = [path.read_text().strip() for path in sorted(session.glob("*_time.txt"))]
    if times:
        lines.append("run time: " + ", ".join(times))
    failures = [f"FAIL {name} {failure}" for failure in failures]
    lines += failures or [f"pass {name}"]
    (out / name).mkdir(parents=True, exist_ok=True)
    (out / name / "summary.txt").write_text("\n".join(lines) + "\n")
    return failures, lines, figures


def overview(results):
    head = (f"{'session':<10} {'flat setup':>10} {'flat hold':>9} {'views setup':>11} {'views hold':>10} "
            f"{'compared':>8} {'unconstrained':>13} {'over':>5} {'max|d|':>6} {'clk ins':>7} {'clk skew':>8} "
            f"{'axil ins':>8} {'axil skew':>9}")
    lines = [head]
    for figures in results:
        fields = [f"{figures['session']:<10}"]
        if "slack" in figures:
            flat, views = figures["slack"]
            fields += [f"{flat['setup'][0]:>10.1f}", f"{flat['hold'][0]:>9.1f}", f"{views['setup'][0]:>11.1f}",
                       f"{views['hold'][0]:>10.1f}"]
        else:
            fields += [f"{'-':>10}", f"{'-':>9}", f"{'-':>11}", f"{'-':>10}"]
        ports = figures.get("ports")
        if ports:
            largest = "-" if ports["largest"] is None else f"{ports['largest']:.1f}"
            fields += [f"{ports['compared']:>8}", f"{ports['unconstrained']:>13}", f"{ports['over']:>5}",
                       f"{largest:>6}"]
        else:
            fields += [f"{'-':>8}", f"{'-':>13}", f"{'-':>5}", f"{'-':>6}"]
        clocks = figures.get("clocks") or {}
        for clock, widths in (("clk", (7, 8)), ("axil_clk", (8, 9))):
            if clock in clocks:
                fields += [f"{clocks[clock][0]:>{widths[0]}.1f}", f"{clocks[clock][1]:>{widths[1]}.1f}"]
            else:
                fields += [f"{'-':>{widths[0]}}", f"{'-':>{widths[1]}}"]
        lines.append(" ".join(fields))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Compare flat timing of the hierarchy with the top on the tile's "
                                                 "views, and check clock insertion and skew over every register.")
    parser.add_argument("--sessions", nargs="+", type=Path, required=True, help="folders of one corner and mode each")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--max-port-difference-ps", type=float, required=True)
    parser.add_argument("--max-insertion-ps", type=float, required=True)
    parser.add_argument("--max-skew-ps", type=float, required=True)
    parser.add_argument("--pending", type=Path, help="pending list: port checks that its hierarchy.ports rows match "
                                                     "are open, not failed, and each row must match one")
    arguments = parser.parse_args()
    try:
        arguments.pending_rows = Pending(arguments.pending)
    except ReadError as error:
        print(f"FAIL pending: {error}")
        return 1

    failures = []
    results = []
    for session in arguments.sessions:
        found, lines, figures = check_session(session, arguments.out, arguments)
        print("\n".join(lines) + "\n")
        failures += found
        results.append(figures)

    for key in arguments.pending_rows.unused():
        failures.append(f"FAIL pending: the row {key} lists nothing that fails")
    opened = sum((figures.get("ports") or {}).get("open", 0) for figures in results)
    lines = overview(results) + [""] + ([f"{opened} port checks open on the pending list"] if opened else [])
    lines += failures or ["pass: every session"]
    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
