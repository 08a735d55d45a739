#!/usr/bin/env python3
"""Metal width, space and notch of a routed DEF, with the nets at each marker.

Each routing layer's wires, via metal and pin shapes (the cells' and the
bank's, from their LEF) are merged, and the merged metal is checked against
the layer's minimum width (M1.a, Mn.a, TM1.a, TM2.a) and its "space or
notch" value (M1.b, Mn.b, TM1.b, TM2.b) of the kit's rules, measured as the
kit's DRC deck measures them (euclidean). The space check covers gaps
between nets and notches and holes within one net. The wider spacings that
the kit asks of wide metal are not checked here, nor are shapes inside the
cells that their LEF does not show. A marker names the nets whose wires touch it.

    route_metal_check.py --def X.def --lef A.lef [--lef B.lef ...] --report R.tsv [--nets N.txt]
        [--markers CHECKER.rpt ...] [--window X1 Y1 X2 Y2]

With --markers it also reads reports of the router's checker and looks at
each place they mark: whether the layer's merged metal fills the marked box
and whether this check finds a fault within 0.1 um of it. A marked place
that is not metal all through, or has a fault near it, fails the run.

The report has one line a marker (layer, box in um, nets) and ends with a
count line. Exit 1 on any marker, on a marker that touches no routed net, and
on a DEF or LEF that does not read; the net list is written in every case.
Runs in a Python that has the klayout module.
"""
import argparse
import json
import re
import os
import sys

RULES = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json"
LAYERS = [("Metal1", "M1"), ("Metal2", "Mn"), ("Metal3", "Mn"), ("Metal4", "Mn"),
          ("Metal5", "Mn"), ("TopMetal1", "TM1"), ("TopMetal2", "TM2")]
BORDER = 5.0  # um, more than any width or space checked


def metal(top, layers, window):
    """The merged metal of some layers, cut to a window."""
    import klayout.db as kdb
    region = kdb.Region()
    for li in layers:
        region.insert(top.begin_shapes_rec_overlapping(li, window))
    return (region & kdb.Region(window)).merged()


MARKER = re.compile(r"violation type: (.+?)\s*\n\s*srcs: (.*?)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - "
                    r"\(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")


