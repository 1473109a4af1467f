#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_image.py: picture of a metal-only change on spare cells
# ----------------------------------------------------------------------------
import os
import re
import sys
from collections import defaultdict

import pya

SRAM_LEFS    = ["fakeram_256x128.lef", "fakeram7_256x32.lef", "fakeram7_128x64.lef"]
CELL_LEFS    = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
                "asap7sc7p5t_28_SL_1x_220121a.lef"]
LEF_FOLDER   = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
IMAGE_WIDTH  = 1000
IMAGE_HEIGHT = 300
MARGIN       = 2.0
ZOOM_MARGIN  = 10.0

# Sizes in pixels, so that both pictures read alike
WIRE_PIXELS    = 3
FREE_PIXELS    = 3
USED_PIXELS    = 9
MARKER_PIXELS  = 11
OUTLINE_PIXELS = 1
LABEL_PIXELS   = 12
LABEL_GAP      = 5
LABEL_FONT     = 2

SPARE = re.compile(r"spare_\d+_[a-z0-9]+$")

# Layer, colour, fill pattern and line width of each style
DIE_STYLE    = (1, 0x404040, 1, 1)
MACRO_STYLE  = (2, 0x808080, 1, 1)
FREE_STYLE   = (3, 0x70a8c0, 0, 1)
NET_STYLES   = {
    "tie":      (4, 0x30a040, 0, 1),
    "moved":    (5, 0x2050e0, 0, 1),
    "input":    (6, 0xff8c00, 0, 1),
    "function": (7, 0xe01010, 0, 1),
}
MARKER_STYLE = (8, 0x202020, 1, 2)
USED_STYLE   = (9, 0xd020d0, 0, 1)
LABEL_STYLE  = (10, 0x000000, 1, 1)

# Later styles are drawn on top.
STYLES = [DIE_STYLE, MACRO_STYLE, FREE_STYLE, *NET_STYLES.values(), MARKER_STYLE, USED_STYLE, LABEL_STYLE]

SWAPPED  = {"E", "W", "FE", "FW"}
SECTIONS = {"COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES", "GROUPS", "REGIONS",
            "NONDEFAULTRULES", "FILLS", "SCANCHAINS", "PINPROPERTIES", "STYLES", "PROPERTYDEFINITIONS"}
ROUTING  = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


def fail(message):
    sys.exit(f"spare_image: {message}")


# A file that can't be opened or decoded stops the run with its name.
def text_lines(path):
    try:
        with open(path) as handle:
            yield from enumerate(handle, 1)
    except OSError as error:
        fail(f"can't read {path}: {error.strerror}")
    except UnicodeDecodeError:
        fail(f"can't read {path}: not a text file")


# ============================================================================
# DEF reading
# ============================================================================
def statements(path):
    section = None
    lines = []
    start = 0
    for number, line in text_lines(path):
        text = line.strip()
        if not lines:
            if not text or text.startswith("#"):
                continue
            words = text.split(None, 2)
            if words[0] == "END":
                if section is not None and len(words) > 1 and words[1] == section:
                    section = None
                continue
            if section is None and words[0] in SECTIONS:
                section = words[0]
                yield number, "SECTION", section
                continue
            start = number
        lines.append(text)
        if text.endswith(";"):
            yield start, section, " ".join(lines)
            lines = []
    if lines:
        fail(f"{path}: statement at line {start} has no closing ';'")


def closing(tokens, index, number):
    if ")" not in tokens[index:]:
        fail(f"statement at line {number}: '(' has no closing ')'")
    return tokens.index(")", index)


# A point is ( x y ) or ( x y extension ), and '*' repeats the coordinate
# of the point before it.
def point(tokens, index, previous, number):
    if index >= len(tokens) or tokens[index] != "(":
        found = tokens[index] if index < len(tokens) else "the end"
        fail(f"statement at line {number}: expected '(' and found {found}")
    close = closing(tokens, index, number)
    values = tokens[index + 1:close]
    if len(values) not in (2, 3):
        fail(f"statement at line {number}: point ( {' '.join(values)} ) can't be read")
    coordinates = []
    for axis, value in enumerate(values[:2]):
        if value == "*":
            if previous is None:
                fail(f"statement at line {number}: '*' with no previous point")
            coordinates.append(previous[axis])
        else:
            try:
                coordinates.append(int(value))
            except ValueError:
                fail(f"statement at line {number}: coordinate {value} can't be read")
    return tuple(coordinates), close + 1


