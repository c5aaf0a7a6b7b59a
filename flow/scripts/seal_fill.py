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
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}
DRAWN, PIN_OLD, PIN = 0, 16, 2

# Front-end fill outside every placed instance, in um. The keep-out covers
# the fill rules' spacings to wells, gates, contacts and devices (AFil.c to
# AFil.i, GFil.d to GFil.f), which all lie inside the instances.
KEEP_OUT = 1.5
TILE = (10.0, 5.0)
ACTIV_BOX = (0.8, 0.8, 4.2, 4.2)
POLY_BOX = (5.3, 1.8, 9.7, 3.2)
ACTIV_ONLY_TILE = (5.0, 5.0)
ACTIV_ONLY_BOX = (0.8, 0.8, 4.2, 4.2)

# Global density floors of the kit's density deck, with a margin
ACTIV_MIN = 0.36
POLY_MIN = 0.16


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


def front_end_fill(layout, top, report):
    seal = region(layout, top, EDGE_SEAL).merged()
    hulls = kdb.Region()
    for polygon in seal.each():
        hulls.insert(kdb.Polygon(list(polygon.each_point_hull())))
    frame = (hulls - seal).merged()
    if frame.is_empty():
        sys.exit("seal_fill: no seal ring to fill inside")
    chip_area = frame.area()

    keep_out = kdb.Region()
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if name.endswith("FILL_CELL") or name.startswith("sealring"):
            continue
        keep_out.insert(instance.bbox())
    keep_out.merge()
    keep_out.size(round(KEEP_OUT / layout.dbu))
    keep_out += region(layout, top, ACTIV_NOFILL) + region(layout, top, POLY_NOFILL)
    free = frame - keep_out
    free_area = free.area()

    activ = (region(layout, top, ACTIV) & frame).area()
    poly = (region(layout, top, POLY) & frame).area()
    report.append(f"chip area inside the seal ring {chip_area * layout.dbu ** 2:.0f} um2, "
                  f"free of instances {free_area * layout.dbu ** 2:.0f} um2")
    report.append(f"before fill: Activ {activ / chip_area:.1%}, GatPoly {poly / chip_area:.1%}")

    # Tiles with both layers where GatPoly falls short, tiles of Activ alone
    # in the rest of the free area.
    tile_area = TILE[0] * TILE[1]
    activ_part = (ACTIV_BOX[2] - ACTIV_BOX[0]) * (ACTIV_BOX[3] - ACTIV_BOX[1]) / tile_area
    poly_part = (POLY_BOX[2] - POLY_BOX[0]) * (POLY_BOX[3] - POLY_BOX[1]) / tile_area
    poly_need = max(0.0, POLY_MIN * chip_area - poly)
    mixed_share = min(1.0, poly_need / (poly_part * free_area * 0.9)) if free_area else 0.0

    mixed, mixed_box = fill_cell(layout, "sorter_fe_fill", TILE,
                                 [(ACTIV_FILL, ACTIV_BOX), (POLY_FILL, POLY_BOX)])
    alone, alone_box = fill_cell(layout, "sorter_activ_fill", ACTIV_ONLY_TILE,
                                 [(ACTIV_FILL, ACTIV_ONLY_BOX)])
    bbox = frame.bbox()
    split = bbox.left + round(bbox.width() * mixed_share)
    mixed_free = free & kdb.Region(kdb.Box(bbox.left, bbox.bottom, split, bbox.top))
    alone_free = free - mixed_free
    origin = kdb.Point(bbox.left, bbox.bottom)
    if not mixed_free.is_empty():
        top.fill_region(mixed_free, mixed.cell_index(), mixed_box, origin)
    if not alone_free.is_empty():
        top.fill_region(alone_free, alone.cell_index(), alone_box, origin)

    activ_fill = region(layout, top, ACTIV_FILL).area()
    poly_fill = region(layout, top, POLY_FILL).area()
    report.append(f"mixed tiles on {mixed_share:.0%} of the width (Activ {activ_part:.0%}, "
                  f"GatPoly {poly_part:.0%} of a tile)")
    report.append(f"after fill: Activ {(activ + activ_fill) / chip_area:.1%}, "
                  f"GatPoly {(poly + poly_fill) / chip_area:.1%}")


def metal_density(layout, top, report):
    frame_area = kdb.Region(top.bbox()).area()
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