def look_at_markers(files, top, index, dbu, own):
    """Each place that the router's checker marked: is it metal all through,
    and does this check find a fault within 0.1 um of it?"""
    import klayout.db as kdb
    lines = []
    places = 0
    unsound = 0
    for path in files:
        if not os.path.isfile(path):
            sys.exit(f"metal: missing marker report {path}")
        text = open(path).read()
        found = MARKER.findall(text)
        if len(found) != text.count("violation type:"):
            sys.exit(f"metal: {path} has {text.count('violation type:')} markers, {len(found)} read")
        for kind, sources, x1, y1, x2, y2, layer in found:
            places += 1
            box = kdb.DBox(float(x1), float(y1), float(x2), float(y2)).to_itype(dbu)
            if layer not in index:
                sys.exit(f"metal: {path} marks layer {layer}, which the DEF does not have")
            layers = [index[layer]] + ([index[layer + ".PIN"]] if layer + ".PIN" in index else [])
            region = metal(top, layers, box.enlarged(round(BORDER / dbu), round(BORDER / dbu)))
            solid = (kdb.Region(box) - region).is_empty()
            near = [o for o in own if o[0] == layer and o[1].enlarged(round(0.1 / dbu), round(0.1 / dbu)).overlaps(box)]
            sound = solid and not near
            unsound += not sound
            lines.append(f"{os.path.basename(path)}\t{kind}\t{layer}\t{box.left * dbu:.3f} {box.bottom * dbu:.3f} "
                         f"{box.right * dbu:.3f} {box.top * dbu:.3f}\t{'metal all through' if solid else 'NOT all metal'}"
                         f"\t{len(near)} faults of this check near it\t{sources.strip()}")
    return lines, places, unsound


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--nets")
    parser.add_argument("--tile", type=float, default=100.0, help="tile size in um")
    parser.add_argument("--markers", nargs="+", default=[],
                        help="reports of the router's checker whose marked places are looked at")
    parser.add_argument("--window", type=float, nargs=4, metavar=("X1", "Y1", "X2", "Y2"),
                        help="check only this part of the die (um)")
    args = parser.parse_args()

    try:
        import klayout.db as kdb
    except ImportError:
        sys.exit("metal: this Python has no klayout module (run it with $PYTHON_EXE)")
    pdk = os.environ.get("PDK_ROOT")
    if not pdk or not os.path.isfile(os.path.join(pdk, RULES)):
        sys.exit("metal: the kit's rule values are missing (PDK_ROOT)")
    rules = json.load(open(os.path.join(pdk, RULES)))["drc_rules"]
    for path in [args.def_file] + args.lef:
        if not os.path.isfile(path):
            sys.exit(f"metal: missing input {path}")

    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    config.produce_net_names = True
    config.net_property_name = "net"
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1  # macros from their LEF: pins and obstructions
    options.lefdef_config = config
    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    dbu = layout.dbu

    index = {}
    for li in layout.layer_indexes():
        index[layout.get_info(li).name] = li

    lines = []
    own = []
    nets = set()
    unmapped = 0
    checked = []
    for layer, rule in LAYERS:
        if layer not in index:
            sys.exit(f"metal: the DEF has no {layer} shapes; it was not read as a routed layout")
        width = float(rules[rule + "_a"])
        space = float(rules[rule + "_b"])
        # in tiles, each read with a border wider than any rule, keeping the
        # markers whose centre lies in the tile itself (the supply mesh merges
        # into polygons as large as the die)
        found_pairs = []
        merged_count = 0
        layers = [index[layer]] + ([index[layer + ".PIN"]] if layer + ".PIN" in index else [])
        die = top.bbox()
        if args.window:
            die = die & kdb.DBox(*args.window).to_itype(dbu)
        step = round(args.tile / dbu)
        border = round(BORDER / dbu)
        for x in range(die.left, die.right, step):
            for y in range(die.bottom, die.top, step):
                tile = kdb.Box(x, y, min(x + step, die.right), min(y + step, die.top))
                region = metal(top, layers, tile.enlarged(border, border))
                merged_count += region.count()
                for kind, pairs in (("width", region.width_check(round(width / dbu), False, kdb.Metrics.Euclidian)),
                                    ("space", region.space_check(round(space / dbu), False, kdb.Metrics.Euclidian))):
                    for pair in pairs.each():
                        if tile.contains(pair.bbox().center()):
                            found_pairs.append((kind, pair))
        checked.append(f"{layer} width {width} space {space}")
        print(f"{layer}: {merged_count} merged polygons in tiles, {len(found_pairs)} markers", flush=True)
        for kind, pair in found_pairs:
            own.append((layer, pair.bbox()))
            box = pair.bbox().enlarged(1, 1)
            found = set()
            shapes = top.begin_shapes_rec_touching(index[layer], box)
            shapes.max_depth = 0
            while not shapes.at_end():
                shape = shapes.shape()
                name = shape.property("net")
                if name is not None:
                    found.add(str(name))
                shapes.next()
            if not found:
                unmapped += 1
            nets |= found
            b = pair.bbox()
            lines.append(f"{layer}\t{kind}\t{b.left * dbu:.3f} {b.bottom * dbu:.3f} {b.right * dbu:.3f} {b.top * dbu:.3f}"
                         f"\t{pair.distance() * dbu:.3f}\t{' '.join(sorted(found)) or '(no routed net)'}")

    marked, places, unsound = look_at_markers(args.markers, top, index, dbu, own)
    with open(args.report, "w") as out:
        out.write("# layer\tcheck\tbox (um)\tmeasured (um)\tnets\n")
        for line in lines:
            out.write(line + "\n")
        if args.markers:
            out.write("# places marked by the router's checker: report, kind, layer, box (um), metal, faults near, sources\n")
            for line in marked:
                out.write(line + "\n")
            out.write(f"# {places} marked places read from {len(args.markers)} reports: {places - unsound} are metal "
                      f"all through with no fault of this check within 0.1 um, {unsound} are not\n")
        out.write(f"# {len(lines)} markers on {len(nets)} nets; checked {', '.join(checked)}"
                  f"{'; only in the window ' + ' '.join(map(str, args.window)) + ' um' if args.window else ''}\n")
    if args.nets:
        with open(args.nets, "w") as out:
            for name in sorted(nets):
                out.write(name + "\n")
    for line in lines[:20]:
        print(line)
    if len(lines) > 20:
        print(f"... {len(lines) - 20} more in {args.report}")
    if args.markers:
        print(f"{places} places marked by the router's checker in {len(args.markers)} reports: "
              f"{places - unsound} are metal all through with no fault of this check within 0.1 um, {unsound} are not")
    if unsound:
        print(f"METAL FAIL: {unsound} places marked by the router's checker are not sound here")
        return 1
    if unmapped:
        print(f"METAL FAIL: {unmapped} markers touch no routed net")
        return 1
    if lines:
        print(f"METAL FAIL: {len(lines)} markers on {len(nets)} nets")
        return 1
    print(f"METAL PASS: no width, space or notch marker; checked {', '.join(checked)}"
          f"{'; only in the window ' + ' '.join(map(str, args.window)) + ' um' if args.window else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
