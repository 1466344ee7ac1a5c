"""B0's route with A0's pin landings kept, in the steps that flow/b0_landing.tcl runs.

M1 is an in-cell layer of the A0/B0 layout XOR. The router lands on a cell pin with a VIA12, and
where the via's centre sits near the end of a pin bar, half of its 18 x 22 nm M1 enclosure reaches
past the bar and becomes M1 of its own. A0's route has such landings, and when B0 routes a pin
again, the router may choose another point, so that M1 differs at that pin. Here B0's touched nets
are routed in a scratch design in which nothing else can move:

prepare  From B0's database after the re-tie and global route (the touched nets unrouted) and A0's
         final database, it finds for each pin of a touched net the VIA12s of A0's wiring that
         land on it. A pin where such a VIA12 reaches past the pin is held at that VIA12, since
         only the same via keeps A0's M1 there. A pin listed in B0_LANDING_FORCE (the router
         landed past it, or a held landing there met a rule, in an earlier round) is held inside
         the pin: at A0's landing if that lies inside, else at the n-th VIA12 point on an M2 track
         whose enclosure lies inside the pin. Every other pin is left to the router. The scratch
         design (DEF, so that the router finds pin access afresh) keeps the region that the
         touched nets span with a 5 um margin; every other net in it is special, its wiring held
         as special wires, and each held pin is replaced by a block pin on M2, the top enclosure
         of its VIA12. The landings go to a JSON file. Each A0 net listed in B0_LANDING_REROUTE
         (one that the merged check of flow/b0_landing.tcl found in a rule with a touched net in
         an earlier cycle) loses its wiring and is routed with the touched nets.
export   From the scratch design routed by flow/b0_scratch.tcl, it writes the touched nets' wiring
         as paths, points, vias and patches, followed by each held VIA12, for flow/b0_landing.tcl
         to encode into B0's database. It lists in B0_LANDING_PAST each pin at which a VIA12 of
         the router reaches past the pin, and each held pin near a violation that the router
         reports, for the next round; a violation at no held pin fails the step.

Run as: openroad -python -exit flow/b0_landing.py, with B0_LANDING_STEP (prepare or export) and
the paths in the B0_LANDING_* environment variables that each step reads.
"""
import json
import os
import re
import sys

import odb

VIA = "VIA12"
# VIA12's enclosures (asap7_tech_1x_201209.lef): M1 18 x 22 nm, M2 28 x 18 nm
M1_HALF = (9, 11)
M2_HALF = (14, 9)
# a held landing grown on M2: a 38 x 18 nm bar, over M2's minimum area of 666 nm2
GROWN_HALF = (19, 9)


def fail(text):
    print(f"ERROR: {text}", file=sys.stderr)
    sys.exit(1)


def env(name):
    value = os.environ.get(name)
    if not value:
        fail(f"{name} is not set")
    return value


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"no block read from {path}")
    return db, chip.getBlock()


def plain(name):
    return name.replace("\\", "")


def touched_nets(report_path):
    report = open(report_path).read()
    found = re.search(r"^touched nets (\d+): (.*)$", report, re.M)
    if not found:
        fail(f"no list of touched nets in {report_path}")
    names = found.group(2).split()
    if len(names) != int(found.group(1)):
        fail(f"{report_path} lists {len(names)} touched nets against its count {found.group(1)}")
    return names


def rects(iterm, layer):
    return [(r.xMin(), r.yMin(), r.xMax(), r.yMax()) for lay, r in iterm.getGeometries() if lay.getName() == layer]


def via_points(net):
    """Centres of the VIA12s in a net's wiring."""
    points = []
    wire = net.getWire()
    if wire is None:
        return points
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    last = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()
            last = (point[0], point[1])
        elif op == odb.dbWireDecoder.TECH_VIA and decoder.getTechVia().getName() == VIA:
            if last is None:
                fail(f"VIA12 without a point in net {net.getName()}")
            points.append(last)
        elif op == odb.dbWireDecoder.VIA:
            fail(f"block via {decoder.getVia().getName()} in net {net.getName()}")
    return points


def box_around(point, half):
    return (point[0] - half[0], point[1] - half[1], point[0] + half[0], point[1] + half[1])


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(a, b):
    return b[0] <= a[0] and b[1] <= a[1] and a[2] <= b[2] and a[3] <= b[3]


