# ===========================================================================
# ir_map.py : static IR drop maps of a level under the virus
# ===========================================================================

import argparse
import csv
import json
import math
import re
import sys
import tomllib
from pathlib import Path

import klayout.db as kdb
import klayout.lay as klay

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
STEPS = 16


class MapError(Exception):
    pass


# ===========================================================================
# Inputs
# ===========================================================================

def read_voltages(path, rail, supply):
    """Drop of every pin of one rail as (drop_v, x_um, y_um, instance)."""
    if not path.exists():
        raise MapError(f"{path} does not exist")
    points = []
    with path.open(newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header != COLUMNS:
            raise MapError(f"{path}: header {header} is not {COLUMNS}")
        for number, row in enumerate(rows, start=2):
            if len(row) != len(COLUMNS):
                raise MapError(f"{path} line {number}: {len(row)} fields, not {len(COLUMNS)}")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise MapError(f"{path} line {number}: cannot read {row[3:]}") from None
            if not all(math.isfinite(value) for value in (x, y, volts)):
                raise MapError(f"{path} line {number}: {row[3:]} is not finite")
            if row[1] != rail:
                raise MapError(f"{path} line {number}: terminal {row[1]} is not {rail}")
            drop = supply - volts if rail == "VDD" else volts
            points.append((drop, x, y, row[0].replace("\\", "")))
    if not points:
        raise MapError(f"{path} holds no pin")
    return points


def read_def(path):
    """Die outline and placed components of a DEF, in micrometres."""
    if not path.exists():
        raise MapError(f"{path} does not exist")
    units = None
    outline = None
    components = []
    statement = ""
    in_components = False
    with path.open() as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                outline = list(zip(numbers[0::2], numbers[1::2]))
            elif words[0] == "COMPONENTS":
                in_components = True
            elif in_components and words[:2] == ["END", "COMPONENTS"]:
                break
            elif in_components:
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)",
                                     statement)
                    if match:
                        name, master, x, y, orient = match.groups()
                        components.append((name.replace("\\", ""), master, float(x), float(y), orient))
                    statement = ""
    if units is None or outline is None:
        raise MapError(f"{path}: no UNITS or DIEAREA")
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    outline = [(x / units, y / units) for x, y in outline]
    components = [(name, master, x / units, y / units, orient) for name, master, x, y, orient in components]
    return outline, components


def placed_outline(outline, x, y, orient):
    """A block's own outline at its placement, for the DEF orientations without rotation."""
    width = max(px for px, py in outline) - min(px for px, py in outline)
    height = max(py for px, py in outline) - min(py for px, py in outline)
    flips = {"N": (False, False), "FS": (False, True), "S": (True, True), "FN": (True, False)}
    if orient not in flips:
        raise MapError(f"block orientation {orient} is not drawn")
    flip_x, flip_y = flips[orient]
    return [(x + (width - px if flip_x else px), y + (height - py if flip_y else py)) for px, py in outline]


def signoff_figures(path):
    """The sign-off run's IR figure and each rail's worst point, as it reports them."""
    if not path.exists():
        return None
    report = json.loads(path.read_text())
    figures = {"ir_drop_pct": report.get("figures", {}).get("ir_drop_pct")}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        figures[item.get("name")] = item.get("text")
    return figures


def limit_share(path):
    return float(tomllib.loads(path.read_text())["limits"]["ir_drop_pct"])


# ===========================================================================
# Picture
# ===========================================================================

def colour(step):
    """Blue through green and yellow to red."""
    fraction = step / (STEPS - 1)
    red = min(1.0, max(0.0, 2.0 * fraction - 0.5)) if fraction < 0.75 else 1.0
    green = min(1.0, 2.0 * fraction) if fraction < 0.5 else max(0.0, 2.0 - 2.0 * fraction)
    blue = max(0.0, 1.0 - 2.5 * fraction)
    return (int(255 * red) << 16) | (int(255 * green) << 8) | int(255 * blue)


def add_text(shapes, text, x, y, height):
    shapes.insert(kdb.DText(text, kdb.DTrans(kdb.DVector(x, y)), height, -1))
    return 0.95 * height * len(text)


