# ===========================================================================
# hot_spots.py : tile drop hot spots before and after the ECO
# ===========================================================================

import argparse
import csv
import math
import re
import sys
from pathlib import Path

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CLOCK_NAME = re.compile(r"(^|/)(clkbuf|delaybuf)_")


class SpotError(Exception):
    pass


# ===========================================================================
# Inputs
# ===========================================================================

def read_rail(folder, rail, supply):
    """Drop of every pin of one rail in volts, as (drop, x, y, instance)."""
    path = folder / "ir" / f"{rail}.voltage.csv"
    if not path.exists():
        raise SpotError(f"{path} does not exist")
    points = []
    with path.open(newline="") as handle:
        rows = csv.reader(handle)
        if next(rows, None) != COLUMNS:
            raise SpotError(f"{path}: the header is not {COLUMNS}")
        for number, row in enumerate(rows, start=2):
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                raise SpotError(f"{path} line {number}: cannot read {row}") from None
            if not all(math.isfinite(value) for value in (x, y, volts)) or row[1] != rail:
                raise SpotError(f"{path} line {number}: {row}")
            drop = supply - volts if rail == "VDD" else volts
            points.append((drop, x, y, row[0].replace("\\", "")))
    if not points:
        raise SpotError(f"{path} holds no pin")
    return points


def read_def(path):
    """Die polygon and the clock drivers' centres from a DEF, in micrometres."""
    if not path.exists():
        raise SpotError(f"{path} does not exist")
    units = None
    outline = None
    clock = []
    statement = ""
    inside = False
    with path.open() as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                outline = list(zip(numbers[0::2], numbers[1::2]))
            elif words[0] == "COMPONENTS":
                inside = True
            elif inside and words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside:
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                     statement)
                    if match:
                        name, master, x, y = match.groups()
                        name = name.replace("\\", "")
                        if CLOCK_NAME.search(name) and re.match(r"(BUF|INV|CKINV)", master):
                            clock.append((name, float(x), float(y)))
                    statement = ""
    if units is None or outline is None or len(outline) < 4:
        raise SpotError(f"{path}: no UNITS or no polygon DIEAREA")
    outline = [(x / units, y / units) for x, y in outline]
    # A placed cell's origin is its lower left corner; ASAP7 rows are 0.27 um.
    clock = [(name, x / units, y / units + 0.135) for name, x, y in clock]
    return outline, clock


# ===========================================================================
# Regions of the L
# ===========================================================================

class Outline:
    """The L's inner corner is the one vertex strictly inside its bounding box."""

    def __init__(self, points, corner_um):
        xs = [x for x, y in points]
        ys = [y for x, y in points]
        self.box = (min(xs), min(ys), max(xs), max(ys))
        inner = [(x, y) for x, y in points if self.box[0] < x < self.box[2] and self.box[1] < y < self.box[3]]
        if len(inner) != 1:
            raise SpotError(f"the outline {points} has {len(inner)} inner corners, not 1")
        self.corner = inner[0]
        corners = {(self.box[0], self.box[1]), (self.box[2], self.box[1]),
                   (self.box[0], self.box[3]), (self.box[2], self.box[3])}
        missing = corners - set(points)
        if len(missing) != 1:
            raise SpotError(f"the outline {points} is not an L")
        self.missing = missing.pop()
        self.corner_um = corner_um

    def region(self, x, y):
        cx, cy = self.corner
        mx, my = self.missing
        if math.hypot(x - cx, y - cy) < self.corner_um:
            return "notch corner"
        if (y - cy) * (my - cy) > 0:
            return "arm"
        if (x - cx) * (mx - cx) > 0:
            return "body below the notch"
        return "body below the arm"


# ===========================================================================
# Spots
# ===========================================================================

def find_spots(points, threshold, reach):
    """Hot pins grouped greedily around the hottest, reach um apart."""
    spots = []
    for point in sorted(points, reverse=True):
        if point[0] <= threshold:
            break
        if all(math.hypot(point[1] - spot[1], point[2] - spot[2]) >= reach for spot in spots):
            spots.append(point)
    return spots


def worst_near(points, x, y, reach):
    near = [point for point in points if abs(point[1] - x) < reach and abs(point[2] - y) < reach
            and math.hypot(point[1] - x, point[2] - y) < reach]
    return max(near) if near else None


