# ==============================================================================
# handoff_gds.py  read back the hand-off GDS with KLayout
# ==============================================================================

import argparse
import re
import sys

import klayout.db as kdb

LANES = 8
SRAMS = 16
KEEPOUT = (40.0, 25.0)

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
parser.add_argument("--top", default="agave_top")
args = parser.parse_args()

results = []


def judge(name, ok, detail):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")


def finish():
    passed = sum(results)
    failed = len(results) - passed
    print(f"gds: {passed} passed, {failed} failed")
    sys.exit(1 if failed or not passed else 0)


# Layout
layout = kdb.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    judge("gds/read", False, f"{args.gds}: {error}")
    finish()

top_cells = [cell.name for cell in layout.top_cells()]
judge("gds/top", top_cells == [args.top], f"top cells {top_cells}, wanted [{args.top}]")
if args.top not in top_cells:
    finish()
top = layout.cell(args.top)
judge("gds/cells", layout.cells() > 2, f"{layout.cells()} cells in the library")

# Hard blocks under the top
counts = {}
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    counts[name] = counts.get(name, 0) + instance.size()
for name, wanted in (("agave_lane", LANES), ("fakeram7_256x32", SRAMS)):
    judge(f"gds/{name}", counts.get(name, 0) == wanted,
          f"{counts.get(name, 0)} placements under {args.top}, wanted {wanted}")

lane = layout.cell("agave_lane")
if lane is not None:
    judge("gds/agave_lane_content", not lane.is_empty() and lane.child_cells() > 0,
          f"{lane.child_cells()} child cells, {'empty' if lane.is_empty() else 'drawn'}")

# The kit has no layout of the SRAM, so its cell stays empty by design.
sram = layout.cell("fakeram7_256x32")
if sram is not None and sram.is_empty():
    print("NOTE gds/fakeram7_256x32: the cell is empty, since the kit ships no SRAM layout")

# Outline against the abstract
with open(args.lef) as stream:
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", stream.read(), re.M)
if size is None:
    judge("gds/outline", False, f"no SIZE in {args.lef}")
else:
    width, height = float(size.group(1)), float(size.group(2))
    box = top.dbbox()
    judge("gds/outline", abs(box.width() - width) < 0.01 and abs(box.height() - height) < 0.01
          and abs(box.left) < 0.01 and abs(box.bottom) < 0.01,
          f"{box.width():.3f} x {box.height():.3f} um at ({box.left:.3f}, {box.bottom:.3f}), "
          f"LEF {width:.3f} x {height:.3f} um")

    # Nothing is drawn inside the keep-out at the middle of the north edge.
    # The outline (235) and the streamed placement blockage, which lands on
    # a layer the kit does not define, are not mask layers.
    with open(args.layers) as stream:
        kit_layers = set(re.findall(r"<source>(\d+)/(\d+)@", stream.read()))
    kit_layers = {(int(number), int(datatype)) for number, datatype in kit_layers if number != "235"}
    keepout = kdb.DBox((width - KEEPOUT[0]) / 2, height - KEEPOUT[1],
                       (width + KEEPOUT[0]) / 2, height).enlarged(-0.001)
    search = keepout.to_itype(layout.dbu)
    drawn = {}
    for layer in layout.layer_indexes():
        shapes = top.begin_shapes_rec_overlapping(layer, search)
        count = 0
        while not shapes.at_end():
            count += 1
            shapes.next()
        info = layout.get_info(layer)
        if count and (info.layer, info.datatype) in kit_layers:
            drawn[f"{info.layer}/{info.datatype}"] = count
        elif count:
            print(f"NOTE gds/keepout: {count} shapes on {info.layer}/{info.datatype}, which is no mask layer of the kit")
    judge("gds/keepout", not drawn,
          f"{sum(drawn.values())} shapes on mask layers inside the keep-out {dict(list(drawn.items())[:5])}")

finish()
