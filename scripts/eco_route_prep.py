# ECO: find the nets whose pins changed and clear their wiring
#
# Run as: openroad -python -exit -no_init scripts/eco_route_prep.py ARGS

import argparse
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="routed database of the release")
parser.add_argument("--eco", required=True, help="database with the ECO's cells and connections")
parser.add_argument("--out", required=True)
parser.add_argument("--nets", required=True, help="list of the nets to route")
parser.add_argument("--all", action="store_true",
                    help="clear the wiring of every signal and clock net, for a full detailed route from the kept placement")
args = parser.parse_args()


def say(text):
    print(f"eco_route_prep: {text}", flush=True)


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def connections(net):
    pins = {f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()}
    pins.update(f"port {bterm.getName()}" for bterm in net.getBTerms())
    return pins


_, start = load(args.start)
db, eco = load(args.eco)

# Compare every signal and clock net with the release's
changed = []
new = 0
for net in eco.getNets():
    if net.getSigType() not in ("SIGNAL", "CLOCK") or net.isSpecial():
        continue
    before = start.findNet(net.getName())
    if before is None:
        new += 1
        changed.append(net)
    elif connections(before) != connections(net):
        changed.append(net)
# Route again every held net with a shape on M1 or M2, or a via to M2 or M3,
# across a new cell. The router holds such a wire as it is, so a new cell's
# pins and the M2 inside the kit's flops would short to it.
new_boxes = []
for inst in eco.getInsts():
    if start.findInst(inst.getName()) is None:
        box = inst.getBBox()
        new_boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
rows = {}
ROW = 2000
for box in new_boxes:
    for row in range(box[1] // ROW, box[3] // ROW + 1):
        rows.setdefault(row, []).append(box)


def crosses_new_cell(net):
    wire = net.getWire()
    if wire is None:
        return False
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                if via is None or not via.getName().upper().startswith(("VIA12", "VIA23")):
                    continue
            elif shape.getTechLayer().getName() not in ("M1", "M2"):
                continue
            x0, y0, x1, y1 = shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()
            for row in range(y0 // ROW, y1 // ROW + 1):
                for bx0, by0, bx1, by1 in rows.get(row, ()):
                    if x0 < bx1 and bx0 < x1 and y0 < by1 and by0 < y1:
                        return True
    return False


listed = {net.getName() for net in changed}
crossing = [net for net in eco.getNets()
            if net.getName() not in listed and net.getSigType() == "SIGNAL" and not net.isSpecial()
            and crosses_new_cell(net)]
changed.extend(crossing)
say(f"{len(crossing)} signal nets of the release cross a new cell on M1 or M2 and are routed again too")

removed = sum(1 for net in start.getNets() if net.getSigType() in ("SIGNAL", "CLOCK") and eco.findNet(net.getName()) is None)
say(f"{len(changed)} nets to route ({new} new, {len(changed) - new - len(crossing)} with changed pins, {len(crossing)} across new cells), {removed} nets of the release removed")
if not changed:
    say("ERROR no net changed")
    sys.exit(1)

# For the full route, every signal and clock net is routed again
if args.all:
    listed = {net.getName() for net in changed}
    unchanged = [net for net in eco.getNets()
                 if net.getSigType() in ("SIGNAL", "CLOCK") and not net.isSpecial() and net.getName() not in listed]
    changed.extend(unchanged)
    say(f"full route: {len(unchanged)} unchanged nets routed again too, {len(changed)} in all")

# Clear their wiring, so that the router draws them afresh
for net in changed:
    wire = net.getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)
    net.setWireOrdered(False)

with open(args.nets, "w") as listing:
    for net in sorted(changed, key=lambda net: net.getName()):
        listing.write(f"{net.getName()}\n")
odb.write_db(db, args.out)
say(f"wrote {args.out} and {args.nets}")
