import argparse
import fnmatch
import sys

import klayout.db as db

NWELL = db.LayerInfo(1, 0)
TAP_CELLS = "TAPCELL*"
SHOWN = 20


def check(arguments, lines):
    layout = db.Layout()
    layout.read(arguments.gds)
    if len(layout.top_cells()) != 1:
        raise RuntimeError(f"{len(layout.top_cells())} top cells in {arguments.gds}")
    top = layout.top_cell()
    nwell = layout.find_layer(NWELL)
    if nwell is None:
        raise RuntimeError(f"no layer {NWELL} in {arguments.gds}")
    um = layout.dbu

    # merged n-wells of the whole hierarchy
    wells = db.Region(top.begin_shapes_rec(nwell))
    wells.merge()
    if wells.is_empty():
        raise RuntimeError(f"no shapes on {NWELL}")

    # tap instances at any depth
    tap_cells = [cell.cell_index() for cell in layout.each_cell() if fnmatch.fnmatchcase(cell.name, TAP_CELLS)]
    drop = None
    if arguments.drop_taps:
        left, bottom, right, top_edge = (float(value) for value in arguments.drop_taps.split(","))
        drop = db.DBox(left, bottom, right, top_edge)
    taps = db.Region()
    tap_count = 0
    dropped = 0
    instances = db.RecursiveInstanceIterator(layout, top)
    instances.targets = tap_cells
    for instance in instances.each():
        # trans() is the path down to the parent cell, inst_trans() the last instance alone
        placement = instance.trans() * instance.inst_trans()
        cell = instance.inst_cell()
        if drop is not None and drop.contains(cell.bbox().transformed(placement).center().to_dtype(um)):
            dropped += 1
            continue
        tap_count += 1
        for shape in cell.shapes(nwell).each():
            taps.insert(shape.polygon.transformed(placement))
    if tap_count + dropped == 0:
        raise RuntimeError(f"no instance of {TAP_CELLS}")
    if taps.is_empty() and tap_count:
        raise RuntimeError(f"tap cells have no shapes on {NWELL}")

    # wells that reach no tap
    untapped = wells.not_interacting(taps)
    lines.append(f"top cell {top.name}")
    lines.append(f"n-wells {wells.count()}")
    lines.append(f"tap instances {tap_count}")
    if drop is not None:
        lines.append(f"taps dropped in {drop} um {dropped}")
    lines.append(f"untapped n-wells {untapped.count()}")
    boxes = sorted((well.bbox().to_dtype(um) for well in untapped.each()), key=lambda box: (box.bottom, box.left))
    for box in boxes[:SHOWN]:
        lines.append(f"  n-well at {box.left:.3f},{box.bottom:.3f} to {box.right:.3f},{box.top:.3f} um")
    if len(boxes) > SHOWN:
        lines.append(f"  and {len(boxes) - SHOWN} more")
    if untapped.is_empty():
        lines.append(f"PASS well taps: {wells.count()} n-wells, all reach a tap")
        return True
    lines.append(f"FAIL well taps: {untapped.count()} of {wells.count()} n-wells reach no tap")
    return False


parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--drop-taps", metavar="X0,Y0,X1,Y1")
arguments = parser.parse_args()

lines = [f"gds {arguments.gds}"]
try:
    passed = check(arguments, lines)
except Exception as error:
    lines.append(f"FAIL well taps: cannot run ({error})")
    passed = False
with open(arguments.report, "w") as report:
    report.write("\n".join(lines) + "\n")
print(lines[-1])
sys.exit(0 if passed else 1)