def protrudes(box, shapes):
    """Whether a box reaches past the union of rectangles (checked on a 1 nm grid)."""
    for x in range(box[0], box[2]):
        for y in range(box[1], box[3]):
            if not any(s[0] <= x < s[2] and s[1] <= y < s[3] for s in shapes):
                return True
    return False


# held landings keep these distances (x, y) from every other net's M1 and M2 shapes: on M2, a
# horizontal layer, the end-to-end spacing (31 nm) along the track, which covers its corner (20 nm)
# and end-of-line keep-out (25 nm) rules, and the line spacing (18 nm) across it; on M1, where the
# via's enclosure lies inside its pin, the line spacing (18 nm). The router checks no fixed shape
# against another, so a held landing closer than that to a held net would reach the layout
# unchecked (run 025: one M2 short beside a neighbour's VIA23).
CLEARANCE = {"M1": (18, 18), "M2": (31, 18)}
BUCKET = 2000


def buckets(box):
    for bx in range(box[0] // BUCKET, box[2] // BUCKET + 1):
        for by in range(box[1] // BUCKET, box[3] // BUCKET + 1):
            yield (bx, by)


def m12_boxes(shapes):
    """The M1 and M2 rectangles of wire_shapes() items, via enclosures included."""
    boxes = []
    for kind, item, where in shapes:
        if kind == "via":
            for box in item.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and layer.getName() in ("M1", "M2"):
                    boxes.append((layer.getName(), (where[0] + box.xMin(), where[1] + box.yMin(),
                                                    where[0] + box.xMax(), where[1] + box.yMax())))
        elif item.getName() in ("M1", "M2"):
            boxes.append((item.getName(), where))
    return boxes


def clear(point, owner, nearby):
    """Whether a VIA12 at the point keeps its CLEARANCE from every M1 and M2 shape of another net."""
    for layer, half in (("M1", M1_HALF), ("M2", M2_HALF)):
        box = box_around(point, half)
        dx, dy = CLEARANCE[layer]
        grown = (box[0] - dx, box[1] - dy, box[2] + dx, box[3] + dy)
        for key in buckets(grown):
            for other_layer, other, other_owner in nearby.get(key, ()):
                if other_layer == layer and other_owner != owner and overlaps(grown, other):
                    return False
    return True


def new_landings(iterm, tracks):
    """VIA12 points on M2 tracks whose M1 enclosure lies inside one of the pin's M1 rectangles,
    nearest the middle of the pin first."""
    shapes = rects(iterm, "M1")
    if not shapes:
        fail(f"{plain(iterm.getInst().getName())}/{iterm.getMTerm().getName()} has no M1 shape")
    xs = [s[0] for s in shapes] + [s[2] for s in shapes]
    ys = [s[1] for s in shapes] + [s[3] for s in shapes]
    middle = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
    candidates = []
    for shape in shapes:
        if shape[2] - shape[0] != 2 * M1_HALF[0]:
            continue
        x = (shape[0] + shape[2]) // 2
        for y in tracks:
            if shape[1] <= y <= shape[3] and inside(box_around((x, y), M1_HALF), shape):
                candidates.append((abs(x - middle[0]) + abs(y - middle[1]), x, y))
    if not candidates:
        fail(f"no landing inside the M1 of {plain(iterm.getInst().getName())}/{iterm.getMTerm().getName()}")
    candidates.sort()
    return [[x, y] for _, x, y in candidates]


def wire_shapes(net):
    """(kind, layer or via, box or point) for every shape of a net's wiring."""
    shapes = []
    iterator = odb.dbWirePathItr()
    iterator.begin(net.getWire())
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while iterator.getNextPath(path):
        while iterator.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia()
                if via is None:
                    fail(f"block via in net {net.getName()}")
                point = shape.point
                shapes.append(("via", via, (point.x(), point.y())))
            else:
                box = item.getBox()
                shapes.append(("wire", item.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return shapes


def def_patches(path):
    """The router's patches (RECT) of every net in a DEF file, as layer and absolute box by net.
    The wire path iterator of the database does not return them."""
    patches = {}
    in_nets = False
    name = None
    pattern = re.compile(r"(?:\+ ROUTED|NEW) (\w+)(?: TAPER)? \( (-?\d+) (-?\d+)(?: -?\d+)? \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")
    for line in open(path):
        if line.startswith("NETS "):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        stripped = line.strip()
        if stripped.startswith("- "):
            name = stripped.split()[1]
        if "RECT" in stripped:
            found = pattern.search(stripped)
            if not found:
                fail(f"unread patch in net {name}: {stripped}")
            layer = found.group(1)
            x, y, x1, y1, x2, y2 = (int(found.group(index)) for index in range(2, 8))
            patches.setdefault(name, []).append((layer, (x + x1, y + y1, x + x2, y + y2)))
    return patches


def prepare():
    a0_db, a0 = load(env("B0_LANDING_A0"))
    b0_db, b0 = load(env("B0_LANDING_B0"))
    names = touched_nets(env("B0_LANDING_REPORT"))
    # A0 nets that the check of an earlier cycle found too near a touched net's wiring or held
    # landing: routed again with the touched nets, so that the router sees the held landing
    rerouted = []
    reroute_path = os.environ.get("B0_LANDING_REROUTE")
    if reroute_path and os.path.exists(reroute_path):
        rerouted = [line.strip() for line in open(reroute_path) if line.strip()]
    # B0's wiring as DEF, for the patches that the held nets keep
    plain_def = env("B0_LANDING_SCRATCH") + ".b0.def"
    odb.write_def(b0, plain_def)
    patches = def_patches(plain_def)
    os.remove(plain_def)
    tech = b0_db.getTech()
    m2 = tech.findLayer("M2")
    tracks = sorted(b0.findTrackGrid(m2).getGridY())
    by_plain = {plain(net.getName()): net for net in b0.getNets()}
    for name in rerouted:
        net = by_plain.get(name)
        if net is None:
            fail(f"net {name} to route again is not in B0's database")
        if name in names:
            fail(f"net {name} to route again is a touched net")
        if net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())
    names = names + rerouted

    # every other net's M1 and M2 shapes near the touched nets' pins, for the held landings'
    # clearance; the shapes are kept for the held wiring below
    windows = set()
    for name in names:
        net = by_plain.get(name)
        if net is None:
            fail(f"touched net {name} is not in B0's database")
        for iterm in net.getITerms():
            box = iterm.getBBox()
            windows.update(buckets((box.xMin() - 1000, box.yMin() - 1000, box.xMax() + 1000, box.yMax() + 1000)))
    touched_names = {by_plain[name].getName() for name in names}
    other_shapes = {}
    nearby = {}
    for net in b0.getNets():
        if net.getName() in touched_names or net.isSpecial() or net.getWire() is None:
            continue
        shapes = wire_shapes(net)
        shapes += [("wire", tech.findLayer(layer), box) for layer, box in patches.get(net.getName(), [])]
        other_shapes[net.getId()] = shapes
        for layer, box in m12_boxes(shapes):
            for key in buckets(box):
                if key in windows:
                    nearby.setdefault(key, []).append((layer, box, net.getName()))

    def hold(entry):
        """Enters a held landing's enclosures among the shapes that later landings keep clear of."""
        for point in entry["points"]:
            for layer, half in (("M1", M1_HALF), ("M2", GROWN_HALF if entry.get("grown") else M2_HALF)):
                box = box_around(point, half)
                for key in buckets(box):
                    nearby.setdefault(key, []).append((layer, box, entry["net"]))

    landings = []
    counts = {"a0": 0, "inside": 0, "router": 0, "m2": 0, "new": 0}
    # pins to hold inside, each with the index of its landing among the choices
    forced = {}
    force_path = os.environ.get("B0_LANDING_FORCE")
    if force_path and os.path.exists(force_path):
        for line in open(force_path):
            if line.strip():
                pin, step = line.split()
                forced[pin] = forced.get(pin, -1) + int(step)
    grow_path = os.environ.get("B0_LANDING_GROW")
    grown = set()
    if grow_path and os.path.exists(grow_path):
        grown = {line.strip() for line in open(grow_path) if line.strip()}
    a0_vias = {}
    touched = []
    for name in names:
        net = by_plain.get(name)
        if net is None:
            fail(f"touched net {name} is not in B0's database")
        if net.getWire() is not None:
            fail(f"touched net {name} still has wiring")
        if net.isSpecial():
            fail(f"touched net {name} is special")
        touched.append(net)
        for iterm in net.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            inst = iterm.getInst().getName()
            pin = iterm.getMTerm().getName()
            a0_inst = a0.findInst(inst)
            if a0_inst is None:
                fail(f"instance {plain(inst)} is not in A0's database")
            a0_iterm = a0_inst.findITerm(pin)
            a0_net = a0_iterm.getNet()
            entry = {"net": net.getName(), "inst": inst, "pin": pin}
            points = []
            if a0_net is not None:
                if a0_net.getName() not in a0_vias:
                    a0_vias[a0_net.getName()] = via_points(a0_net)
                m1 = rects(a0_iterm, "M1")
                points = [p for p in a0_vias[a0_net.getName()]
                          if any(overlaps(box_around(p, M1_HALF), r) for r in m1)]
                entry["a0_net"] = a0_net.getName()
            m2_shapes = rects(iterm, "M2")
            m1_b0 = rects(iterm, "M1")
            key = f"{plain(inst)}/{pin}"
            if key in forced:
                # the router landed past this pin in an earlier round: A0's landing if it lies
                # inside the pin, else a new one inside it
                choices = [list(p) for p in points if not protrudes(box_around(p, M1_HALF), m1_b0)]
                choices += [p for p in new_landings(iterm, tracks) if p not in choices]
                choices = [p for p in choices if clear(p, net.getName(), nearby)]
                if forced[key] >= len(choices):
                    fail(f"no landing left inside {key} that keeps clear of other nets after {len(choices)} tried")
                point = choices[forced[key]]
                entry["kind"] = "inside"
                entry["points"] = [point]
                entry["boxes"] = [list(box_around(point, M2_HALF))]
            elif points and any(protrudes(box_around(p, M1_HALF), m1_b0) for p in points):
                # A0's enclosure reaches past the pin: only the same VIA12 keeps M1
                entry["kind"] = "a0"
                entry["points"] = [list(p) for p in points]
                entry["boxes"] = [list(box_around(p, M2_HALF)) for p in points]
            elif points or m2_shapes or a0_net is None or a0_net.getWire() is None:
                # the router lands on the pin; the export checks that its VIA12 stays inside
                entry["kind"] = "router"
                entry["points"] = []
                entry["boxes"] = []
                entry["a0_points"] = [list(p) for p in points]
            elif m2_shapes:
                # reached on the pin's own M2, as in A0: the pin stays a cell pin in the scratch
                # database, and the export fails if the router lands a VIA12 on its M1
                entry["kind"] = "m2"
                entry["points"] = []
                entry["boxes"] = []
            elif a0_net is None or a0_net.getWire() is None:
                # a spare output, or an output that drove nothing in A0
                choices = [p for p in new_landings(iterm, tracks) if clear(p, net.getName(), nearby)]
                if not choices:
                    fail(f"no landing inside {key} keeps clear of other nets")
                point = choices[0]
                entry["kind"] = "new"
                entry["points"] = [point]
                entry["boxes"] = [list(box_around(point, M2_HALF))]
            else:
                fail(f"{plain(inst)}/{pin} is on {plain(a0_net.getName())} in A0 but no VIA12 of that net lands on it")
            counts[entry["kind"]] += 1
            if key in grown:
                if entry["kind"] not in ("a0", "inside", "new"):
                    fail(f"{key} is to be grown on M2 but is not a held landing")
                entry["grown"] = True
                entry["boxes"] = [list(box_around(p, GROWN_HALF)) for p in entry["points"]]
            if entry["kind"] in ("a0", "inside", "new"):
                hold(entry)
            landings.append(entry)
        if net.getBTerms():
            fail(f"touched net {name} has a port; the landing route handles cell pins only")
    # a landing chosen before another net's held VIA12 was entered is checked again against all
    for entry in landings:
        if entry["kind"] in ("inside", "new"):
            for point in entry["points"]:
                if not clear(point, entry["net"], nearby):
                    fail(f"the landing at {point} of {plain(entry['inst'])}/{entry['pin']} is too near "
                         f"another net's M1 or M2")

    # The scratch database keeps only the region that the touched nets' pins and guides span, with
    # a margin: cells outside it are removed and other nets keep only their shapes inside it.
    region = [None] * 4
    def grow(box):
        for index, pick in enumerate((min, min, max, max)):
            region[index] = box[index] if region[index] is None else pick(region[index], box[index])
    for net in touched:
        for iterm in net.getITerms():
            box = iterm.getBBox()
            grow((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        for guide in net.getGuides():
            box = guide.getBox()
            grow((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    margin = 5000
    region = (region[0] - margin, region[1] - margin, region[2] + margin, region[3] + margin)
    removed = 0
    for inst in list(b0.getInsts()):
        box = inst.getBBox()
        if not overlaps((box.xMin(), box.yMin(), box.xMax(), box.yMax()), region):
            inst.setDoNotTouch(False)
            odb.dbInst.destroy(inst)
            removed += 1

    # every other routed net is held as special wiring
    touched_ids = {net.getId() for net in touched}
    held = 0
    for net in b0.getNets():
        if net.getId() in touched_ids:
            continue
        # only the touched nets keep guides, so that the router takes no other net
        net.clearGuides()
        if net.isSpecial() or net.getWire() is None:
            continue
        shapes = other_shapes[net.getId()]
        odb.dbWire.destroy(net.getWire())
        net.setSpecial()
        shapes = [item for item in shapes if item[0] == "wire" and overlaps(item[2], region)
                  or item[0] == "via" and overlaps(box_around(item[2], (100, 100)), region)]
        if not shapes:
            continue
        swire = odb.dbSWire.create(net, "ROUTED")
        for kind, item, where in shapes:
            if kind == "via":
                odb.dbSBox.create(swire, item, where[0], where[1], "STRIPE")
            else:
                x1, y1, x2, y2 = where
                # the router reads a special wire as a centre line and a width, so the width
                # must be even; with STRIPE ends the centre line ends at the rectangle's ends
                if (y2 - y1) % 2 == 0 and ((x2 - x1) % 2 or y2 - y1 <= x2 - x1):
                    direction = odb.dbSBox.HORIZONTAL
                elif (x2 - x1) % 2 == 0:
                    direction = odb.dbSBox.VERTICAL
                else:
                    fail(f"odd rectangle {where} in net {net.getName()}")
                odb.dbSBox.create(swire, item, x1, y1, x2, y2, "STRIPE", direction)
        held += 1

    # each pin of a touched net becomes a block pin on M2 at its landing, listed for the check of
    # flow/b0_landing_check.tcl, which connects the pin again
    held_list = open(env("B0_LANDING_HELD"), "w")
    for index, entry in enumerate(landings):
        if entry["kind"] in ("m2", "router"):
            continue
        held_list.write(f"b0_landing_{index} {entry['inst']} {entry['pin']}\n")
        inst = b0.findInst(entry["inst"])
        iterm = inst.findITerm(entry["pin"])
        net = iterm.getNet()
        # spare cells are dont_touch; the scratch database is thrown away after the route
        inst.setDoNotTouch(False)
        net.setDoNotTouch(False)
        iterm.disconnect()
        bterm = odb.dbBTerm.create(net, f"b0_landing_{index}")
        bterm.setSigType("SIGNAL")
        bterm.setIoType("INOUT")
        bpin = odb.dbBPin.create(bterm)
        for box in entry["boxes"]:
            odb.dbBox.create(bpin, m2, *box)
        bpin.setPlacementStatus("FIRM")

    held_list.close()
    # the router's stored pin access would be A0's, so the scratch goes through DEF and the router
    # finds the access points afresh
    if odb.write_def(b0, env("B0_LANDING_SCRATCH")) not in (None, True, 1):
        fail(f"could not write {env('B0_LANDING_SCRATCH')}")
    with open(env("B0_LANDING_JSON"), "w") as handle:
        json.dump({"landings": landings, "held_nets": held, "counts": counts, "region": list(region),
                   "rerouted": rerouted}, handle, indent=1)
    print(f"landing prepare: {len(touched) - len(rerouted)} touched nets and {len(rerouted)} of A0 routed again, "
          f"{len(landings)} pins "
          f"({counts['a0']} held at A0's VIA12, {counts['inside']} held inside the pin, "
          f"{counts['router']} left to the router), "
          f"{held} nets held as special wiring with {sum(len(v) for v in patches.values())} patches in the region {region}, "
          f"{removed} cells outside it removed")


def def_routing(path, names):
    """The regular wiring of the named nets in a DEF file, as path, point, via and rect lines."""
    routing = {}
    in_nets = False
    text = None
    name = None

    def finish():
        lines = []
        body = text.split("+ ROUTED", 1)
        if len(body) == 2:
            for piece in re.split(r"\bNEW\b", body[1].split(";")[0]):
                tokens = re.findall(r"\(\s*[^)]*\)|RECT\s*\([^)]*\)|\S+", piece)
                if not tokens:
                    continue
                lines.append(f"path {tokens[0]} ROUTED")
                x = y = None
                for token in tokens[1:]:
                    if token.startswith("RECT"):
                        values = token[4:].strip().strip("()").split()
                        if len(values) != 4:
                            fail(f"unread patch {token} in net {name}")
                        lines.append("rect " + " ".join(values))
                    elif token.startswith("("):
                        values = token.strip("()").split()
                        if len(values) not in (2, 3):
                            fail(f"unread point {token} in net {name}")
                        x = x if values[0] == "*" else int(values[0])
                        y = y if values[1] == "*" else int(values[1])
                        lines.append(f"point {x} {y}" + (f" {int(values[2])}" if len(values) == 3 else ""))
                    elif re.fullmatch(r"VIA\w*", token):
                        lines.append(f"via {token}")
                    else:
                        fail(f"unread token {token} in the wiring of net {name}")
        routing[name] = lines

    for line in open(path):
        if line.startswith("NETS "):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        stripped = line.strip()
        if stripped.startswith("- "):
            candidate = stripped.split()[1]
            name = candidate if candidate in names else None
            text = "" if name else None
        if text is not None:
            text += " " + stripped
            if stripped.endswith(";"):
                finish()
                text = None
    missing = names - set(routing)
    if missing:
        fail(f"no wiring in {path} for {sorted(missing)[:5]}")
    return routing


def export():
    scratch_db, scratch = load(env("B0_LANDING_ROUTED"))
    data = json.load(open(env("B0_LANDING_JSON")))
    out = open(env("B0_LANDING_WIRES"), "w")
    nets = sorted({entry["net"] for entry in data["landings"]})
    routing = def_routing(env("B0_LANDING_ROUTED_DEF"), set(nets))
    vias = 0
    router_vias = 0
    outside = []
    for name in nets:
        net = scratch.findNet(name)
        if net is None or net.getWire() is None:
            fail(f"net {name} has no wiring in the routed scratch database")
        out.write(f"net {name}\n")
        for line in routing[name]:
            out.write(line + "\n")
        for point in via_points(net):
            pins = [iterm for iterm in net.getITerms()
                    if any(overlaps(box_around(point, M1_HALF), r) for r in rects(iterm, "M1"))]
            if len(pins) != 1:
                fail(f"VIA12 at {point} of net {name} lands on {len(pins)} pins")
            pin = f"{plain(pins[0].getInst().getName())}/{pins[0].getMTerm().getName()}"
            if protrudes(box_around(point, M1_HALF), rects(pins[0], "M1")):
                outside.append(pin)
            router_vias += 1
        for entry in data["landings"]:
            if entry["net"] != name:
                continue
            for point in entry["points"]:
                out.write(f"path M1 ROUTED\npoint {point[0]} {point[1]}\nvia {VIA}\n")
                vias += 1
                if entry.get("grown"):
                    # a routed M2 wire keeps half its width past each end point
                    reach = GROWN_HALF[0] - M2_HALF[1]
                    out.write(f"path M2 ROUTED\npoint {point[0] - reach} {point[1]}\n"
                              f"point {point[0] + reach} {point[1]}\n")
        out.write("end\n")
    out.close()
    print(f"landing export: {len(nets)} nets, {vias} held VIA12s, "
          f"{router_vias} VIA12s of the router, {len(outside)} of them reaching past their pin")
    # a violation at a pin held inside moves that pin to its next landing; any other fails
    moved = []
    report = open(env("B0_LANDING_DRC")).read()
    for found in re.finditer(r"violation type: (\S+)\s+srcs: (.*)\s+bbox = \(([-\d.]+), ([-\d.]+)\) - "
                             r"\(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", report):
        box = [round(float(found.group(index)) * 1000) for index in (3, 4, 5, 6)]
        near = [entry for entry in data["landings"] if entry["kind"] == "inside"
                and any(overlaps(held, (box[0] - 60, box[1] - 60, box[2] + 60, box[3] + 60)) for held in entry["boxes"])]
        if not near:
            fail(f"violation {found.group(1)} at {box} on {found.group(7)} is at no pin held inside")
        for entry in near:
            pin = f"{plain(entry['inst'])}/{entry['pin']}"
            if pin not in moved:
                moved.append(pin)
    if report.count("violation type:") != len(re.findall(r"violation type:.*\n\s+srcs:.*\n\s+bbox", report)):
        fail(f"unread violations in {env('B0_LANDING_DRC')}")
    with open(env("B0_LANDING_PAST"), "w") as handle:
        for pin in outside:
            print(f"  past the pin: {pin}")
            handle.write(f"{pin} 1\n")
        for pin in moved:
            print(f"  violation at the held landing of {pin}: next landing")
            handle.write(f"{pin} 1\n")


def main():
    step = env("B0_LANDING_STEP")
    if step == "prepare":
        prepare()
    elif step == "export":
        export()
    else:
        fail(f"unknown step {step}")


main()
