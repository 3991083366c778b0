#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
import tomllib
from dataclasses import dataclass, field
from pathlib import Path


class ReadError(Exception):
    pass


@dataclass
class Result:
    item: str
    detail: str
    failures: list = field(default_factory=list)
    applies: bool = True


def read_lines(path):
    try:
        return Path(path).read_text().splitlines()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error}") from error


def fields(path, names):
    # Lines of the form 'name value ...' whose names must all be present.
    found = {}
    for line in read_lines(path):
        words = line.split()
        if words and words[0] in names:
            found[words[0]] = words[1:]
    missing = [name for name in names if name not in found]
    if missing:
        raise ReadError(f"{path} has no line {' '.join(missing)}")
    return found


def number(path, words):
    try:
        return float(words[0])
    except (IndexError, ValueError) as error:
        raise ReadError(f"{path}: cannot read a number from '{' '.join(words)}'") from error


# PENDING LIST
# The sign-off reads the same list and refuses a row keyed by one of its designs with a check it does not know, so
# the rows of this check are keyed 'flow.LEVEL' or 'flow.LEVEL.ITEM', without a colon, with * allowed in LEVEL and ITEM,
# and a reason.


@dataclass
class Row:
    key: str
    level: str
    item: str
    reason: str
    used: bool = False


