#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

import klayout.db as kdb

KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
KIT_SCRIPTS = os.path.join(KIT, "libs.tech", "klayout", "tech", "scripts")

ACTIV, ACTIV_FILL, ACTIV_NOFILL = (1, 0), (1, 22), (1, 23)
POLY, POLY_FILL, POLY_NOFILL = (5, 0), (5, 22), (5, 23)
EDGE_SEAL = (39, 0)
TRANS, NO_METAL_FILL = (26, 0), (160, 0)
FRONT_END = [(1, 0), (5, 0), (6, 0), (7, 0), (7, 21), (14, 0), (28, 0)]
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}
DRAWN, PIN_OLD, PIN = 0, 16, 2

# Front-end fill outside every placed instance, in um. The keep-out covers
# the fill rules' spacings to wells, gates, contacts and devices (AFil.c to
# AFil.i, GFil.d to GFil.f), which all lie inside the instances. A tile holds
# an Activ and a GatPoly square, each under the 5 um width limit, 0.6 um
# apart and 0.8 um from the next row (GFil.c). What the tiles leave is filled
# with smaller Activ squares.
KEEP_OUT = 1.5
TILE = (10.4, 5.4)
ACTIV_BOX = (0.3, 0.4, 4.9, 5.0)
POLY_BOX = (5.5, 0.4, 10.1, 5.0)
SMALL_TILE = (2.5, 2.5)
SMALL_BOX = (0.25, 0.25, 2.25, 2.25)

# Metal fill on top of the kit's, in the gaps that its 5 um grid leaves
# between wires. First squares of 2 um, then 1 um, on one raster over the die.
# Every 800 um window (400 um steps, as the density rules) that is still
# under TOP_UP_TARGET then gets bars of 1 x 4.58 um in both directions,
# shorter bars and 1 um squares, on a raster aligned to each free polygon.
# The gaps between routed wires are narrow strips, and there the die-wide
# raster fills a third of what the bars do (Metal2 window at 1,200/400 um:
# 21.1% to 23.5% against 28.7%). Bars everywhere would push Metal4 and
# Metal5 over the 60% global limit (Mn.k), so they go only where needed.
# Shapes stay 0.42 um from metal and fill (MxFil.b, MxFil.c), 1 um from
# TRANS (MxFil.d) and under the 5 um width limit (MxFil.a2).
TOP_UP_METALS = ["Metal2", "Metal3", "Metal4", "Metal5"]
TOP_UP_SQUARES = [2.0, 1.0]
TOP_UP_SHAPES = [(1.0, 4.58), (4.58, 1.0), (1.0, 2.0), (2.0, 1.0), (1.0, 1.0)]
TOP_UP_TARGET = 0.30
WINDOW, WINDOW_STEP = 800.0, 400.0
METAL_SPACE = 0.42
TRANS_SPACE = 1.0
METAL_FILL, METAL_NOFILL, METAL_SLIT = 22, 23, 24


