# Sealed, filled GDS

import argparse
import math
import os
import re
import resource
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

PDK = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
LIBS = os.path.join(PDK, "libs.ref")
KLAYOUT_TECH = os.path.join(PDK, "libs.tech", "klayout")
SCRIPTS = os.path.join(KLAYOUT_TECH, "tech", "scripts")
DENSITY_DECK = os.path.join(KLAYOUT_TECH, "tech", "drc", "rule_decks", "density.drc")
THREADS = int(os.environ.get("GDS_THREADS", "2"))

# GDS layer numbers of the kit's layer map
LAYERS = {
    "Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50,
    "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134,
}
DRAWING = 0
TEXT = 25
PAD_OPENING = (41, 0)
FILLER = 22
EDGE_SEAL = (39, 0)
DIE_AREA = (189, 4)

# Fill patterns in um, sized by the SG13G2 layout rules as the kit's DRC documentation lists
# them (main and extra rule tables, by rule name and layout rules section), and by its density deck
# A pattern is a list of passes. A pass steps its shapes on a grid of the given pitch wherever
# their bounding box fits the free area, and the next pass takes what is left. A pitch of None
# in y steps with the standard cell rows and centers the shape between the rails, where fill
# cells leave Metal1 free.
#
# Activ:filler and GatPoly:filler (sections 5.6 and 5.9) form one cell with the poly across the
# Activ, as in the kit's own fill, in a coarse and a fine size. The coarse Activ is 4.0 by 4.4
# (AFil.a1 1.0 to AFil.a 5.0) at spaces of 2.0 and 0.6 (AFil.b 0.42), its poly 4.4 by 3.6
# (GFil.b 0.7 to GFil.a 5.0) at spaces of 1.6 and 1.4 (GFil.c 0.8). The fine Activ is 1.7 by 2.4
# at spaces of 1.3 and 0.6, its poly 2.1 by 1.4 at spaces of 0.9 and 1.6. Poly ends 0.2 beyond
# the Activ (GFil.j 0.18). Cells supply most of both layers, and the fill lifts Activ past 35%
# (AFil.g) and GatPoly past 15% (GFil.g), which the fill cells' thin poly leaves short.
#
# Metal(n):filler (section 5.18) takes squares of 1.0 to 5.0 (MFil.a1, MFil.a2) at spaces of
# 0.42 or more (MFil.b). The global density of Metal1 to Metal5 must lie between 35% and 60%
# (M1.j, M1.k, Mn.j, Mn.k) and every 800 um window between 25% and 75% (MFil.h, MFil.k). The pad
# ring brings about 23% on Metal3 to Metal5 and 7% on Metal2.
#
# TopMetal1:filler and TopMetal2:filler (sections 5.23 and 5.26) take shapes of 5.0 to 10.0
# (TMnFil.a, TMnFil.a1) at spaces of 3.0 (TMnFil.b), for a global density of 25% to 70%
# (TM1.c, TM1.d, TM2.c, TM2.d).
ACTIV_GATPOLY_FILL = [
    {"pitch": (6.0, 5.0), "shapes": [("Activ", (0.2, 0.0, 4.2, 4.4)), ("GatPoly", (0.0, 0.4, 4.4, 4.0))]},
    {"pitch": (3.0, 3.0), "shapes": [("Activ", (0.2, 0.0, 1.9, 2.4)), ("GatPoly", (0.0, 0.5, 2.1, 1.9))]},
]
SMALL_SQUARES = {"pitch": (1.8, 1.8), "shapes": [(None, (0.0, 0.0, 1.2, 1.2))]}
METAL_FILL = {
    "Metal1": [{"pitch": (2.8, None), "shapes": [(None, (0.0, 0.0, 2.2, 2.2))]}],
    "Metal2": [],
    "Metal3": [{"pitch": (3.6, 3.6), "shapes": [(None, (0.0, 0.0, 2.6, 2.6))]}],
    "Metal4": [{"pitch": (3.6, 3.6), "shapes": [(None, (0.0, 0.0, 2.6, 2.6))]}],
    "Metal5": [{"pitch": (3.6, 3.6), "shapes": [(None, (0.0, 0.0, 2.6, 2.6))]}, SMALL_SQUARES],
    "TopMetal1": [{"pitch": (9.5, 9.5), "shapes": [(None, (0.0, 0.0, 6.0, 6.0))]}],
    "TopMetal2": [{"pitch": (9.5, 9.5), "shapes": [(None, (0.0, 0.0, 6.0, 6.0))]}],
}