def draw(points, outlines, title, image, bin_um, scale):
    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("MAP")
    levels = [layout.layer(index + 1, 0) for index in range(STEPS)]
    frame = layout.layer(100, 0)
    marker = layout.layer(101, 0)
    label = layout.layer(102, 0)

    xs = [x for outline in outlines for x, y in outline]
    ys = [y for outline in outlines for x, y in outline]
    left, right, bottom, top = min(xs), max(xs), min(ys), max(ys)
    width, height = right - left, top - bottom
    worst = max(points, key=lambda point: point[0])

    # Worst drop in each bin
    bins = {}
    for drop, x, y, name in points:
        key = (math.floor(x / bin_um), math.floor(y / bin_um))
        bins[key] = max(bins.get(key, drop), drop)
    for (column, row), drop in bins.items():
        step = min(STEPS - 1, int(drop / scale * STEPS))
        box = kdb.DBox(column * bin_um, row * bin_um, (column + 1) * bin_um, (row + 1) * bin_um)
        cell.shapes(levels[step]).insert(box)

    for outline in outlines:
        closed = [kdb.DPoint(x, y) for x, y in outline + outline[:1]]
        cell.shapes(frame).insert(kdb.DPath(closed, 0.006 * max(width, height)))

    # Worst point: a ring and its label
    size = 0.03 * max(width, height)
    ring = kdb.DPolygon.ellipse(kdb.DBox(worst[1] - size, worst[2] - size, worst[1] + size, worst[2] + size), 48)
    inner = kdb.DPolygon.ellipse(kdb.DBox(worst[1] - 0.7 * size, worst[2] - 0.7 * size,
                                          worst[1] + 0.7 * size, worst[2] + 0.7 * size), 48)
    region = kdb.Region(ring.to_itype(0.001)) - kdb.Region(inner.to_itype(0.001))
    cell.shapes(marker).insert(region)

    # Title and colour scale
    text_height = 0.035 * max(width, height)
    lines = title.split("\n")
    text_right = right
    for index, line in enumerate(lines):
        line_width = add_text(cell.shapes(label), line, left, top + (len(lines) - index) * 1.6 * text_height,
                              text_height)
        text_right = max(text_right, left + line_width)
    bar_left = right + 0.08 * width
    bar_width = 0.06 * width
    bar_step = height / STEPS
    for step in range(STEPS):
        box = kdb.DBox(bar_left, bottom + step * bar_step, bar_left + bar_width, bottom + (step + 1) * bar_step)
        cell.shapes(levels[step]).insert(box)
    for fraction in (0.0, 0.5, 1.0):
        line_width = add_text(cell.shapes(label), f"{1000 * fraction * scale:.2f} mV", bar_left + 1.3 * bar_width,
                              bottom + fraction * height - 0.4 * text_height, text_height)
        text_right = max(text_right, bar_left + 1.3 * bar_width + line_width)

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "3")
    view.set_config("text-color", "#000000")
    view.set_config("text-point-mode", "false")
    view.set_config("text-lazy-rendering", "false")
    view.show_layout(layout, False)
    view.active_cellview().cell = cell
    styles = [(layer, colour(index)) for index, layer in enumerate(levels)]
    styles += [(frame, 0x000000), (marker, 0xd000d0), (label, 0x000000)]
    for layer, fill in styles:
        properties = klay.LayerPropertiesNode()
        info = layout.get_info(layer)
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = fill
        properties.frame_color = fill
        properties.dither_pattern = 0
        properties.width = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    margin = 0.05 * max(width, height)
    extent = kdb.DBox(left - margin, bottom - margin, text_right + margin,
                      top + (len(lines) + 1) * 1.6 * text_height)
    pixels_wide = 1000
    pixels_high = round(pixels_wide * extent.height() / extent.width())
    view.zoom_box(extent)
    view.save_image(str(image), pixels_wide, pixels_high)


