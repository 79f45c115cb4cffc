# ============================================================================
# unit_picture.py : layout picture with cells coloured by unit
# ============================================================================

import os
import re
import subprocess
import sys
import tempfile

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
# Colours are #rrggbb. The last two entries belong to no unit.
UNITS = [
    ("capture",   "tap capture",                     "#1f77b4"),
    ("buffer",    "capture buffer",                  "#17becf"),
    ("lane0",     "correlation lane 0",              "#d62728"),
    ("lane1",     "correlation lane 1",              "#ff7f0e"),
    ("lane2",     "correlation lane 2",              "#bcbd22"),
    ("array",     "correlation array control",       "#8c564b"),
    ("engine",    "power-iteration engine",          "#2ca02c"),
    ("estimator", "estimator",                       "#9467bd"),
    ("ring",      "ring and configuration",          "#e377c2"),
    ("clocking",  "clock divider and root",          "#000000"),
    ("spare",     "spare cells",                     "#ff0000"),
    ("tree",      "clock tree, no unit",             "#7f7f7f"),
    ("shared",    "shared by units, no unit",        "#c7c7c7"),
]

PREFIXES = [
    (r"u_capture\.",            "capture"),
    (r"u_buffer\.",             "buffer"),
    (r"u_array\.g_lane\[(\d)\]", "lane"),
    (r"u_array\.",              "array"),
    (r"u_engine\.",             "engine"),
    (r"u_results\.",            "engine"),
    (r"spare_",                 "spare"),
    (r"u_estimator\.",          "estimator"),
    (r"u_ring\.",               "ring"),
    (r"u_core_config\.",        "ring"),
    (r"u_divider\.",            "clocking"),
    (r"u_rst_\w+\.",            "clocking"),
    (r"clkbuf_0_",              "clocking"),
    (r"clkbuf_|clkload",        "tree"),
]

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def unit_of(name):
    for pattern, unit in PREFIXES:
        match = re.match(pattern, name)
        if match:
            return unit + match.group(1) if unit == "lane" else unit
    return None


# ----------------------------------------------------------------------------
# Database side, run by openroad -python
# ----------------------------------------------------------------------------
# Synthesis flattened the netlist, so only registers, macros and clock cells
# keep a unit in their names. Every other cell takes the unit of the nearest
# register or macro that it feeds, found breadth first against the signal
# flow; a cell reached from two units in the same step counts as shared.
# Cells that feed only ports take the unit of their drivers instead.
def classify(odb_file, table_file):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, odb_file)
    block = database.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()

    units = {}
    cells = []
    for instance in block.getInsts():
        master = instance.getMaster()
        if PHYSICAL.match(master.getName()) or master.getType() in ("ENDCAP", "CORE_WELLTAP", "CORE_SPACER"):
            continue
        name = instance.getName().replace("\\", "")
        cells.append(instance)
        unit = unit_of(name)
        if unit:
            units[instance.getId()] = unit

    def signal(term):
        net = term.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            return None
        if term.getMTerm().getSigType() == "CLOCK":
            return None
        return net

    def neighbours(instance, upstream):
        for term in instance.getITerms():
            if (term.isInputSignal() if upstream else term.isOutputSignal()) and signal(term):
                for other in term.getNet().getITerms():
                    if other.isOutputSignal() if upstream else other.isInputSignal():
                        yield other.getInst()

    def spread(upstream):
        frontier = [instance for instance in cells if units.get(instance.getId()) not in (None, "tree", "shared")]
        while frontier:
            reached = {}
            for instance in frontier:
                unit = units[instance.getId()]
                for other in neighbours(instance, upstream):
                    if other.getId() in units or PHYSICAL.match(other.getMaster().getName()):
                        continue
                    reached.setdefault(other.getId(), (other, set()))[1].add(unit)
            frontier = []
            for other, found in reached.values():
                units[other.getId()] = found.pop() if len(found) == 1 else "shared"
                if units[other.getId()] != "shared":
                    frontier.append(other)

    spread(upstream=True)
    spread(upstream=False)

    with open(table_file, "w") as table:
        die = block.getDieArea()
        table.write(f"die {die.xMin() / micron} {die.yMin() / micron} {die.xMax() / micron} {die.yMax() / micron}\n")
        for instance in cells:
            box = instance.getBBox()
            corners = f"{box.xMin() / micron} {box.yMin() / micron} {box.xMax() / micron} {box.yMax() / micron}"
            unit = units.get(instance.getId(), "shared")
            if instance.getMaster().isBlock():
                table.write(f"macro {unit} {instance.getName().replace(chr(92), '')} {corners}\n")
            else:
                table.write(f"cell {unit} {corners}\n")