# Vias, patches and taper rules carry no wire of their own.
def wire_segments(tokens, index, number):
    segments = []
    layer = None
    previous = None
    while index < len(tokens) and tokens[index] not in ("+", ";"):
        word = tokens[index]
        if word in ("NEW",) + ROUTING:
            if index + 1 >= len(tokens):
                fail(f"statement at line {number}: {word} has no layer")
            layer = tokens[index + 1]
            previous = None
            index += 2
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif word == "RECT":
            index = closing(tokens, index, number) + 1
        elif word == "VIRTUAL":
            previous, index = point(tokens, index + 1, previous, number)
        elif word == "(":
            current, index = point(tokens, index, previous, number)
            if previous is not None:
                segments.append((layer, previous, current))
            previous = current
        else:
            index += 1
    return segments, index


# Nets are kept as their statement text, and only the changed ones are
# taken apart later.
def read_def(path):
    units = None
    die = None
    components = {}
    nets = {}
    sections = set()
    for number, section, text in statements(path):
        if section == "SECTION":
            sections.add(text)
            continue

        if section is None:
            if text.startswith("UNITS"):
                tokens = text.split()
                try:
                    units = int(tokens[3])
                except (IndexError, ValueError):
                    fail(f"{path}: UNITS at line {number} can't be read")
            elif text.startswith("DIEAREA"):
                tokens = text.split()
                corners = []
                index = 1
                while index < len(tokens) and tokens[index] == "(":
                    corner, index = point(tokens, index, None, number)
                    corners.append(corner)
                if len(corners) < 2:
                    fail(f"{path}: DIEAREA at line {number} can't be read")
                x_values = [corner[0] for corner in corners]
                y_values = [corner[1] for corner in corners]
                die = (min(x_values), min(y_values), max(x_values), max(y_values))
            continue

        if section == "COMPONENTS":
            tokens = text.split()
            if tokens[0] != "-" or len(tokens) < 3:
                fail(f"{path}: COMPONENTS statement at line {number} can't be read")
            place = None
            for keyword in ("PLACED", "FIXED", "COVER"):
                if keyword in tokens:
                    index = tokens.index(keyword)
                    location, index = point(tokens, index + 1, None, number)
                    if index >= len(tokens):
                        fail(f"{path}: component at line {number} has no orientation")
                    place = (location, tokens[index])
            components[tokens[1]] = (tokens[2], place)

        elif section == "NETS":
            words = text.split(None, 2)
            if words[0] != "-" or len(words) < 3:
                fail(f"{path}: NETS statement at line {number} can't be read")
            nets[words[1]] = (number, text)

    if units is None:
        fail(f"{path} has no UNITS DISTANCE MICRONS")
    if die is None:
        fail(f"{path} has no DIEAREA")
    for section in ("COMPONENTS", "NETS"):
        if section not in sections:
            fail(f"{path} has no {section} section")
    return units, die, components, nets


def net_shape(number, text):
    tokens = text.split()
    name = tokens[1]
    pins = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        close = closing(tokens, index, number)
        if close - index < 3:
            fail(f"statement at line {number}: connection of net {name} can't be read")
        pins.append((tokens[index + 1], tokens[index + 2]))
        index = close + 1

    segments = []
    while index < len(tokens) and tokens[index] != ";":
        if tokens[index] != "+" or index + 1 >= len(tokens):
            fail(f"statement at line {number}: net {name} has {tokens[index]} where '+' belongs")
        if tokens[index + 1] in ROUTING:
            found, index = wire_segments(tokens, index + 1, number)
            segments.extend(found)
        else:
            index += 2
            while index < len(tokens) and tokens[index] not in ("+", ";"):
                index += 1
    return pins, segments


# ============================================================================
# Patch and LEF reading
# ============================================================================
def read_moves(path):
    moves = []
    for number, line in text_lines(path):
        words = line.split("#")[0].split()
        if not words or words[0] == "gate":
            continue
        if words[0] != "move" or len(words) != 4:
            fail(f"{path} line {number}: expected 'move INSTANCE PIN NET' or 'gate ...'")
        moves.append(tuple(words[1:]))
    return moves