def die_size(def_path):
    with open(def_path) as handle:
        text = handle.read(200000)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = map(int, re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    return (x1 - x0) / units, (y1 - y0) / units


def klayout(script, defines, inputs=()):
    env = dict(os.environ, PDK="ihp-sg13g2",
               KLAYOUT_PATH=os.path.join(KIT, "libs.tech", "klayout"))
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", script]
    for name, value in defines.items():
        command += ["-rd", name if value is None else f"{name}={value}"]
    command += list(inputs)
    start = time.time()
    subprocess.run(command, check=True, env=env)
    return time.time() - start


def region(layout, cell, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return kdb.Region()
    return kdb.Region(cell.begin_shapes_rec(index))


def box(layout, corners):
    x0, y0, x1, y1 = (round(value / layout.dbu) for value in corners)
    return kdb.Box(x0, y0, x1, y1)


def fill_cell(layout, name, tile, shapes):
    cell = layout.create_cell(name)
    for layer, corners in shapes:
        cell.shapes(layout.layer(*layer)).insert(box(layout, corners))
    return cell, box(layout, (0.0, 0.0) + tile)


def inner_frame(layout, top):
    seal = region(layout, top, EDGE_SEAL).merged()
    hulls = kdb.Region()
    for polygon in seal.each():
        hulls.insert(kdb.Polygon(list(polygon.each_point_hull())))
    frame = (hulls - seal).merged()
    if frame.is_empty():
        sys.exit("seal_fill: no seal ring to fill inside")
    return frame


def front_end_fill(layout, top, report):
    frame = inner_frame(layout, top)

    # The density deck divides by the whole die
    die_area = top.bbox().area()

    keep_out = kdb.Region()
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if name.endswith("FILL_CELL"):
            continue
        if name.startswith("sealring"):
            for layer in FRONT_END:
                keep_out += region(layout, layout.cell(instance.cell_index), layer).transformed(
                    instance.cplx_trans)
            continue
        keep_out.insert(instance.bbox())
    keep_out.merge()
    keep_out.size(round(KEEP_OUT / layout.dbu))
    keep_out += region(layout, top, ACTIV_NOFILL) + region(layout, top, POLY_NOFILL)
    free = frame - keep_out

    activ = region(layout, top, ACTIV).area()
    poly = region(layout, top, POLY).area()
    report.append(f"die {die_area * layout.dbu ** 2:.0f} um2, "
                  f"free of instances inside the seal ring {free.area() * layout.dbu ** 2:.0f} um2")
    report.append(f"before fill: Activ {activ / die_area:.1%}, GatPoly {poly / die_area:.1%}")

    mixed, mixed_box = fill_cell(layout, "sorter_fe_fill", TILE,
                                 [(ACTIV_FILL, ACTIV_BOX), (POLY_FILL, POLY_BOX)])
    small, small_box = fill_cell(layout, "sorter_activ_fill", SMALL_TILE,
                                 [(ACTIV_FILL, SMALL_BOX)])
    bbox = frame.bbox()
    origin = kdb.Point(bbox.left, bbox.bottom)
    left = kdb.Region()
    top.fill_region(free, mixed.cell_index(), mixed_box, origin, left, kdb.Vector(), None)
    if not left.is_empty():
        top.fill_region(left, small.cell_index(), small_box, origin, None, kdb.Vector(), None)

    activ_fill = region(layout, top, ACTIV_FILL).area()
    poly_fill = region(layout, top, POLY_FILL).area()
    report.append(f"after fill: Activ {(activ + activ_fill) / die_area:.1%}, "
                  f"GatPoly {(poly + poly_fill) / die_area:.1%}")


def window_origins(low, high):
    origins = []
    origin = low
    while origin + WINDOW < high:
        origins.append(origin)
        origin += WINDOW_STEP
    origins.append(high - WINDOW)
    return origins


def sparse_windows(layout, metal, bbox):
    sparse = kdb.Region()
    count = 0
    for x in window_origins(bbox.left * layout.dbu, bbox.right * layout.dbu):
        for y in window_origins(bbox.bottom * layout.dbu, bbox.top * layout.dbu):
            window = kdb.Region(box(layout, (x, y, x + WINDOW, y + WINDOW)))
            if (metal & window).area() < TOP_UP_TARGET * window.area():
                sparse += window
                count += 1
    return sparse.merged(), count


def metal_top_up(layout, top, report):
    frame = inner_frame(layout, top)
    origin = kdb.Point(frame.bbox().left, frame.bbox().bottom)
    trans = region(layout, top, TRANS).sized(round(TRANS_SPACE / layout.dbu))
    no_fill = trans + region(layout, top, NO_METAL_FILL)
    space = round(METAL_SPACE / layout.dbu)
    half = METAL_SPACE / 2
    for name in TOP_UP_METALS:
        number = METALS[name]
        blocked = no_fill + region(layout, top, (number, METAL_NOFILL)) + \
            region(layout, top, (number, METAL_SLIT))
        before = region(layout, top, (number, METAL_FILL)).area()

        # Squares on one raster
        for side in TOP_UP_SQUARES:
            metal = region(layout, top, (number, DRAWN)) + region(layout, top, (number, METAL_FILL))
            free = frame - blocked - metal.sized(space)
            pitch = side + METAL_SPACE
            cell, footprint = fill_cell(layout, f"sorter_{name.lower()}_fill_{side:g}", (pitch, pitch),
                                        [((number, METAL_FILL), (0.0, 0.0, side, side))])
            top.fill_region(free, cell.cell_index(), footprint, origin, None, kdb.Vector(), None)

        # Bars per free polygon in sparse windows
        metal = (region(layout, top, (number, DRAWN)) + region(layout, top, (number, METAL_FILL))).merged()
        sparse, count = sparse_windows(layout, metal, top.bbox())
        for width, height in TOP_UP_SHAPES if count else []:
            metal = region(layout, top, (number, DRAWN)) + region(layout, top, (number, METAL_FILL))
            free = (frame & sparse) - blocked - metal.sized(round(half / layout.dbu))
            cell = layout.create_cell(f"sorter_{name.lower()}_fill_{width:g}x{height:g}")
            cell.shapes(layout.layer(number, METAL_FILL)).insert(box(layout, (0.0, 0.0, width, height)))
            footprint = box(layout, (-half, -half, width + half, height + half))
            top.fill_region(free, cell.cell_index(), footprint, None, None, kdb.Vector(), None)
        added = region(layout, top, (number, METAL_FILL)).area() - before
        report.append(f"{name} top-up fill {added / top.bbox().area():.1%} of the die, "
                      f"{count} windows under {TOP_UP_TARGET:.0%} got bars")


def metal_density(layout, top, report):
    frame_area = top.bbox().area()
    for name, number in METALS.items():
        drawn = region(layout, top, (number, DRAWN)) + region(layout, top, (number, 22))
        report.append(f"{name} with fill {drawn.merged().area() / frame_area:.1%} of the die")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True)
    parser.add_argument("--reports")
    args = parser.parse_args()
    results = args.results
    reports = args.reports or results.replace("/results/", "/reports/")
    os.makedirs(reports, exist_ok=True)

    source = os.path.join(results, "6_final.gds")
    sealed = os.path.join(results, "6_final_seal.gds")
    metal = os.path.join(results, "6_final_metal_fill.gds")
    target = os.path.join(results, "6_final_sealed.gds")
    width, height = die_size(os.path.join(results, "6_final.def"))
    report = [f"die {width:.3f} x {height:.3f} um"]

    # The kit's seal ring goes into the design's top cell, over the whole die
    seconds = klayout(os.path.join(KIT_SCRIPTS, "sealring.py"),
                      {"width": width, "height": height, "input": source, "output": sealed})
    report.append(f"seal ring {seconds:.0f} s")

    # The kit's metal fill. Its Activ and GatPoly step takes hours on a die
    # of this size, so the front end is filled below.
    seconds = klayout(os.path.join(KIT_SCRIPTS, "filler.py"),
                      {"output_file": metal, "no_activ": None}, [sealed])
    report.append(f"metal fill {seconds:.0f} s")

    start = time.time()
    layout = kdb.Layout()
    layout.read(metal)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"seal_fill: {len(tops)} top cells in {metal}")
    top = tops[0]
    front_end_fill(layout, top, report)
    metal_top_up(layout, top, report)

    # The flow streams pin shapes to datatype 16, the kit's decks read pins on 2
    copied = 0
    for number in METALS.values():
        old = layout.find_layer(number, PIN_OLD)
        if old is not None:
            pin = layout.layer(number, PIN)
            for cell in layout.each_cell():
                for shape in cell.shapes(old).each():
                    cell.shapes(pin).insert(shape)
                    copied += 1
    report.append(f"pin shapes copied from datatype {PIN_OLD} to {PIN}: {copied}")
    metal_density(layout, top, report)

    options = kdb.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(target, options)
    report.append(f"front-end fill and write {time.time() - start:.0f} s")
    report.append(f"written {target}")
    with open(os.path.join(reports, "seal_fill.rpt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(f"seal_fill: {line}" for line in report))
    return 0


if __name__ == "__main__":
    sys.exit(main())
