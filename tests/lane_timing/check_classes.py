#!/usr/bin/env python3
"""Sort the timing check violations of one lane timing run by where they fall.

The simulator's report (checks.tsv) gives each violation's time and instance, and the
testbench's +events lines give the edges of scan_en and the resets. A violation is
  judged       on a lane register, the enable register or a map register,
  synchronizer at the first stage of a sync_bit,
  shift        while scan_en is high or within three clk_core cycles of its edge,
  reset        while a reset pin is low or within 15 cycles of its release,
  other        anywhere else,
in this order of precedence. Only the judged class fails the lane timing check; the
script prints the count of every class, and fails on an input that it cannot read.
"""
import argparse
import csv
import re
import sys

PERIOD_PS = 941
SHIFT_CYCLES = 3
RESET_CYCLES = 15
JUDGED = re.compile(r"u_write_steering\.|\.dut\.(enable|map\[[0-9]+\])\$")
FIRST_STAGE = re.compile(r"\.stage\[0\]\$_DFF_[PN]_$")
EVENT = re.compile(r"^event (\d+) ps scan_en ([01]) rst_core_n ([01]) rst_phy_n ([01]) cfg_enable ([01])$")
HEADER = ["t", "instance", "cell", "check", "t_ref", "t_event", "limit", "short_by"]
CLASSES = ("judged", "synchronizer", "shift", "reset", "other")


class InputError(Exception):
    pass


def read_events(path):
    """Return the intervals in which shift and reset hold, as (start, end) in ps."""
    # The testbench starts with both resets low and scan_en low, which prints no event.
    shift, reset = [], []
    shift_since, reset_since = None, 0
    last = 0
    with open(path, errors="replace") as log:
        for line in log:
            if not line.startswith("event "):
                continue
            match = EVENT.match(line.strip())
            if match is None:
                raise InputError(f"unparsed event line: {line.strip()}")
            time, scan_en, core, phy = (int(match.group(index)) for index in range(1, 5))
            if time < last:
                raise InputError(f"events out of order at {time} ps")
            last = time
            # shift lasts from the rise of scan_en to three cycles after its fall
            if scan_en and shift_since is None:
                shift_since = time
            elif not scan_en and shift_since is not None:
                shift.append((shift_since, time + SHIFT_CYCLES * PERIOD_PS))
                shift_since = None
            in_reset = not (core and phy)
            if in_reset and reset_since is None:
                reset_since = time
            elif not in_reset and reset_since is not None:
                reset.append((reset_since, time + RESET_CYCLES * PERIOD_PS))
                reset_since = None
    if shift_since is not None:
        shift.append((shift_since, float("inf")))
    if reset_since is not None:
        reset.append((reset_since, float("inf")))
    return shift, reset, last


def within(time, intervals):
    return any(start <= time <= end for start, end in intervals)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("checks", help="the simulator's timing check report")
    parser.add_argument("log", help="the run's log, with the testbench's +events lines")
    arguments = parser.parse_args()
    try:
        shift, reset, last = read_events(arguments.log)
        counts = dict.fromkeys(CLASSES, 0)
        instances = {name: set() for name in CLASSES}
        with open(arguments.checks, newline="") as report:
            rows = csv.reader(report, delimiter="\t")
            header = next(rows, None)
            if header != HEADER:
                raise InputError(f"unexpected header in {arguments.checks}: {header}")
            for row in rows:
                if len(row) != len(HEADER):
                    raise InputError(f"unparsed row in {arguments.checks}: {row}")
                time, instance = int(row[0]), row[1]
                if JUDGED.search(instance):
                    name = "judged"
                elif FIRST_STAGE.search(instance):
                    name = "synchronizer"
                elif within(time, shift):
                    name = "shift"
                elif within(time, reset):
                    name = "reset"
                else:
                    name = "other"
                counts[name] += 1
                instances[name].add(instance)
                if name == "judged" and counts[name] <= 5:
                    print("  judged: " + "\t".join(row))
        if last == 0 and sum(counts.values()):
            raise InputError(f"no +events lines in {arguments.log}")
    except (OSError, ValueError, InputError) as error:
        print(f"CHECK CLASSES FAIL: {error}")
        return 1
    labels = {"judged": "on the lane, enable and map registers", "synchronizer": "at a synchronizer's first stage",
              "shift": "in shift", "reset": "in reset", "other": "elsewhere"}
    total = sum(counts.values())
    every = set().union(*instances.values())
    print(f"timing checks: {total} violations on {len(every)} instances, " + ", ".join(
        f"{counts[name]} {labels[name]}" for name in CLASSES))
    for instance in sorted(instances["other"])[:5]:
        print(f"  other: {instance}")
    if counts["judged"]:
        print("CHECK CLASSES FAIL: violations on the lane, enable or map registers")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