def read_pending(path, owner):
    rows = []
    if not Path(path).exists():
        return rows
    for line_number, line in enumerate(read_lines(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        parts = key.split(".")
        if parts[0] != owner:
            continue
        if len(parts) not in (2, 3) or not all(parts):
            raise ReadError(f"{path}:{line_number}: cannot read the key '{key}'")
        if not reason.strip():
            raise ReadError(f"{path}:{line_number}: the row {key} gives no reason")
        rows.append(Row(key, parts[1], parts[2] if len(parts) == 3 else "*", reason.strip()))
    return rows


def pending_row(rows, design, item):
    for row in rows:
        if fnmatch.fnmatchcase(design, row.level) and fnmatch.fnmatchcase(item, row.item):
            return row
    return None


# UNREAD INPUTS
# The sign-off configuration lists the inputs that the design does not read, each entry with its reason. Their input
# delays end at no register, so the setup check reports them as unconstrained endpoints; an endpoint passes only if
# it is one of them, a bus name covering each of its bits.


@dataclass
class UnreadInput:
    name: str
    reason: str


def read_unread_inputs(path):
    if path is None:
        return []
    try:
        config = tomllib.loads(Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise ReadError(f"cannot read {path}: {error}") from error
    inputs = []
    for entry in config.get("allow", []):
        if entry.get("what") != "unread_input":
            continue
        if not str(entry.get("reason", "")).strip():
            raise ReadError(f"{path}: an unread_input entry gives no reason")
        inputs.extend(UnreadInput(name, entry["reason"]) for name in entry.get("names", []))
    if not inputs:
        raise ReadError(f"{path} lists no unread inputs")
    return inputs


def unread_input(endpoint, inputs):
    for entry in inputs:
        if endpoint == entry.name or (endpoint.startswith(entry.name + "[") and "[" not in entry.name):
            return entry
    return None


# CONSTRAINTS


def check_sdc(reports):
    unmatched = []
    other = []
    for line in read_lines(reports / "sdc.txt"):
        line = line.strip()
        if not line or line.startswith("[INFO"):
            continue
        if re.search(r"not found|nothing is named|matches nothing|no .* match", line):
            unmatched.append(line)
        else:
            other.append(line)
    return [
        Result("unmatched", f"{len(unmatched)} constraints match nothing", unmatched),
        Result("sdc", f"{len(other)} other messages while reading the constraints", other),
    ]


SETUP_KINDS = [
    ("unconstrained", r"unconstrained"),
    ("unclocked", r"unclocked|no clock"),
    ("input_delay", r"set_input_delay"),
    ("output_delay", r"set_output_delay"),
    ("multiple_clock", r"multiple clock"),
    ("loops", r"loop"),
    ("generated_clocks", r"generated clock"),
    ("clock_gating", r"gating"),
]


def check_setup(reports, inputs):
    # The setup check warns with a count for each kind of gap and lists the objects behind it, indented.
    items = [item for item, _ in SETUP_KINDS] + ["constraints"]
    counts = {item: [] for item in items}
    names = {item: [] for item in items}
    kind = None
    for line in read_lines(reports / "setup.txt"):
        # Notes of the timer's wire estimate are no finding of the setup check.
        if not line.strip() or line.startswith("[INFO"):
            continue
        match = re.fullmatch(r"Warning: There (?:is|are) (\d+) (.+?)\.?", line.strip())
        if match:
            kind = next((item for item, pattern in SETUP_KINDS if re.search(pattern, match.group(2))), "constraints")
            counts[kind].append(f"{match.group(1)} {match.group(2)}")
        elif line.startswith((" ", "\t")) and kind:
            names[kind].append(line.strip())
        else:
            counts["constraints"].append(f"unread line of the setup check: {line.strip()}")
            kind = None
    results = []
    for item in items:
        failures = names[item] or counts[item]
        detail = "; ".join(counts[item]) or "none"
        if item == "unconstrained" and names[item]:
            unread = [name for name in names[item] if unread_input(name, inputs)]
            failures = [name for name in names[item] if name not in unread]
            if len(names[item]) != sum(int(count.split()[0]) for count in counts[item]):
                failures.append(f"the setup check counts {detail} and lists {len(names[item])}")
            detail = f"{len(unread)} unread inputs listed by the sign-off configuration"
            if failures:
                detail += f", {len(failures)} other endpoints"
        results.append(Result(item, detail, failures))
    return results


# TIMING


def check_timing(reports):
    path = reports / "timing.txt"
    values = fields(path, ["database", "parasitics", "setup_slack", "setup_tns", "hold_slack", "hold_tns"])
    setup = number(path, values["setup_slack"])
    hold = number(path, values["hold_slack"])
    where = f"with parasitics from {values['parasitics'][0]}"
    return [
        Result("setup", f"worst setup slack {setup:g} ps, total {number(path, values['setup_tns']):g} ps, {where}",
               [f"setup slack {setup:g} ps"] if setup < 0 else []),
        Result("hold", f"worst hold slack {hold:g} ps, total {number(path, values['hold_tns']):g} ps, {where}",
               [f"hold slack {hold:g} ps"] if hold < 0 else []),
    ]


# LAYOUT


def check_placement(reports):
    lines = [line for line in read_lines(reports / "placement.txt") if line.strip()]
    if lines == ["placement legal"]:
        return [Result("placement", "legal")]
    if len(lines) == 1 and lines[0].startswith("placement illegal"):
        faults = reports / "placement_faults.txt"
        details = read_lines(faults)[:20] if faults.exists() else []
        return [Result("placement", lines[0], [lines[0]] + details)]
    raise ReadError(f"{reports / 'placement.txt'}: cannot read '{' | '.join(lines)}'")


def check_macros(reports):
    path = reports / "macros.txt"
    macros = 0
    faults = []
    summary = None
    for line in read_lines(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "macro" and len(words) == 9:
            macros += 1
        elif words[0] == "fault":
            faults.append(" ".join(words[1:]))
        elif re.fullmatch(r"macros \d+ faults \d+", line.strip()):
            summary = (int(words[1]), int(words[3]))
        else:
            raise ReadError(f"{path}: cannot read '{line}'")
    if summary != (macros, len(faults)):
        raise ReadError(f"{path}: the summary {summary} does not match {macros} macros and {len(faults)} faults")
    return [Result("macros", f"{macros} macros, {len(faults)} faults", faults)]


def check_supply(reports):
    path = reports / "supply.txt"
    unconnected = []
    summary = None
    for line in read_lines(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "unconnected" and len(words) == 2:
            unconnected.append(words[1])
        elif re.fullmatch(r"supply_pins \d+ unconnected \d+", line.strip()):
            summary = (int(words[1]), int(words[3]))
        else:
            raise ReadError(f"{path}: cannot read '{line}'")
    if summary is None or summary[1] != len(unconnected):
        raise ReadError(f"{path}: the summary does not match the {len(unconnected)} pins listed")
    if summary[0] == 0:
        unconnected.append("the layout has no supply pins")
    return [Result("supply", f"{summary[0]} supply pins, {len(unconnected)} not on a supply net",
                   [f"{pin} is on no supply net" for pin in unconnected])]


def count_drc(path):
    # The router's report: a block of lines for each violation, each block headed 'violation type: ...'.
    count = 0
    for line in read_lines(path):
        text = line.strip()
        if not text:
            continue
        if text.startswith("violation type:"):
            count += 1
        elif count == 0:
            raise ReadError(f"{path}: cannot read '{text}'")
    return count


def check_routing(reports):
    path = reports / "routing.txt"
    lines = [line for line in read_lines(path) if line.strip()]
    if not lines or not re.fullmatch(r"routed [01]", lines[0].strip()):
        raise ReadError(f"{path} does not say whether the layout is routed")
    if lines[0].split()[1] == "0":
        if len(lines) > 1:
            raise ReadError(f"{path}: cannot read '{lines[1]}'")
        reason = "the latest database is placed, not routed"
        return [Result("unrouted", reason, applies=False), Result("drc", reason, applies=False)]
    unrouted = []
    summary = None
    drc = []
    drc_failures = []
    for line in lines[1:]:
        words = line.split()
        if words[0] == "unrouted" and len(words) == 2:
            unrouted.append(words[1])
        elif re.fullmatch(r"nets \d+ unrouted \d+", line.strip()):
            summary = (int(words[1]), int(words[3]))
        elif words[0] == "drc_report" and len(words) == 2:
            count = count_drc(words[1])
            drc.append(f"{count} in {words[1]}")
            if count:
                drc_failures.append(f"{count} violations in {words[1]}")
        elif words[0] == "drc_report_missing" and len(words) == 2:
            drc.append(f"no report {words[1]}")
            drc_failures.append(f"the router's report {words[1]} is missing")
        else:
            raise ReadError(f"{path}: cannot read '{line}'")
    if summary is None or summary[1] != len(unrouted):
        raise ReadError(f"{path}: the summary does not match the {len(unrouted)} nets listed")
    if not drc:
        drc_failures.append("no router report was named")
    return [
        Result("unrouted", f"{summary[1]} of {summary[0]} nets unrouted", [f"{net} has no wire" for net in unrouted]),
        Result("drc", "; ".join(drc) or "no report", drc_failures),
    ]


# MAIN


def main():
    parser = argparse.ArgumentParser(description="Holds a level's flow reports to the conditions that fail CI.")
    parser.add_argument("--design", required=True, help="the level's name, as the pending list keys it")
    parser.add_argument("--reports", required=True, help="folder of the report stage")
    parser.add_argument("--pending", required=True, help="the pending list; a missing file lists nothing")
    parser.add_argument("--config", help="the level's sign-off configuration, whose unread inputs may stay unconstrained")
    args = parser.parse_args()

    reports = Path(args.reports)
    try:
        rows = read_pending(args.pending, "flow")
        inputs = read_unread_inputs(args.config)
        results = check_setup(reports, inputs)
        for check in (check_sdc, check_timing, check_placement, check_macros, check_supply, check_routing):
            results.extend(check(reports))
    except ReadError as error:
        print(f"ERROR: {error}")
        return 2

    passed = failed = opened = 0
    for result in results:
        if not result.applies:
            print(f"N/A  {result.item}: {result.detail}")
            continue
        if not result.failures:
            passed += 1
            print(f"PASS {result.item}: {result.detail}")
            continue
        row = pending_row(rows, args.design, result.item)
        if row:
            row.used = True
            opened += 1
            print(f"OPEN {result.item}: {result.detail} (pending {row.key}: {row.reason})")
        else:
            failed += 1
            print(f"FAIL {result.item}: {result.detail}")
        for failure in result.failures[:20]:
            print(f"    {failure}")
        if len(result.failures) > 20:
            print(f"    and {len(result.failures) - 20} more")
    for row in rows:
        if not row.used and row.level == args.design:
            failed += 1
            print(f"FAIL pending: the row {row.key} lists nothing that fails")
    if opened:
        print(f"{opened} open on the pending list")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