# ----------------------------------------------------------------------------
# Drawing side, run by KLayout's Python
# ----------------------------------------------------------------------------
def macro_label(name):
    lane = re.match(r"u_array\.g_lane\[(\d)\]", name)
    if lane:
        return f"RF {lane.group(1)}"
    slice_ = re.match(r"u_buffer\.g_slice\[(\d)\]", name)
    if name.startswith("u_results."):
        return "RES"
    return f"SRAM {slice_.group(1)}" if slice_ else name


def draw(table_file, png_file, width):
    import klayout.db as db
    import klayout.lay as lay

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("rcal_units")
    layers = {unit: layout.layer(number, 0) for number, (unit, _, _) in enumerate(UNITS, start=1)}
    outline = layout.layer(100, 0)
    labels = layout.layer(101, 0)

    def box(x0, y0, x1, y1):
        return db.DBox(float(x0), float(y0), float(x1), float(y1))

    counts = dict.fromkeys(layers, 0)
    with open(table_file) as table:
        for line in table:
            fields = line.split()
            if fields[0] == "die":
                die = box(*fields[1:])
                top.shapes(outline).insert(die)
            elif fields[0] == "cell":
                top.shapes(layers[fields[1]]).insert(box(*fields[2:]))
                counts[fields[1]] += 1
            elif fields[0] == "macro":
                area = box(*fields[3:])
                top.shapes(outline).insert(area)
                label = db.DText(macro_label(fields[2]), db.DTrans(area.center()))
                label.halign = db.HAlign.HAlignCenter
                label.valign = db.VAlign.VAlignCenter
                top.shapes(labels).insert(label)

    # Legend in two columns under the die, macros last
    rows = (len(UNITS) + 2) // 2
    pitch = 6.5
    column_width = die.width() / 2
    for index, (unit, title, _) in enumerate(UNITS):
        x = die.left + (index // rows) * column_width
        y = die.bottom - 8.0 - (index % rows) * pitch
        top.shapes(layers[unit]).insert(db.DBox(x, y - 2.5, x + 5.0, y + 2.5))
        entry = db.DText(f"{title} ({counts[unit]:,})", db.DTrans(db.DVector(x + 7.0, y)))
        entry.valign = db.VAlign.VAlignCenter
        top.shapes(labels).insert(entry)
    x = die.left + column_width
    y = die.bottom - 8.0 - (rows - 1) * pitch
    top.shapes(outline).insert(db.DBox(x, y - 2.5, x + 5.0, y + 2.5))
    entry = db.DText("macro (SRAM, RF lane file, RES results)", db.DTrans(db.DVector(x + 7.0, y)))
    entry.valign = db.VAlign.VAlignCenter
    top.shapes(labels).insert(entry)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", "3")
    view.show_layout(layout, False)
    view.clear_layers()
    for number, (_, _, colour) in enumerate(UNITS, start=1):
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0"
        node.fill_color = node.frame_color = int(colour[1:], 16)
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    for source, pattern, thickness in (("100/0", 1, 2), ("101/0", 1, 0)):
        node = lay.LayerPropertiesNode()
        node.source = source
        node.fill_color = node.frame_color = 0x000000
        node.dither_pattern = pattern
        node.width = thickness
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    region = die.enlarged(2.0, 2.0) + db.DBox(die.left, die.bottom - 8.0 - rows * pitch, die.right, die.bottom)
    view.zoom_box(region)
    height = int(width * region.height() / region.width())
    view.save_image(png_file, width, height)
    print(f"wrote {png_file}: {width} x {height} px")


# ----------------------------------------------------------------------------
# Entry
# ----------------------------------------------------------------------------
def main():
    odb_file, png_file = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 800
    with tempfile.TemporaryDirectory() as scratch:
        table_file = os.path.join(scratch, "units.txt")
        environment = dict(os.environ, UNIT_PICTURE_ODB=odb_file, UNIT_PICTURE_TABLE=table_file)
        result = subprocess.run(["openroad", "-python", "-no_splash", os.path.abspath(__file__)],
                                env=environment, capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(table_file):
            print(result.stdout[-2000:], result.stderr[-2000:])
            sys.exit(f"unit_picture: the database session on {odb_file} failed")
        draw(table_file, png_file, width)


if os.environ.get("UNIT_PICTURE_TABLE"):
    classify(os.environ["UNIT_PICTURE_ODB"], os.environ["UNIT_PICTURE_TABLE"])
else:
    main()
