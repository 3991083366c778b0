#!/usr/bin/env python3
import argparse
import csv
import json
import math
import sys
import tomllib
from pathlib import Path

SRAM_PREFIXES = ("fakeram", "fakeregfile")
TILE_CELL = "wgrad_tile"
OWN_FIGURES = ["clock_power_mw", "sequential_power_mw", "combinational_power_mw"]
INSTANCE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
COLUMNS = ["tile_idle_mw", "top_cells_idle_mw", "sram_views_idle_mw", "planned_macro_mw", "tile_copies",
           "engine_total_mw"]


class ReadError(Exception):
    pass


# READING


def read_number(where, value):
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise ReadError(f"{where}: '{value}' is not a finite number")
    return float(value)


def read_report(folder):
    path = Path(folder) / "report.json"
    if not path.is_file():
        raise ReadError(f"missing report {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise ReadError(f"{path}: not JSON ({error})") from None
    power = report.get("checks", {}).get("power")
    if not isinstance(power, dict):
        raise ReadError(f"{path}: no power check")
    if power.get("status") != "pass":
        raise ReadError(f"{path}: the power check says '{power.get('status')}', not pass")
    return path, report.get("figures", {})


def read_figure(path, figures, name):
    if name not in figures:
        raise ReadError(f"{path}: no figure {name}")
    return read_number(f"{path}: {name}", figures[name])


def read_instances(folder):
    path = Path(folder) / "power" / "instances.tsv"
    if not path.is_file():
        raise ReadError(f"missing table {path}")
    sram_w = 0.0
    cells = {}
    with path.open(newline="") as handle:
        rows = csv.reader(handle, delimiter="\t")
        header = next(rows, None)
        if header != INSTANCE_COLUMNS:
            raise ReadError(f"{path}: the header is not {' '.join(INSTANCE_COLUMNS)}")
        for line, row in enumerate(rows, start=2):
            if len(row) != len(INSTANCE_COLUMNS):
                raise ReadError(f"{path}:{line}: {len(row)} fields where {len(INSTANCE_COLUMNS)} are expected")
            cell = row[1]
            if cell.startswith(SRAM_PREFIXES) or cell == TILE_CELL:
                cells[cell] = cells.get(cell, 0) + 1
            if cell.startswith(SRAM_PREFIXES):
                try:
                    sram_w += read_number(f"{path}:{line}", float(row[5]))
                except ValueError:
                    raise ReadError(f"{path}:{line}: '{row[5]}' is not a number") from None
    return path, sram_w, cells


def read_planned(path):
    path = Path(path)
    if not path.is_file():
        raise ReadError(f"missing limits {path}")
    with path.open("rb") as handle:
        limits = tomllib.load(handle)
    planned = limits.get("power", {}).get("macro_mw")
    if not planned:
        raise ReadError(f"{path}: no power.macro_mw")
    return {cell: read_number(f"{path}: macro_mw.{cell}", value) for cell, value in planned.items()}


# FIGURES


def idle_figures(args):
    tile_path, tile_figures = read_report(args.tile)
    top_path, top_figures = read_report(args.top)
    tile_mw = read_figure(tile_path, tile_figures, "power_mw")
    top_mw = read_figure(top_path, top_figures, "power_mw")
    own_mw = sum(read_figure(top_path, top_figures, name) for name in OWN_FIGURES)

    instances_path, sram_w, cells = read_instances(args.top)
    copies = cells.pop(TILE_CELL, 0)
    if copies == 0:
        raise ReadError(f"{instances_path}: no instance of {TILE_CELL}")
    if not cells:
        raise ReadError(f"{instances_path}: no instance of {' or '.join(SRAM_PREFIXES)}")
    planned = read_planned(args.limits)
    for cell in cells:
        if cell not in planned:
            raise ReadError(f"{args.limits}: no macro_mw for {cell}")
    planned_mw = sum(planned[cell] * count for cell, count in cells.items())

    # The top's run counts each copy at the tile's idle power through power.macro_mw. A power_mw other than this
    # sum means that the copies counted with another run of the tile.
    total_mw = own_mw + sram_w * 1000.0 + planned_mw + copies * tile_mw
    if abs(top_mw - total_mw) > args.tolerance_pct / 100.0 * total_mw:
        raise ReadError(f"{top_path}: power_mw {top_mw:.3f} is not the sum {total_mw:.3f} with the tile's idle "
                        f"{tile_mw:.3f} mW a copy, so the copies counted with another run")
    return {
        "tile_idle_mw": tile_mw,
        "top_cells_idle_mw": own_mw,
        "sram_views_idle_mw": sram_w * 1000.0,
        "planned_macro_mw": planned_mw,
        "tile_copies": copies,
        "engine_total_mw": top_mw,
    }


def write_config(args):
    tile_path, tile_figures = read_report(args.tile)
    tile_mw = read_figure(tile_path, tile_figures, "power_mw")
    if tile_mw <= 0.0:
        raise ReadError(f"{tile_path}: power_mw {tile_mw} is not above zero")
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(f'include = "{args.include}"\nname = "{args.name}"\n\n[power]\n'
                   f"macro_mw.{TILE_CELL} = {tile_mw!r}\n")
    print(f"wrote {out} with {tile_mw:.4f} mW a tile copy")


def write_table(args):
    figures = idle_figures(args)
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    with out.open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(COLUMNS)
        writer.writerow([figures[name] if name == "tile_copies" else f"{figures[name]:.3f}" for name in COLUMNS])
    for name in COLUMNS:
        print(f"{name} {figures[name] if name == 'tile_copies' else format(figures[name], '.3f')}")
    print(f"wrote {out}")


def main():
    parser = argparse.ArgumentParser(description="Idle power of the tile and the top from their sign-off runs")
    steps = parser.add_subparsers(dest="step", required=True)

    config = steps.add_parser("config", help="the top's idle configuration with the tile's idle power a copy")
    config.add_argument("--tile", required=True, help="output folder of the tile's idle run")
    config.add_argument("--include", required=True, help="the top's idle configuration")
    config.add_argument("--name", required=True, help="name of the run")
    config.add_argument("--out", required=True)
    config.set_defaults(run=write_config)

    table = steps.add_parser("table", help="the idle figures of both levels")
    table.add_argument("--tile", required=True, help="output folder of the tile's idle run")
    table.add_argument("--top", required=True, help="output folder of the top's idle run")
    table.add_argument("--limits", required=True, help="limits file of the top, with power.macro_mw")
    table.add_argument("--tolerance-pct", type=float, default=0.1)
    table.add_argument("--out", required=True)
    table.set_defaults(run=write_table)

    args = parser.parse_args()
    try:
        args.run(args)
    except (ReadError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