def clock_near(clock, x, y, reach):
    return sum(1 for name, cx, cy in clock if math.hypot(cx - x, cy - y) < reach)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, type=Path, help="sign-off folder of the frozen tile")
    parser.add_argument("--before-def", required=True, type=Path)
    parser.add_argument("--after", type=Path, help="sign-off folder of the ECO")
    parser.add_argument("--after-def", type=Path)
    parser.add_argument("--supply", required=True, type=float)
    parser.add_argument("--fraction", required=True, type=float)
    parser.add_argument("--reach", type=float, default=3.0)
    parser.add_argument("--corner-um", type=float, required=True)
    options = parser.parse_args()

    try:
        outline, clock_before = read_def(options.before_def)
        shape = Outline(outline, options.corner_um)
        before = {rail: read_rail(options.before, rail, options.supply) for rail in ("VDD", "VSS")}
        after = None
        if options.after:
            after_outline, clock_after = read_def(options.after_def)
            if after_outline != outline:
                raise SpotError("the ECO's outline differs from the frozen tile's")
            after = {rail: read_rail(options.after, rail, options.supply) for rail in ("VDD", "VSS")}
    except (SpotError, OSError) as error:
        print(f"FAIL  {error}")
        return 1

    worst = max(max(points)[0] for points in before.values())
    threshold = options.fraction * worst
    print(f"inner corner ({shape.corner[0]:.1f}, {shape.corner[1]:.1f}) um, notch towards "
          f"({shape.missing[0]:.1f}, {shape.missing[1]:.1f}) um")
    print(f"worst drop {1000 * worst:.3f} mV before, hot above {1000 * threshold:.3f} mV "
          f"({options.fraction:.2f} of it), spots {options.reach:.1f} um apart")
    print(f"clock drivers: {len(clock_before)} before" + (f", {len(clock_after)} after" if after else ""))

    # Rails
    print()
    print(f"{'rail':5} {'map':7} {'worst_mV':>9} {'pct':>8} {'x_um':>7} {'y_um':>7}  {'region':22} instance")
    for rail in ("VDD", "VSS"):
        for label, maps in (("before", before), ("after", after)):
            if maps is None:
                continue
            drop, x, y, name = max(maps[rail])
            print(f"{rail:5} {label:7} {1000 * drop:9.3f} {100 * drop / options.supply:8.4f} {x:7.2f} {y:7.2f}  "
                  f"{shape.region(x, y):22} {name}")

    # Hot spots of the frozen map, and the same places after the ECO
    print()
    header = f"{'spot':5} {'rail':5} {'x_um':>7} {'y_um':>7}  {'region':22} {'before_mV':>9} {'clk':>4}"
    if after:
        header += f" {'after_mV':>9} {'clk':>4} {'change':>7}"
    print(header + "  instance")
    index = 0
    regions = {}
    for rail in ("VDD", "VSS"):
        for drop, x, y, name in find_spots(before[rail], threshold, options.reach):
            index += 1
            region = shape.region(x, y)
            regions[region] = regions.get(region, 0) + 1
            line = (f"{index:<5} {rail:5} {x:7.2f} {y:7.2f}  {region:22} {1000 * drop:9.3f} "
                    f"{clock_near(clock_before, x, y, options.reach):4d}")
            if after:
                near = worst_near(after[rail], x, y, options.reach)
                if near is None:
                    print(f"FAIL  no pin of the ECO's {rail} map within {options.reach} um of ({x:.2f}, {y:.2f})")
                    return 1
                line += (f" {1000 * near[0]:9.3f} {clock_near(clock_after, x, y, options.reach):4d} "
                         f"{100 * (near[0] - drop) / drop:6.1f}%")
            print(f"{line}  {name}")
    print()
    print("spots by region: " + ", ".join(f"{region} {count}" for region, count in sorted(regions.items())))

    # The worst of every region, with the clock drivers within reach
    print()
    print(f"{'region':22} {'rail':5} {'map':7} {'worst_mV':>9} {'x_um':>7} {'y_um':>7} {'clk':>4}")
    for region in ("arm", "notch corner", "body below the arm", "body below the notch"):
        for rail in ("VDD", "VSS"):
            for label, maps, clock in (("before", before, clock_before), ("after", after, after and clock_after)):
                if maps is None:
                    continue
                inside = [point for point in maps[rail] if shape.region(point[1], point[2]) == region]
                if not inside:
                    print(f"FAIL  no {rail} pin in the region {region}")
                    return 1
                drop, x, y, name = max(inside)
                print(f"{region:22} {rail:5} {label:7} {1000 * drop:9.3f} {x:7.2f} {y:7.2f} "
                      f"{clock_near(clock, x, y, options.reach):4d}")

    if after:
        worst_after = max(max(points)[0] for points in after.values())
        print()
        print(f"worst drop {1000 * worst:.3f} mV before, {1000 * worst_after:.3f} mV after "
              f"({100 * (worst_after - worst) / worst:.1f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