# Space from fill to the drawn shapes of its own layer: MFil.c 0.42 and TMnFil.c 3.0, each with
# a margin. Activ and GatPoly fill keeps 1.5 from every cell's bounding box, which covers AFil.c
# 1.1, AFil.c1 0.42, AFil.d 1.0, GFil.d 1.1, GFil.e 1.1 and AFil.i 1.5 for whatever a cell draws.
METAL_SPACE = 0.45
TOP_METAL_SPACE = 3.5

# Routed Metal2 to Metal4 leave gaps too narrow for the square grid, and the core then stays
# below the 25% window density (MFil.h). After the squares, every part of the gaps that holds a
# 1.0 square (MFil.a1) is filled, cut by lines of 0.45 every 5.4 into pieces within the 5.0 limit
# (MFil.a2). Metal2 has the least metal of its own and takes this fill alone, which is denser than
# the squares.
# An opening by a square keeps diagonal necks and narrow notches where two squares overlap at a
# corner, and the kit's width and space checks are Euclidean. Pieces with such a neck or notch,
# or that touch another piece at a corner, are dropped, and small squares fill what they leave.
GAP_FILL_LAYERS = ("Metal2", "Metal3", "Metal4")
GAP_FILL_WIDTH = 1.0
GAP_FILL_SPACE = 0.42
GAP_FILL_CUT = 0.45
GAP_FILL_PERIOD = 5.4
CELL_SPACE = 1.5

# Fill stays 5.0 inside the seal ring, beyond the 4.9 that Seal.b asks of drawn Activ.
SEAL_SPACE = 5.0

TILE = 150.0

# A pad's metal that leaves the bond pad's opening must run on for 7.0 um beyond it (Pad.fR,
# section 6.9 of the kit's layout rules, a recommended rule). IOPadIn, IOPadVss and IOPadIOVss
# draw their Metal2 pad strip 1.09 um wider than the 70 um bond pad on one side, so that strip
# leaves the opening as a stub of 1.09 um. The stub is drawn on to 7.0 um, on the pad's own net.
# The added metal keeps at least METAL_SPACE from every other shape of its layer.
PAD_EXIT = 7.0
PAD_EXIT_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")


def log(message):
    print(f"gds: {message}", flush=True)


class Step:
    """Time a step and report the peak memory so far."""

    def __init__(self, name):
        self.name = name

    def __enter__(self):
        self.start = time.time()
        return self

    def __exit__(self, kind, value, traceback):
        if kind is None:
            own = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss
            children = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss
            log(f"{self.name} took {time.time() - self.start:.1f} s, peak {own // 1024} MB"
                f" (child processes {children // 1024} MB)")


def fail(message):
    print(f"gds: ERROR {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def read_lef_macros(path):
    """Return each macro's class, size, pin layers and obstruction layers."""
    macros = {}
    macro = None
    section = None
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"class": "", "size": None, "pins": set(), "obs": set()}
                macros[words[1]] = macro
                section = None
            elif macro is None:
                continue
            elif words[0] == "PIN":
                section, pin = "pins", words[1]
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "LAYER" and section:
                macro[section].add(words[1])
            elif words[0] == "END" and section == "pins" and words[1:] == [pin]:
                section = None
            elif words[0] == "END" and section == "obs" and len(words) == 1:
                section = None
            elif words[0] == "END" and section is None:
                macro = None
            elif words[0] == "CLASS" and section is None:
                macro["class"] = " ".join(words[1:])
            elif words[0] == "SIZE" and section is None:
                macro["size"] = (float(words[1]), float(words[3]))
    return macros


