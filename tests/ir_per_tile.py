#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

RAILS = {"VDD": "power", "VSS": "ground"}
TILE = "hbm_tile"
SESSION = Path(__file__).with_name("ir_per_tile.tcl")
TILE_GRID = Path(__file__).with_name("ir_tile_grid.tcl")
DONE = "ANALYSIS DONE"
PAD_UM = 16.0

METHOD = """method: the strip's grid is solved flat, per rail, with the tile's own grid and cells.
Every tile instance is cut off the supply nets, and the wires, vias and pins of the tile's
grid and each of its cells, with the power of the tile's own run, are copied into the
strip at the instance's place. A probe without current sits at each of the tile's
M5-to-M6 vias, the nodes of its M6 pins. The figure is the worst cell of the instance.
bound: with its M6 pins held at the supply, the tile's grid gives its own run's drop.
The tile reaches the strip only through those pins, so a cell's drop is that drop plus
an average of the pins' drops, and the worst cell is at most the tile's own worst plus
the worst pin. The check fails where the flat figure breaks that bound."""


class InputError(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise InputError(f"missing or empty: {path}")
    return path


def drop(voltage, rail, supply):
    return supply - voltage if RAILS[rail] == "power" else voltage


def read_rows(path):
    with open(need(path), newline="") as handle:
        return list(csv.DictReader(handle))


def tile_drop(tile_ir, rail, supply):
    rows = read_rows(tile_ir / f"{rail}.voltage.csv")
    if not rows:
        raise InputError(f"no points in {tile_ir / f'{rail}.voltage.csv'}")
    return max(drop(float(row["Voltage"]), rail, supply) for row in rows)


def die_size(def_file):
    with open(need(def_file)) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                x0, y0, x1, y1 = (float(value) / units for value in match.groups())
                return x1 - x0, y1 - y0
    raise InputError(f"no DIEAREA in {def_file}")


def bump_grid(sources):
    # A bump's pad covers every feed point of its own, so the feed points bound where the columns can lie.
    groups = []
    for rail, points in sources.items():
        rows = {}
        for layer, x, y in points:
            rows.setdefault(y, []).append(x)
        for y, xs in rows.items():
            xs.sort()
            group = [xs[0]]
            for x in xs[1:] + [None]:
                if x is not None and x - group[0] <= PAD_UM:
                    group.append(x)
                    continue
                groups.append((group[-1] - PAD_UM / 2, group[0] + PAD_UM / 2, y))
                if x is not None:
                    group = [x]
    ys = sorted({y for _, _, y in groups})
    steps = {round(b - a, 3) for a, b in zip(ys, ys[1:])}
    if len(steps) != 1:
        raise InputError(f"the feed points' rows are not evenly spaced (steps {sorted(steps)})")
    pitch = steps.pop()
    low, high = groups[0][0], groups[0][1]
    for left, right, _ in groups:
        shift = round(((left + right) - (low + high)) / 2 / pitch) * pitch
        low, high = max(low, left - shift), min(high, right - shift)
    if low > high:
        raise InputError(f"the feed points fit no bump grid of {pitch} um pitch and {PAD_UM} um pads")
    return pitch, low % pitch, high - low, ys[0]


def run_parallel(sessions, work):
    processes = {}
    for label, script, environment in sessions:
        log = open(work / f"{label}.log", "w")
        command = ["openroad", "-no_splash", "-no_init", "-threads", str(environment.pop("threads")), "-exit",
                   str(script)]
        processes[label] = (subprocess.Popen(command, env=dict(os.environ, **environment), stdout=log,
                                             stderr=subprocess.STDOUT), log)
    for label, (process, log) in processes.items():
        process.wait()
        log.close()
        if process.returncode != 0:
            raise InputError(f"the {label} session exited with {process.returncode}, see {work / f'{label}.log'}")


def run_sessions(arguments, strip_run, tile_run, work, rails):
    odb = need(strip_run / "layout" / "final.odb")
    power = need(strip_run / "power" / "instances.tsv")
    tile_odb = need(tile_run / "layout" / "final.odb")
    tile_power = need(tile_run / "power" / "instances.tsv")
    for rail in rails:
        for name in (f"{rail}.voltage.csv", f"{rail}.grid.txt"):
            (work / name).unlink(missing_ok=True)
        with open(work / f"{rail}.sources.csv", "w") as handle:
            handle.write("layer,x,y\n")
            handle.writelines(f"{layer},{x},{y}\n" for layer, x, y in rails[rail])

    run_parallel([(f"{rail}.grid", TILE_GRID,
                   dict(threads=1, IR_TILE_ODB=str(tile_odb), IR_NET=rail, IR_TILE_POWER=str(tile_power),
                        IR_DUMP=str(work / f"{rail}.grid.txt"))) for rail in rails], work)
    run_parallel([(rail, SESSION,
                   dict(threads=arguments.threads, IR_ODB=str(odb), IR_NET=rail, IR_SUPPLY=str(arguments.supply),
                        IR_TILE=TILE, IR_POWER=str(power), IR_DUMP=str(work / f"{rail}.grid.txt"),
                        IR_SOURCES=str(work / f"{rail}.sources.csv"),
                        IR_VOLTAGES=str(work / f"{rail}.voltage.csv"),
                        IR_TILES=str(work / f"{rail}.tiles.txt"))) for rail in rails], work)


def tile_cells(work, rail):
    watts = [float(line.split()[-1]) for line in need(work / f"{rail}.grid.txt").read_text().split("\n")
             if line.startswith("I ")]
    if not watts:
        raise InputError(f"no cells in {work / f'{rail}.grid.txt'}")
    return len(watts), sum(watts)


def session_result(work, rail):
    for label in (f"{rail}.grid", rail):
        log = need(work / f"{label}.log").read_text()
        if ("DUMP DONE" not in log and DONE not in log) or "Error" in log:
            raise InputError(f"the {label} session did not finish, see {work / f'{label}.log'}")
    tiles = {}
    for line in need(work / f"{rail}.tiles.txt").read_text().split("\n"):
        if line.strip():
            name, x, y, orient = line.split()
            tiles[name] = (float(x), float(y))
    points = {}
    for row in read_rows(work / f"{rail}.voltage.csv"):
        match = re.match(r"(flat|probe)\.(u_tile\d+)\.", row["Instance"].replace("\\", ""))
        if match:
            points.setdefault(match.group(2), {"flat": [], "probe": []})[match.group(1)].append(float(row["Voltage"]))
    return tiles, points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--strip", default="build/signoff/hbm_strip/ir", help="the strip's sign-off ir folder")
    parser.add_argument("--tile", default="build/signoff/hbm_tile/ir", help="the tile's sign-off ir folder")
    parser.add_argument("--config", default="signoff/hbm_strip.common.toml", help="the strip's sign-off settings with its bumps")
    parser.add_argument("--work", default="build/ir_per_tile", help="folder of the strip's own analysis")
    parser.add_argument("--reuse", action="store_true", help="read the analysis already in --work")
    parser.add_argument("--threads", type=int, default=2, help="threads of each of the two strip sessions")
    parser.add_argument("--supply", type=float, default=0.7, help="supply of the analysed corner in volts")
    parser.add_argument("--scale", type=float, default=1.25, help="load over the workload's power")
    parser.add_argument("--limit", type=float, default=3.0, help="largest drop per rail in percent")
    arguments = parser.parse_args()

    strip_ir = Path(arguments.strip)
    strip_run = strip_ir.parent
    tile_ir = Path(arguments.tile)
    tile_run = tile_ir.parent
    work = Path(arguments.work)
    try:
        with open(need(arguments.config), "rb") as handle:
            sources = tomllib.load(handle).get("power", {}).get("sources", {})
        rails = {rail: sources.get(rail) for rail in RAILS}
        for rail, points in rails.items():
            if not points:
                raise InputError(f"no power.sources.{rail} in {arguments.config}")
        width, height = die_size(strip_run / "layout" / "final.def")
        pitch, low, spread, first_row = bump_grid(rails)

        signoff_point = {}
        inside = {}
        for rail in RAILS:
            inside[rail] = tile_drop(tile_ir, rail, arguments.supply)
            for row in read_rows(strip_ir / f"{rail}.voltage.csv"):
                if re.fullmatch(r"u_tile\d+", row["Instance"]):
                    signoff_point[rail, row["Instance"]] = drop(float(row["Voltage"]), rail, arguments.supply)

        work.mkdir(parents=True, exist_ok=True)
        stamp = {str(path): os.stat(need(path)).st_mtime
                 for path in (strip_run / "layout" / "final.odb", strip_run / "power" / "instances.tsv",
                              tile_run / "layout" / "final.odb", tile_run / "power" / "instances.tsv")}
        stamp.update(sources=rails, supply=arguments.supply)
        if arguments.reuse:
            if json.loads(need(work / "inputs.json").read_text()) != json.loads(json.dumps(stamp)):
                raise InputError(f"the analysis in {work} was made from other inputs")
        else:
            (work / "inputs.json").unlink(missing_ok=True)
            run_sessions(arguments, strip_run, tile_run, work, rails)
            (work / "inputs.json").write_text(json.dumps(stamp))

        # The copied cells must draw the tile's whole power.
        tile_power = json.loads(need(tile_run / "report.json").read_text())["figures"]["power_mw"] * 1e-3
        rows = []
        tiles = {}
        for rail in RAILS:
            cells, drawn = tile_cells(work, rail)
            if abs(drawn - tile_power) > 1e-3 * tile_power:
                raise InputError(f"the {rail} cells draw {1e3 * drawn:.3f} mW, and the tile's run gives "
                                 f"{1e3 * tile_power:.3f} mW")
            tiles, points = session_result(work, rail)
            if not tiles:
                raise InputError(f"no tile instance in {work / f'{rail}.tiles.txt'}")
            for name in sorted(tiles, key=lambda text: int(text[6:])):
                found = points.get(name)
                if not found or len(found["flat"]) != cells or not found["probe"]:
                    raise InputError(f"{name} lacks cells or probes in {work / f'{rail}.voltage.csv'}")
                if (rail, name) not in signoff_point:
                    raise InputError(f"{name} is not in {strip_ir / f'{rail}.voltage.csv'}")
                pins = max(drop(voltage, rail, arguments.supply) for voltage in found["probe"])
                flat = max(drop(voltage, rail, arguments.supply) for voltage in found["flat"])
                total = flat * arguments.scale
                rows.append((name, rail, signoff_point[rail, name], pins, inside[rail], pins + inside[rail], flat,
                             total, 100.0 * total / arguments.supply))
    except (OSError, KeyError, ValueError, InputError, tomllib.TOMLDecodeError) as error:
        print(f"IR PER TILE FAIL: {error}")
        return 1

    # bump grid against the strip and each instance
    column = (low + spread / 2) % pitch
    centre_x = (width / 2 - low) % pitch
    print(METHOD)
    print(f"bumps: {pitch:.3f} um grid from {arguments.config} power.sources, rows at y = {first_row:.3f} + "
          f"{pitch:.0f}k um, columns at x = x0 + {pitch:.0f}k um with x0 between {low:.3f} and {low + spread:.3f} "
          f"({PAD_UM:.0f} um pads over their feed points)")
    print(f"bump offset: x0 = {column:.3f} um, the middle of that range, which puts a column "
          f"{'on' if centre_x <= spread else 'off'} the strip's centre line x = {width / 2:.3f} um "
          f"(die {width:.3f} x {height:.3f} um)")
    for name, (x, y) in sorted(tiles.items(), key=lambda item: int(item[0][6:])):
        print(f"  {name} at ({x:.3f}, {y:.3f}): first bump column {(column - x) % pitch:.3f} um right of its "
              f"left edge, first bump row {(first_row - y) % pitch:.3f} um above its bottom edge")
    print()
    print(f"drop per tile instance at {arguments.scale} x the workload's power, supply {arguments.supply} V")
    print("point: the sign-off run's drop at the instance's one point, pins: the worst of its M6 pins,")
    print("tile: the tile's own worst, bound: pins plus tile, flat: the worst cell, all at the workload's")
    print("power; total: flat at the load")
    print(f"{'instance':10} {'rail':4} {'point mV':>9} {'pins mV':>8} {'tile mV':>8} {'bound mV':>9} "
          f"{'flat mV':>8} {'total mV':>9} {'percent':>8}")
    for name, rail, point, pins, tile, bound, flat, total, percent in rows:
        print(f"{name:10} {rail:4} {1e3 * point:9.2f} {1e3 * pins:8.2f} {1e3 * tile:8.2f} {1e3 * bound:9.2f} "
              f"{1e3 * flat:8.2f} {1e3 * total:9.2f} {percent:8.2f}")

    # a flat figure above the bound means a wrong copy of the tile
    broken = [row for row in rows if row[6] > row[5] + 1e-6]
    for row in broken:
        print(f"bound broken: {row[0]} {row[1]} flat {1e3 * row[6]:.3f} mV over {1e3 * row[5]:.3f} mV")

    for rail in RAILS:
        worst = max((row for row in rows if row[1] == rail), key=lambda row: row[-1])
        print(f"worst {rail}: {worst[0]} {worst[-1]:.2f}%")

    verdict = "PASS" if all(row[-1] <= arguments.limit for row in rows) and not broken else "FAIL"
    print(f"IR PER TILE {verdict}: limit {arguments.limit}% per rail")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