def lef_sizes(file_names):
    sizes = {}
    for file_name in file_names:
        path = os.path.join(LEF_FOLDER, file_name)
        known = len(sizes)
        macro = None
        for _, line in text_lines(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and macro is not None:
                try:
                    sizes[macro] = (float(words[1]), float(words[3]))
                except ValueError:
                    fail(f"{path}: SIZE of {macro} can't be read")
        if len(sizes) == known:
            fail(f"{path} has no MACRO with a SIZE")
    return sizes


# ============================================================================
# Change between the two layouts
# ============================================================================
def compare(before, after):
    changed = []
    for name in sorted(set(before) | set(after)):
        if name not in before or name not in after or before[name][1] != after[name][1]:
            changed.append(name)

    links = {"before": set(), "after": set()}
    shapes = {}
    for name in changed:
        if name in before:
            pins, _ = net_shape(*before[name])
            links["before"].update((instance, pin, name) for instance, pin in pins)
        if name in after:
            shapes[name] = net_shape(*after[name])
            links["after"].update((instance, pin, name) for instance, pin in shapes[name][0])
    rewired = {instance for instance, _, _ in links["before"] ^ links["after"]}
    losing = {name for _, _, name in links["before"] - links["after"]}
    return shapes, rewired, losing


# Nets that lost a sink are the moved ones, and the rest feed the spares.
def net_class(name, losing):
    if name.startswith("eco_function_"):
        return "function"
    if name.startswith("spare_tie_"):
        return "tie"
    if name in losing:
        return "moved"
    return "input"


# ============================================================================
# Drawing
# ============================================================================
def outline(shapes, box, width):
    shapes.insert(pya.DBox(box.left, box.bottom, box.right, box.bottom + width))
    shapes.insert(pya.DBox(box.left, box.top - width, box.right, box.top))
    shapes.insert(pya.DBox(box.left, box.bottom, box.left + width, box.top))
    shapes.insert(pya.DBox(box.right - width, box.bottom, box.right, box.top))


def cell_box(place, size, units, smallest=0.0):
    (x, y), orientation = place
    width, height = size
    if orientation in SWAPPED:
        width, height = height, width
    box = pya.DBox(x / units, y / units, x / units + width, y / units + height)
    return box.enlarged(max(0.0, smallest - width) / 2, max(0.0, smallest - height) / 2)


# Every size is given in pixels and turned into microns for the view's
# scale, so the full strip and the zoom show the same line weights.
def build_layout(pixel, units, die_box, macros, spares, used, markers, wires, changed_box):
    layout = pya.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("spare_change")
    layer = {number: layout.layer(number, 0) for number, _, _, _ in STYLES}

    # Die and SRAM outlines
    outline(top.shapes(layer[DIE_STYLE[0]]), die_box, OUTLINE_PIXELS * pixel)
    for box in macros:
        outline(top.shapes(layer[MACRO_STYLE[0]]), box, OUTLINE_PIXELS * pixel)

    # Spare cells
    for name, (place, size) in spares.items():
        if name in used:
            continue
        top.shapes(layer[FREE_STYLE[0]]).insert(cell_box(place, size, units, FREE_PIXELS * pixel))
    for name in used:
        place, size = spares[name]
        box = cell_box(place, size, units, USED_PIXELS * pixel)
        top.shapes(layer[USED_STYLE[0]]).insert(box)

        # Labels point away from the changed wires to keep them clear.
        if box.center().x < changed_box.center().x:
            anchor, align = box.left - LABEL_GAP * pixel, pya.HAlign.HAlignRight
        else:
            anchor, align = box.right + LABEL_GAP * pixel, pya.HAlign.HAlignLeft
        place = pya.DTrans(pya.DVector(anchor, box.center().y))
        label = pya.DText(name, place, LABEL_PIXELS * pixel, LABEL_FONT)
        label.halign = align
        label.valign = pya.VAlign.VAlignCenter
        top.shapes(layer[LABEL_STYLE[0]]).insert(label)

    # Changed wires
    half = WIRE_PIXELS * pixel / 2
    for kind, (x1, y1), (x2, y2) in wires:
        top.shapes(layer[NET_STYLES[kind][0]]).insert(
            pya.DBox(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))

    # Moved sink cells
    radius = MARKER_PIXELS * pixel / 2
    for centre in markers:
        steps = ((radius, 0), (0, radius), (-radius, 0), (0, -radius))
        corners = [centre + pya.DVector(dx, dy) for dx, dy in steps]
        top.shapes(layer[MARKER_STYLE[0]]).insert(pya.DPolygon(corners))
    return layout


def render(layout, box, image, width, height):
    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", str(LABEL_FONT))
    view.set_config("apply-text-trans", "true")
    view.set_config("text-lazy-rendering", "false")
    view.set_config("text-color", "#000000")
    view.show_layout(layout, False)
    view.clear_layers()

    for number, colour, pattern, line in STYLES:
        properties = pya.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = pattern
        properties.width = line
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(box)
    try:
        view.save_image(image, width, height)
    except RuntimeError:
        fail(f"can't write {image}")


# ============================================================================
# Main
# ============================================================================
def main():
    if len(sys.argv) != 5:
        fail("usage: spare_image.py BEFORE.def AFTER.def PATCH.txt PNG")
    before_path, after_path, patch_path, image = sys.argv[1:]
    for path in (before_path, after_path, patch_path):
        if not os.path.isfile(path):
            fail(f"{path} is missing or not a file")

    moves = read_moves(patch_path)
    _, _, _, before = read_def(before_path)
    units, die, components, after = read_def(after_path)
    shapes, rewired, losing = compare(before, after)
    if not shapes:
        fail(f"{before_path} and {after_path} route every net alike")

    # Spares and SRAMs
    sizes = lef_sizes(SRAM_LEFS + CELL_LEFS)
    spares = {}
    macros = []
    for name, (master, place) in components.items():
        if not SPARE.match(name) and not master.startswith("fakeram"):
            continue
        if master not in sizes:
            fail(f"no LEF size for {name} ({master})")
        if place is None:
            fail(f"{name} is not placed")
        if master.startswith("fakeram"):
            macros.append(cell_box(place, sizes[master], units))
        else:
            spares[name] = (place, sizes[master])
    if not spares:
        fail(f"{after_path} has no spare cells")
    used = sorted(name for name in spares if name in rewired)

    # Moved sink cells
    markers = []
    for instance, pin, net in moves:
        if instance not in components or components[instance][1] is None:
            fail(f"moved cell {instance} is not placed in {after_path}")
        if net not in after:
            fail(f"net {net} of the move of {instance} {pin} is not in {after_path}")
        master, place = components[instance]
        markers.append(cell_box(place, sizes.get(master, (0.0, 0.0)), units).center())

    # Wires by class, and length by metal
    wires = []
    lengths = defaultdict(float)
    for name, (_, segments) in shapes.items():
        kind = net_class(name, losing)
        for metal, start, end in segments:
            first = (start[0] / units, start[1] / units)
            second = (end[0] / units, end[1] / units)
            wires.append((kind, first, second))
            lengths[metal] += abs(second[0] - first[0]) + abs(second[1] - first[1])
    if not wires:
        fail(f"the changed nets of {after_path} have no routed wires")
    drawn = sum(1 for _, segments in shapes.values() if segments)

    # Full strip
    changed_box = pya.DBox()
    for _, first, second in wires:
        changed_box += pya.DPoint(*first)
        changed_box += pya.DPoint(*second)
    die_box = pya.DBox(die[0] / units, die[1] / units, die[2] / units, die[3] / units)
    strip = die_box.enlarged(MARGIN, MARGIN)
    pixel = max(strip.width() / IMAGE_WIDTH, strip.height() / IMAGE_HEIGHT)
    layout = build_layout(pixel, units, die_box, macros, spares, used, markers, wires, changed_box)
    render(layout, strip, image, IMAGE_WIDTH, IMAGE_HEIGHT)

    # Zoom on the changed nets
    zoom = changed_box.enlarged(ZOOM_MARGIN, ZOOM_MARGIN)
    height = min(IMAGE_WIDTH, max(IMAGE_HEIGHT, round(IMAGE_WIDTH * zoom.height() / zoom.width())))
    pixel = max(zoom.width() / IMAGE_WIDTH, zoom.height() / height)
    root, extension = os.path.splitext(image)
    zoom_image = f"{root}_zoom{extension}"
    layout = build_layout(pixel, units, die_box, macros, spares, used, markers, wires, changed_box)
    render(layout, zoom, zoom_image, IMAGE_WIDTH, height)

    # Summary
    metals = sorted(lengths, key=lambda metal: (len(metal), metal))
    wire = ", ".join(f"{metal} {lengths[metal]:.1f} um" for metal in metals)
    print(f"spares {len(spares)} drawn, {len(used)} used, {drawn} nets drawn, wire {wire}")


if __name__ == "__main__":
    main()
