#!/usr/bin/env python3
import argparse
import re
import sys

PLACEMENT = re.compile(r"^(\s*\+ (?:FIXED|PLACED|COVER) \( )(-?\d+) (-?\d+)( \).*)$", re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="DEF to read")
    parser.add_argument("pin")
    parser.add_argument("offset", type=float, help="um along the pin's edge, positive to the north or east")
    parser.add_argument("output", help="DEF to write")
    arguments = parser.parse_args()

    units = None
    die = None
    section = None
    inside = False
    moved = []
    with open(arguments.layout) as source, open(arguments.output, "w") as target:
        for line in source:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[:1] == ["PINS"]:
                section = "PINS"
            elif words[:2] == ["END", "PINS"]:
                section = None
            elif section and words[:1] == ["-"]:
                inside = words[1] == arguments.pin

            match = PLACEMENT.match(line) if inside else None
            if match and (units is None or die is None):
                sys.exit(f"{arguments.layout} has no UNITS or DIEAREA ahead of its pins")
            if match:
                x, y = int(match.group(2)), int(match.group(3))
                step = arguments.offset * units
                if abs(step - round(step)) > 1e-6:
                    sys.exit(f"{arguments.offset} um is not a whole number of database units")
                # a pin on the north or south edge moves in x, one on the east or west edge in y
                distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
                edge = min(distances, key=distances.get)
                if edge in ("north", "south"):
                    new_x, new_y = x + round(step), y
                else:
                    new_x, new_y = x, y + round(step)
                line = f"{match.group(1)}{new_x} {new_y}{match.group(4)}"
                moved.append((edge, x, y, new_x, new_y))
            if inside and line.rstrip().endswith(";"):
                inside = False
            target.write(line)

    if not moved:
        sys.exit(f"pin {arguments.pin} not found in {arguments.layout}")
    for edge, x, y, new_x, new_y in moved:
        print(f"{arguments.pin} on the {edge} edge moved from ({x / units:g} {y / units:g}) "
              f"to ({new_x / units:g} {new_y / units:g}) um")


if __name__ == "__main__":
    main()
