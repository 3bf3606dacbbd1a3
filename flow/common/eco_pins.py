# ----------------------------------------------------------------------------
# eco_pins.py  Pins that an ECO's detailed route may fail to reach
# ----------------------------------------------------------------------------
#
#   openroad -python -exit eco_pins.py   (ECO_PINS_DB, ECO_PINS_OUT)
#
# A detailed route started on a routed database runs its first iterations in
# incremental mode, in which each routing window looks for the pins that the
# kept wires touch and stops with DRT-1231 when such a pin has no access point
# inside the window. A kept wire can meet a pin away from its access point:
# an M2 segment that ends on a flop's M2 scan-enable shape, for one, at the
# edge of a window whose access point lies in the next. This lists each pin
# of a signal net where a vertex or via of the net's wire lies on the pin's
# shape, on the edge of a global-route cell, away from the pin's preferred
# access point, and in a cell (closed box) that does not hold that access
# point. Router windows are made of whole cells, so a contact on a cell's
# edge lies in two windows. The ECO step clears the wires of the listed pins'
# nets, which are then routed again on their kept guides.
#
# Only the preferred access point is stored in the database, and the router
# may use any of the pin's access points, or find them anew where the
# placement changed. The same test without the edge condition lists about a
# tenth of all pins on the top (81,416 of 855,778 contacts on T17's ECO
# database), mostly pins reached at access points other than the preferred
# one; with it, 230, among them the pin on which that ECO's route stopped.
# eco_retry.sh catches what the list misses. A pin with no stored access
# point is listed whenever a contact on a cell's edge meets it.

import bisect
import os
import sys

import odb
from openroad import Design, Tech


def cells_holding(grid, value):
    """Indices of the closed grid cells [grid[i], grid[i+1]] holding value."""
    i = bisect.bisect_right(grid, value) - 1
    held = set()
    for j in (i - 1, i):
        if 0 <= j < len(grid) - 1 and grid[j] <= value <= grid[j + 1]:
            held.add(j)
    if not held:
        # beyond the last line: the last cell stretches to the die's edge
        held.add(max(0, min(i, len(grid) - 2)))
    return held


def in_every_cell(grid, contact, point):
    """True when point lies in every closed cell that holds contact."""
    for j in cells_holding(grid, contact):
        if not grid[j] <= point <= grid[j + 1]:
            return False
    return True


def wire_vertices(wire):
    """(x, y, layer name) of every vertex and via of a routed wire."""
    vertices = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    point = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                  odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            p = decoder.getPoint() if op == odb.dbWireDecoder.POINT else decoder.getPoint_ext()
            point = (p[0], p[1])
            vertices.append((point[0], point[1], layer))
        elif op in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            if op == odb.dbWireDecoder.TECH_VIA:
                via = decoder.getTechVia()
            else:
                via = decoder.getVia()
            bottom = via.getBottomLayer().getName()
            top = via.getTopLayer().getName()
            if point is not None:
                vertices.append((point[0], point[1], bottom))
                vertices.append((point[0], point[1], top))
            layer = top if layer == bottom else bottom
    return vertices


def main():
    db_path = os.environ.get("ECO_PINS_DB", "")
    out_path = os.environ.get("ECO_PINS_OUT", "")
    if not db_path or not out_path:
        sys.exit("eco_pins.py: ECO_PINS_DB and ECO_PINS_OUT must be set")
    if not os.path.isfile(db_path):
        sys.exit("eco_pins.py: no database " + db_path)

    tech = Tech()
    design = Design(tech)
    design.readDb(db_path)
    block = design.getBlock()
    grid = block.getGCellGrid()
    gx = sorted(grid.getGridX())
    gy = sorted(grid.getGridY())
    if len(gx) < 2 or len(gy) < 2:
        sys.exit("eco_pins.py: the database has no global-route grid")

    gx_lines = set(gx)
    gy_lines = set(gy)
    listed = []
    nets = 0
    contacts = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
            continue
        wire = net.getWire()
        if wire is None:
            continue
        nets += 1
        vertices = None
        for iterm in net.getITerms():
            box = iterm.getBBox()
            if vertices is None:
                vertices = wire_vertices(wire)
            near = [v for v in vertices
                    if box.xMin() <= v[0] <= box.xMax() and box.yMin() <= v[1] <= box.yMax()]
            if not near:
                continue
            shapes = [(layer.getName(), rect) for layer, rect in iterm.getGeometries()]
            on_pin = [v for v in near
                      if any(name == v[2] and rect.xMin() <= v[0] <= rect.xMax()
                             and rect.yMin() <= v[1] <= rect.yMax() for name, rect in shapes)]
            if not on_pin:
                continue
            contacts += len(on_pin)
            inst = iterm.getInst()
            points = []
            for ap in iterm.getPrefAccessPoints():
                p = odb.Point(*ap.getPoint())
                inst.getTransform().apply(p)
                points.append((p.x(), p.y()))
            edge = [v for v in on_pin
                    if (v[0], v[1]) not in points and (v[0] in gx_lines or v[1] in gy_lines)]
            reachable = all(any(in_every_cell(gx, v[0], x) and in_every_cell(gy, v[1], y)
                                for x, y in points) for v in edge)
            if not reachable:
                listed.append(inst.getName() + "/" + iterm.getMTerm().getName())

    with open(out_path, "w") as out:
        for pin in listed:
            out.write(pin + "\n")
    print(f"eco_pins: {nets} routed signal nets, {contacts} wire contacts on pins, "
          f"{len(listed)} pins listed in {out_path}")


main()