def run_kit_script(script, variables):
    """Run one of the kit's KLayout scripts in the environment that it expects."""
    environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=KLAYOUT_TECH)
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", os.path.join(SCRIPTS, script)]
    for name, value in variables.items():
        command += ["-rd", f"{name}={value}"]
    result = subprocess.run(command, env=environment, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(variables["output"]):
        fail(f"{script} failed:\n{result.stdout}{result.stderr}")


def make_bond_pad(work, lef_macro):
    """Generate the bond pad with the kit's script and hold it to the flow's LEF."""
    path = os.path.join(work, "bondpad_70x70.gds")
    run_kit_script("bondpad.py", {"diameter": 70.0, "shape": "square", "output": path})
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell("bondpad_70x70")
    if cell is None:
        fail(f"{path} has no cell bondpad_70x70")

    # Move the pad's lower left corner to the origin, as the LEF has it, and flatten the PCell.
    cell.flatten(True)
    box = cell.bbox()
    cell.transform(db.Trans(-box.left, -box.bottom))
    box = cell.bbox()

    # Check the size and layers against the LEF
    width, height = lef_macro["size"]
    size = (box.width() * layout.dbu, box.height() * layout.dbu)
    if box.left != 0 or box.bottom != 0 or abs(size[0] - width) > 1e-3 or abs(size[1] - height) > 1e-3:
        fail(f"bond pad layout is {size[0]:.3f} x {size[1]:.3f} um at {box.p1}, the LEF says {width} x {height}")
    drawn = set()
    full = set()
    for name, number in LAYERS.items():
        index = layout.find_layer(number, DRAWING)
        if index is None or cell.shapes(index).is_empty():
            continue
        drawn.add(name)
        if cell.bbox_per_layer(index) == box:
            full.add(name)
    if not lef_macro["pins"] <= full:
        fail(f"bond pad layout lacks full-size shapes on LEF pin layers {sorted(lef_macro['pins'] - full)}")
    uncovered = drawn - lef_macro["pins"] - lef_macro["obs"]
    if uncovered:
        fail(f"bond pad layout draws {sorted(uncovered)}, which its LEF neither pins nor obstructs")
    log(f"bond pad is {size[0]:.1f} x {size[1]:.1f} um with pins on {sorted(lef_macro['pins'])}, as its LEF says")

    # Label the pad's terminal on TopMetal2, as the top cell labels its ports
    label = layout.layer(LAYERS["TopMetal2"], TEXT)
    cell.shapes(label).insert(db.Text("pad", db.Trans(box.center().x, box.center().y)))

    # Write the pad as the chip holds it, since sign-off compares each own macro with its own layout
    options = db.SaveLayoutOptions()
    options.select_cell(cell.cell_index())
    layout.write(os.path.join(work, "bondpad_70x70_placed.gds"), options)
    return layout


def count_def_vias(def_path):
    """Count the vias that the DEF's nets and special nets place, arrays included. In a routing
    statement a via's name is the word after a point that is no keyword."""
    keywords = {"(", "NEW", "+", ";", "RECT", "VIRTUAL", "MASK", "DO", "BY", "STEP"}
    count = 0
    routing = False
    with open(def_path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] in ("SPECIALNETS", "NETS"):
                routing = True
            elif words[0] == "END" and words[1:2] in (["SPECIALNETS"], ["NETS"]):
                routing = False
            elif routing:
                for position in range(1, len(words)):
                    if words[position - 1] != ")" or words[position] in keywords or words[position].isdigit():
                        continue
                    if words[position + 1:position + 2] == ["DO"]:
                        count += int(words[position + 2]) * int(words[position + 4])
                    else:
                        count += 1
    return count


def row_origin(def_path):
    """Return the lowest row's y and the row pitch, in dbu."""
    rows = set()
    with open(def_path) as text:
        for line in text:
            if line.startswith("ROW "):
                rows.add(int(line.split()[4]))
            elif line.startswith("COMPONENTS"):
                break
    if len(rows) < 2:
        fail(f"{def_path} has fewer than two rows")
    ordered = sorted(rows)
    return ordered[0], min(b - a for a, b in zip(ordered, ordered[1:]))


def read_design(def_path, lef_paths, gds_paths, bond_pad):
    """Read the DEF with the LEFs, and take every cell's layout from the kit's GDS."""
    technology = db.Technology()
    technology.load(os.path.join(KLAYOUT_TECH, "tech", "sg13g2.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = os.path.join(KLAYOUT_TECH, "tech", "sg13g2.map")
    config.read_lef_with_def = False
    # Give the reader absolute paths, since it looks for relative ones beside the DEF.
    config.lef_files = lef_paths
    config.macro_layout_files = gds_paths
    config.macro_layouts = [bond_pad]
    layout = db.Layout()
    layout.read(def_path, options)
    return layout


def tile_size(passes, dbu):
    """Return a tile edge near TILE that is a multiple of every pass's pitch, so that no fill
    shape crosses a tile edge."""
    step = 1
    for fill_pass in passes:
        for pitch in fill_pass["pitch"]:
            units = round(pitch / dbu)
            step = step * units // math.gcd(step, units)
    return max(1, round(TILE / dbu / step)) * step * dbu


def free_area(layout, top, inputs, expression, passes, origin):
    """Compute a free area in tiles, on tile edges that fall on the fill grid."""
    processor = db.TilingProcessor()
    for name, source in inputs.items():
        if isinstance(source, db.Region):
            processor.input(name, source)
        else:
            processor.input(name, layout, top.cell_index(), source)
    free = db.Region()
    processor.output("free", free)
    edge = tile_size(passes, layout.dbu)
    processor.tile_size(edge, edge)
    start = db.DPoint(origin.x * layout.dbu, origin.y * layout.dbu)
    bottom_left = inputs["inside"].bbox().p1
    start.x -= math.ceil((origin.x - bottom_left.x) * layout.dbu / edge) * edge
    start.y -= math.ceil((origin.y - bottom_left.y) * layout.dbu / edge) * edge
    processor.tile_origin(start.x, start.y)
    processor.tile_border(10.0, 10.0)
    processor.dbu = layout.dbu
    processor.threads = THREADS
    processor.queue(f"_output(free, ({expression}) & _tile)")
    processor.execute("free area")
    return free


def place_fill(layout, top, region, passes, layer_name, origin):
    """Fill a region pass by pass and add the fill to the top cell as plain shapes."""
    dbu = layout.dbu
    scratch = layout.create_cell("fill_scratch")
    for number, fill_pass in enumerate(passes):
        pattern = layout.create_cell(f"fill_pattern_{number}")
        for shape_layer, (x1, y1, x2, y2) in fill_pass["shapes"]:
            index = layout.layer(LAYERS[shape_layer or layer_name], FILLER)
            pattern.shapes(index).insert(db.DBox(x1, y1, x2, y2))
        footprint = pattern.bbox()
        pitch_x, pitch_y = (round(value / dbu) for value in fill_pass["pitch"])
        gap = db.Vector(pitch_x - footprint.width(), pitch_y - footprint.height())
        remaining = db.Region()
        scratch.fill_region(region, pattern.cell_index(), footprint, db.Vector(pitch_x, 0), db.Vector(0, pitch_y),
                            origin + db.Vector(footprint.left, footprint.bottom), remaining, gap, None)
        region = remaining

    # Flatten the fill cells away, so that the top cell gains shapes and no new cell
    scratch.flatten(True)
    placed = sum(scratch.shapes(index).size() for index in layout.layer_indexes())
    top.copy_shapes(scratch)
    layout.delete_cell(scratch.cell_index())
    return placed


def gap_fill(layout, top, inputs, layer_name, space, origin):
    """Fill what the square passes left wherever a minimum fill square fits, cut into pieces."""
    dbu = layout.dbu
    period = round(GAP_FILL_PERIOD / dbu)
    cut = round(GAP_FILL_CUT / dbu)
    half = round(GAP_FILL_WIDTH / dbu) // 2
    die = inputs["inside"].bbox()
    lines = db.Region()
    for x in range(origin.x, die.right + period, period):
        lines.insert(db.Box(x, die.bottom - period, x + cut, die.top + period))
    for y in range(origin.y, die.top + period, period):
        lines.insert(db.Box(die.left - period, y, die.right + period, y + cut))

    # The tiles start on cut lines, so that no piece crosses a tile edge
    processor = db.TilingProcessor()
    for name, source in dict(inputs, lines=lines).items():
        if isinstance(source, db.Region):
            processor.input(name, source)
        else:
            processor.input(name, layout, top.cell_index(), source)
    pieces = db.Region()
    processor.output("pieces", pieces)
    edge = max(1, round(TILE / GAP_FILL_PERIOD)) * GAP_FILL_PERIOD
    processor.tile_size(edge, edge)
    processor.tile_origin(origin.x * dbu, origin.y * dbu)
    processor.tile_border(10.0, 10.0)
    processor.dbu = dbu
    processor.threads = THREADS
    processor.queue(f"_output(pieces, ((inside - (blocked + metal).sized({space}) - fill.sized({cut}) - lines)"
                    f".sized({-half}).sized({half})) & _tile)")
    processor.execute("gap fill")

    # Drop the pieces that hold a neck, a notch or a corner touch
    pieces.merged_semantics = True
    pieces.min_coherence = True
    pieces.merge()
    width = round(GAP_FILL_WIDTH / dbu)
    space = round(GAP_FILL_SPACE / dbu)
    markers = pieces.width_check(width).polygons(1) + pieces.space_check(space).polygons(1)
    touching = pieces.merged(False, 0).interacting(pieces, 2)
    bad = pieces.interacting(markers) + pieces.interacting(touching)
    kept = pieces.not_interacting(markers).not_interacting(touching)
    top.shapes(layout.layer(LAYERS[layer_name], FILLER)).insert(kept)
    return kept.count(), bad.count()


def ring_shapes(layout, top, index, boxes):
    """Return the merged shapes of one layer under the given outlines, from every level."""
    shapes = db.Region()
    for box in boxes.merged().each():
        shapes.insert(db.Region(top.begin_shapes_rec_overlapping(index, box.bbox())))
    return shapes.merged()


def extend_pad_exits(layout, top, pad_boxes):
    """Draw each pad metal that leaves a bond pad's opening on to PAD_EXIT beyond it."""
    dbu = layout.dbu
    opening_layer = layout.find_layer(*PAD_OPENING)
    if opening_layer is None:
        fail("the layout has no bond pad opening layer")
    openings = ring_shapes(layout, top, opening_layer, pad_boxes)
    if openings.count() != 64:
        fail(f"the pad ring has {openings.count()} bond pad openings, not 64")
    added = {}
    for name in PAD_EXIT_LAYERS:
        index = layout.layer(LAYERS[name], DRAWING)
        metal = ring_shapes(layout, top, index, pad_boxes)
        pad_metal = metal.interacting(openings)
        outside = pad_metal - openings
        exits = (outside.edges() & openings).extended_in(round(PAD_EXIT / dbu))
        missing = (exits - outside).merged()
        if missing.is_empty():
            continue
        # Each added piece joins one pad's metal and keeps its space from every other shape
        for piece in missing.each():
            owners = pad_metal.interacting(db.Region(piece))
            if owners.count() != 1:
                fail(f"{name} exit at {piece.bbox()} touches {owners.count()} pad shapes")
        clash = missing.sized(round(METAL_SPACE / dbu)) & (metal - pad_metal)
        if not clash.is_empty():
            fail(f"{name} exits come within {METAL_SPACE} um of other metal at {clash.bbox()}")
        top.shapes(index).insert(missing)
        added[name] = missing.count()
    return added


def instance_boxes(layout, top, names):
    """Return the outlines of the top cell's instances of the named cells."""
    boxes = db.Region()
    for instance in top.each_inst():
        if layout.cell(instance.cell_index).name in names:
            boxes.insert(instance.bbox())
    return boxes


def stream(arguments):
    flow = os.path.abspath(os.environ.get("FLOW_DIR", "flow"))
    macros = os.environ["FLOW_MACROS"].split()
    os.makedirs(arguments.work, exist_ok=True)
    lef_paths = [
        os.path.join(LIBS, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
        os.path.join(LIBS, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
        os.path.join(LIBS, "sg13g2_io", "lef", "sg13g2_io.lef"),
        os.path.join(flow, "bondpad_70x70.lef"),
    ] + [os.path.join(LIBS, "sg13g2_sram", "lef", f"{macro}.lef") for macro in macros]
    gds_paths = [
        os.path.join(LIBS, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
        os.path.join(LIBS, "sg13g2_io", "gds", "sg13g2_io.gds"),
    ] + [os.path.join(LIBS, "sg13g2_sram", "gds", f"{macro}.gds") for macro in macros]
    lef_macros = {}
    for path in lef_paths[1:]:
        lef_macros.update(read_lef_macros(path))

    # Generate the bond pad
    with Step("bond pad"):
        bond_pad = make_bond_pad(arguments.work, lef_macros["bondpad_70x70"])

    # Read the DEF and merge the cell layouts
    with Step("stream-out"):
        layout = read_design(arguments.def_path, lef_paths, gds_paths, bond_pad)
        top = layout.top_cell()
        dbu = layout.dbu
        log(f"top cell {top.name}, {top.child_instances()} instances")

    # Check that every placed cell has a layout, and that no via was lost
    with Step("stream-out checks"):
        empty = sorted({layout.cell(instance.cell_index).name for instance in top.each_inst()
                        if layout.cell(instance.cell_index).bbox().empty()})
        if empty:
            fail(f"cells without a layout: {' '.join(empty[:20])}")
        via_cells = {}
        for cell in layout.each_cell():
            if cell.name.startswith("VIA_"):
                via_cells[cell.cell_index()] = cell.name[4:]
        streamed = 0
        for instance in top.each_inst():
            if instance.cell_index in via_cells:
                streamed += instance.size()
        placed = count_def_vias(arguments.def_path)
        if placed == 0 or streamed != placed:
            fail(f"the DEF places {placed} vias and the GDS has {streamed}")
        log(f"{streamed} vias in the GDS, as in the DEF; every placed cell has a layout")

    # Find the die
    die_layer = layout.find_layer(*DIE_AREA)
    die = top.bbox_per_layer(die_layer) if die_layer is not None else db.Box()
    if die.empty():
        fail("the DEF has no die area")
    log(f"die {die.width() * dbu:.1f} x {die.height() * dbu:.1f} um")

    # Draw the seal ring around the die, flattened into the top cell
    with Step("seal ring"):
        path = os.path.join(arguments.work, "sealring.gds")
        run_kit_script("sealring.py", {
            "width": die.width() * dbu, "height": die.height() * dbu,
            "offset_x": die.left * dbu, "offset_y": die.bottom * dbu, "output": path,
        })
        seal = db.Layout()
        seal.read(path)
        seal_top = seal.top_cell()
        for index in seal.layer_indexes():
            shapes = db.Region(seal_top.begin_shapes_rec(index))
            if not shapes.is_empty():
                top.shapes(layout.layer(seal.get_info(index))).insert(shapes)
        ring = db.Region(seal_top.begin_shapes_rec(seal.find_layer(*EDGE_SEAL)))
        inside = ring.holes().sized(-round(SEAL_SPACE / dbu))
        if inside.is_empty() or not (seal_top.bbox() == die):
            fail(f"the seal ring {seal_top.bbox()} does not match the die {die}")
        log(f"seal ring drawn, fill stays {SEAL_SPACE} um inside it")

    # Sort the cells: pads and bond pads keep every fill out, a block keeps fill out of the
    # layers that its LEF obstructs
    cells = {layout.cell(instance.cell_index).name for instance in top.each_inst()
             if instance.cell_index not in via_cells}
    pads = {name for name in cells if name in lef_macros and (
        lef_macros[name]["class"].startswith("PAD") or lef_macros[name]["class"].startswith("COVER"))}
    blocks = {name for name in cells if name in lef_macros and lef_macros[name]["class"].startswith("BLOCK")}
    pad_boxes = instance_boxes(layout, top, pads)
    block_boxes = {name: instance_boxes(layout, top, {name}) for name in blocks}

    # Let metal fill into the pad ring's spacer cells on the layers they leave empty.
    # The corner and filler cells draw no Metal2, and with them kept out of the fill the pad
    # ring holds too little Metal2 for the global minimum of M2.j.
    spacers = {name for name in pads if lef_macros[name]["class"] == "PAD SPACER"}
    spacer_boxes = {name: instance_boxes(layout, top, {name}) for name in spacers}
    spacer_layers = {name: {layer for layer in METAL_FILL if layout.cell(layout.cell_by_name(name)).bbox_per_layer(
        layout.layer(LAYERS[layer], DRAWING)).empty()} for name in spacers}
    for name in sorted(spacers):
        log(f"{name}: metal fill on {', '.join(layer for layer in METAL_FILL if layer in spacer_layers[name]) or 'no layer'}")

    # Draw the pads' metal exits
    with Step("pad metal exits"):
        added = extend_pad_exits(layout, top, pad_boxes)
        log("pad metal exits drawn on to " + str(PAD_EXIT) + " um: "
            + (", ".join(f"{count} on {name}" for name, count in added.items()) or "none needed"))

    # Fill Activ and GatPoly outside every cell
    with Step("fill Activ and GatPoly"):
        keep_out = instance_boxes(layout, top, cells).sized(round(CELL_SPACE / dbu))
        origin = db.Point(die.left, die.bottom)
        free = free_area(layout, top, {"inside": inside, "cells": keep_out}, "inside - cells",
                         ACTIV_GATPOLY_FILL, origin)
        placed = place_fill(layout, top, free, ACTIV_GATPOLY_FILL, "Activ", origin)
        log(f"Activ and GatPoly: {placed} fill shapes")

    # Fill each metal
    row_y, row_pitch = row_origin(arguments.def_path)
    for name, passes in METAL_FILL.items():
        with Step(f"fill {name}"):
            space = round((TOP_METAL_SPACE if name.startswith("Top") else METAL_SPACE) / dbu)
            origin = db.Point(die.left, die.bottom)
            if passes and passes[0]["pitch"][1] is None:
                height = round((passes[0]["shapes"][0][1][3] - passes[0]["shapes"][0][1][1]) / dbu)
                passes = [dict(passes[0], pitch=(passes[0]["pitch"][0], row_pitch * dbu))]
                origin = db.Point(die.left, row_y + (row_pitch - height) // 2)
            blocked = pad_boxes.dup()
            for spacer, boxes in spacer_boxes.items():
                if name in spacer_layers[spacer]:
                    blocked -= boxes
            for block, boxes in block_boxes.items():
                if name in lef_macros[block]["obs"]:
                    blocked += boxes
            inputs = {"inside": inside, "blocked": blocked, "metal": layout.layer(LAYERS[name], DRAWING),
                      "fill": layout.layer(LAYERS[name], FILLER)}
            if passes:
                free = free_area(layout, top, inputs, f"inside - (blocked + metal + fill).sized({space})", passes,
                                 origin)
                placed = place_fill(layout, top, free, passes, name, origin)
                log(f"{name}: {placed} fill shapes")
            if name in GAP_FILL_LAYERS:
                pieces, dropped = gap_fill(layout, top, inputs, name, space, db.Point(die.left, die.bottom))
                log(f"{name}: {pieces} gap fill pieces, {dropped} dropped for a neck, notch or touch")
                free = free_area(layout, top, inputs, f"inside - (blocked + metal + fill).sized({space})",
                                 [SMALL_SQUARES], origin)
                placed = place_fill(layout, top, free, [SMALL_SQUARES], name, origin)
                log(f"{name}: {placed} small squares where pieces were dropped")

    # Write the GDS
    with Step("write"):
        if len(layout.top_cells()) != 1:
            fail(f"the layout has {len(layout.top_cells())} top cells")
        layout.write(arguments.output)
        log(f"wrote {arguments.output}, {os.path.getsize(arguments.output) / 1e6:.0f} MB")


def density(arguments):
    """Run the kit's density deck and fail on any marker."""
    os.makedirs(arguments.work, exist_ok=True)
    report = os.path.abspath(os.path.join(arguments.work, "density.lyrdb"))
    log_path = os.path.abspath(os.path.join(arguments.work, "density.log"))
    for path in (report, log_path):
        if os.path.exists(path):
            os.remove(path)

    # Give the deck absolute paths, since it saves a relative report path beside the input and
    # still exits with 0 when it cannot.
    with Step("density deck"):
        command = ["klayout", "-b", "-r", DENSITY_DECK, "-rd", f"input={os.path.abspath(arguments.gds)}",
                   "-rd", f"report={report}", "-rd", f"log={log_path}", "-rd", f"threads={THREADS}"]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"the density deck stopped:\n{result.stdout[-3000:]}{result.stderr[-3000:]}")

    # Read the densities from the deck's log
    if not os.path.exists(log_path):
        fail(f"the density deck wrote no log {log_path}")
    figures = {}
    with open(log_path) as text:
        for line in text:
            found = re.search(r": (\w+)\s+Density % =\s*([\d.]+)%\s*(\[.*\])?", line)
            if found:
                figures[found.group(1)] = (float(found.group(2)), found.group(3) or "")
    expected = list(LAYERS) + ["LBE"]
    missing = [name for name in expected if name not in figures]
    if missing:
        fail(f"the density log has no figure for {' '.join(missing)}")
    for name in expected:
        value, limits = figures[name]
        log(f"density {name:<10} {value:6.2f}%  {limits}")

    # Count the markers
    if not os.path.exists(report):
        fail(f"the density deck wrote no report {report}")
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        fail(f"cannot read {report}: {error}")
    markers = {}
    items = root.find("items")
    if items is None:
        fail(f"{report} has no item list")
    for item in items.findall("item"):
        rule = (item.findtext("category") or "?").strip("'")
        markers[rule] = markers.get(rule, 0) + 1
    if markers:
        for rule, count in sorted(markers.items()):
            log(f"density marker {rule}: {count}")
        fail(f"{sum(markers.values())} density markers in {report}")
    log("density clean")


def main():
    parser = argparse.ArgumentParser(description="Write the sealed, filled GDS, or check its density.")
    commands = parser.add_subparsers(dest="command", required=True)
    stream_command = commands.add_parser("stream")
    stream_command.add_argument("--def", dest="def_path", required=True)
    stream_command.add_argument("--work", required=True)
    stream_command.add_argument("--output", required=True)
    density_command = commands.add_parser("density")
    density_command.add_argument("--gds", required=True)
    density_command.add_argument("--work", required=True)
    arguments = parser.parse_args()
    if arguments.command == "stream":
        stream(arguments)
    else:
        density(arguments)


if __name__ == "__main__":
    main()
