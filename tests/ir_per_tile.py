#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

RAILS = {"VDD": "power", "VSS": "ground"}


def read_voltages(path):
    with open(path, newline="") as handle:
        return [(row["Instance"], float(row["Voltage"])) for row in csv.DictReader(handle)]


def drop(voltage, rail, supply):
    return supply - voltage if RAILS[rail] == "power" else voltage


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--strip", default="build/signoff/hbm_strip/ir", help="the strip's sign-off ir folder")
    parser.add_argument("--tile", default="build/signoff/hbm_tile/ir", help="the tile's sign-off ir folder")
    parser.add_argument("--supply", type=float, default=0.7, help="supply of the analysed corner in volts")
    parser.add_argument("--scale", type=float, default=1.25, help="load over the workload's power")
    parser.add_argument("--limit", type=float, default=3.0, help="largest drop per rail in percent")
    arguments = parser.parse_args()

    rows = []
    for rail in RAILS:
        strip_file = Path(arguments.strip) / f"{rail}.voltage.csv"
        tile_file = Path(arguments.tile) / f"{rail}.voltage.csv"
        try:
            strip_points = read_voltages(strip_file)
            tile_points = read_voltages(tile_file)
        except (OSError, KeyError, ValueError) as error:
            print(f"IR PER TILE FAIL: {error}")
            return 1

        # drop inside the tile, as the tile's own run read it at its M6 pins
        if not tile_points:
            print(f"IR PER TILE FAIL: no points in {tile_file}")
            return 1
        inside = max(drop(voltage, rail, arguments.supply) for _, voltage in tile_points)

        # drop of the top's grid at each tile instance
        instances = {name: voltage for name, voltage in strip_points if re.fullmatch(r"u_tile\d+", name)}
        if not instances:
            print(f"IR PER TILE FAIL: no tile instance in {strip_file}")
            return 1
        for name in sorted(instances, key=lambda text: int(text[6:])):
            top = drop(instances[name], rail, arguments.supply)
            total = (top + inside) * arguments.scale
            rows.append((name, rail, top, inside, total, 100.0 * total / arguments.supply))

    print(f"drop per tile instance at {arguments.scale} x the workload's power, supply {arguments.supply} V")
    print(f"{'instance':10} {'rail':4} {'top mV':>8} {'tile mV':>8} {'total mV':>9} {'percent':>8}")
    for name, rail, top, inside, total, percent in rows:
        print(f"{name:10} {rail:4} {1e3 * top:8.2f} {1e3 * inside:8.2f} {1e3 * total:9.2f} {percent:8.2f}")

    for rail in RAILS:
        worst = max((row for row in rows if row[1] == rail), key=lambda row: row[5])
        print(f"worst {rail}: {worst[0]} {worst[5]:.2f}%")

    verdict = "PASS" if all(row[5] <= arguments.limit for row in rows) else "FAIL"
    print(f"IR PER TILE {verdict}: limit {arguments.limit}% per rail")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