# ===========================================================================
# Figures and checks
# ===========================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--signoff", required=True, type=Path)
    parser.add_argument("--def", dest="def_path", required=True, type=Path)
    parser.add_argument("--supply", required=True, type=float)
    parser.add_argument("--image", required=True)
    parser.add_argument("--bin", type=float, default=1.0)
    parser.add_argument("--limits", nargs=2, required=True, type=Path)
    parser.add_argument("--total", required=True, type=float)
    parser.add_argument("--block-signoff", type=Path)
    parser.add_argument("--block-def", type=Path)
    parser.add_argument("--block-master")
    options = parser.parse_args()

    faults = []
    try:
        outline, components = read_def(options.def_path)
        outlines = [outline]
        blocks = []
        if options.block_master:
            block_outline, unused = read_def(options.block_def)
            blocks = [item for item in components if item[1] == options.block_master]
            if not blocks:
                raise MapError(f"{options.def_path} places no {options.block_master}")
            outlines += [placed_outline(block_outline, x, y, orient) for name, master, x, y, orient in blocks]
        reported = signoff_figures(options.signoff / "report.json")
        rails = {rail: read_voltages(options.signoff / "ir" / f"{rail}.voltage.csv", rail, options.supply)
                 for rail in ("VDD", "VSS")}
        worst = {rail: max(points, key=lambda point: point[0]) for rail, points in rails.items()}

        # Both maps share one scale, so their colours compare.
        scale = max(max(drop for drop, *rest in worst.values()), 1e-6)
        for rail, points in rails.items():
            drop, x, y, name = worst[rail]
            percent = 100.0 * drop / options.supply
            print(f"{rail}  worst drop {1000 * drop:.3f} mV ({percent:.4f}% of {options.supply:.2f} V) "
                  f"at ({x:.3f}, {y:.3f}) um, {name}, {len(points)} pins")
            if reported and reported.get(f"drop/{rail}"):
                print(f"{rail}  sign-off report: {reported[f'drop/{rail}']}")
            title = (f"{options.level} {rail} drop under the virus, static\n"
                     f"worst {1000 * drop:.2f} mV ({percent:.3f}%) at ({x:.1f}, {y:.1f}) um")
            image = Path(f"{options.image}_{rail.lower()}.png")
            image.parent.mkdir(parents=True, exist_ok=True)
            draw(points, outlines, title, image, options.bin, scale)
            print(f"{rail}  map {image}")

            # The top's drop at the tiles' pins adds to the tile's own.
            if blocks:
                names = {name for name, *rest in blocks}
                at_blocks = max((point[0] for point in points if point[3] in names), default=None)
                if at_blocks is None:
                    raise MapError(f"{rail}: no pin of a {options.block_master} in the top's voltages")
                inside = max(point[0] for point in read_voltages(
                    options.block_signoff / "ir" / f"{rail}.voltage.csv", rail, options.supply))
                combined = 100.0 * (at_blocks + inside) / options.supply
                print(f"{rail}  top at the tile pins {100.0 * at_blocks / options.supply:.4f}% "
                      f"+ inside the tile {100.0 * inside / options.supply:.4f}% = {combined:.4f}%")
                if combined > options.total:
                    faults.append(f"{rail} drop {combined:.4f}% across both levels is over {options.total}%")
        if reported:
            print(f"sign-off ir_drop_pct {reported['ir_drop_pct']}, own figure "
                  f"{100.0 * scale / options.supply:.5f}%")
        else:
            print(f"NOTE  {options.signoff / 'report.json'} does not exist; no sign-off figure to set beside")
    except (MapError, OSError, KeyError, ValueError) as error:
        print(f"FAIL  {error}")
        print("IR MAP FAIL")
        return 1

    # The levels' shares must add up to the requirement's drop at virus power.
    tile_share, top_share = (limit_share(path) for path in options.limits)
    print(f"split: tile {tile_share}% + top {top_share}% = {tile_share + top_share:.2f}% "
          f"against {options.total}% at virus power")
    if tile_share + top_share > options.total + 1e-9:
        faults.append(f"shares {tile_share}% + {top_share}% exceed {options.total}%")
    own_share = tile_share if options.level == "tile" else top_share
    used = 100.0 * scale / options.supply
    print(f"{options.level} uses {used:.4f}% of its {own_share}% share ({100.0 * used / own_share:.0f}%); "
          f"the share itself is judged by the sign-off ir check")

    for fault in faults:
        print(f"FAIL  {fault}")
    print("IR MAP FAIL" if faults else "IR MAP PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
