# Wire edits on the routed top: the last routing violations mended by explicit routes
#
# Usage: openroad -python -exit flow/tile/route_fix.py IN.odb DRC.rpt OUT.odb
#
# The router's own ECO cannot serve the top: a detailed_route on the loaded,
# routed database counts some 1,700 violations in its first pass, with one
# net or 152 nets to route again, and three tries of the ECO stage stopped on
# DRT-1231 at pins of cells that it had not touched (tile-eco-13). The few
# violations that the flow's detailed route leaves are therefore mended here,
# each by a route written out below, in the notation of a DEF NETS section.
#
# The script reads the detailed route's violation report (DRC.rpt). With no
# violation in it, the database is written out unchanged. Otherwise every
# violation must be one that a fix below names, word for word as the router
# reported it (type, sources and box); a violation that no fix names stops
# the stage, since it needs a route of its own. Each edit of a fix names the
# route that it replaces, as the router wrote it. The script compares the
# net's wire with that route, statement by statement (a RECT patch's deltas
# are not read back and are compared by position only), and stops on any
# difference, so that an edit never lands on a database other than the one
# that it was written for. The sign-off's routing and DRC checks judge the
# result.
import sys

import odb

# net10119, a repeated net from wire10120 (east of the sweep) to wire11818
# (south of it). The router took it up the sweep's east edge on M3 on the
# track at x = 209.961 um, 18 nm from the sweep's obstruction (the M3 rule),
# and turned it east on M2 at y = 216.540 um: the M2 end of that VIA23 comes
# within 13 nm of the obstruction (M2 needs 18), the one violation left by
# the detailed route of make-signoff-4 (5_route_drc.rpt, Metal Spacing, bbox
# (209.934, 216.531) - (209.947, 216.549)). Any via on that track within the
# sweep's height meets the obstruction's M2 or M4 (M4 and M5 keep 72 nm from
# a shape as wide as the obstruction), so the net moves one track east, to
# x = 209.997 um, below the sweep's south edge (y = 186.048 um): a one-track
# M2 jog at y = 185.949 um, whose VIA23 at x = 209.961 um keeps 55 nm to the
# obstruction's corner, and the M2 turn at y = 216.540 um starts at
# x = 209.997 um, 49 nm from the obstruction. The new track was free from
# y = 186.269 um up; below that it held the one-track M3 jog of
# u_crossbar/net8523 (y = 185.877 to 186.255 um), which moves 2.628 um east,
# to the M3 track at x = 212.625 um, the first one free over that span with
# its M2 tracks free to it. Every new shape keeps at least the layer's
# minimum spacing to its neighbours on the adjacent tracks.
EDITS_SWEEP_EAST_EDGE = [
    {
        "net": "u_crossbar/net8523",
        "old": """
            ROUTED M3 ( 216837 185985 ) ( * 186183 )
            NEW M2 ( 216837 185985 ) ( 217557 * )
            NEW M2 ( 203985 182601 ) ( 204309 * )
            NEW M3 ( 204309 182601 ) ( * 182907 )
            NEW M2 ( 204309 182907 ) ( 204633 * )
            NEW M3 ( 204633 182907 ) ( * 185877 )
            NEW M3 ( 216405 186183 ) ( * 186255 )
            NEW M2 ( 216405 186183 ) ( 216837 * )
            NEW M3 ( 209997 185877 ) ( * 186255 )
            NEW M2 ( 204633 185877 ) ( 209997 * )
            NEW M2 ( 209997 186255 ) ( 216405 * )
            NEW M2 ( 216837 186183 ) VIA23
            NEW M2 ( 216837 185985 ) VIA23
            NEW M1 ( 217557 185985 ) VIA12
            NEW M1 ( 203985 182601 ) VIA12
            NEW M2 ( 204309 182601 ) VIA23
            NEW M2 ( 204309 182907 ) VIA23
            NEW M2 ( 204633 182907 ) VIA23
            NEW M2 ( 204633 185877 ) VIA23
            NEW M2 ( 216405 186255 ) VIA23
            NEW M2 ( 216405 186183 ) VIA23
            NEW M2 ( 209997 185877 ) VIA23
            NEW M2 ( 209997 186255 ) VIA23
        """,
        "new": """
            ROUTED M3 ( 216837 185985 ) ( * 186183 )
            NEW M2 ( 216837 185985 ) ( 217557 * )
            NEW M2 ( 203985 182601 ) ( 204309 * )
            NEW M3 ( 204309 182601 ) ( * 182907 )
            NEW M2 ( 204309 182907 ) ( 204633 * )
            NEW M3 ( 204633 182907 ) ( * 185877 )
            NEW M3 ( 216405 186183 ) ( * 186255 )
            NEW M2 ( 216405 186183 ) ( 216837 * )
            NEW M3 ( 212625 185877 ) ( * 186255 )
            NEW M2 ( 204633 185877 ) ( 212625 * )
            NEW M2 ( 212625 186255 ) ( 216405 * )
            NEW M2 ( 216837 186183 ) VIA23
            NEW M2 ( 216837 185985 ) VIA23
            NEW M1 ( 217557 185985 ) VIA12
            NEW M1 ( 203985 182601 ) VIA12
            NEW M2 ( 204309 182601 ) VIA23
            NEW M2 ( 204309 182907 ) VIA23
            NEW M2 ( 204633 182907 ) VIA23
            NEW M2 ( 204633 185877 ) VIA23
            NEW M2 ( 216405 186255 ) VIA23
            NEW M2 ( 216405 186183 ) VIA23
            NEW M2 ( 212625 185877 ) VIA23
            NEW M2 ( 212625 186255 ) VIA23
        """,
    },
    {
        "net": "net10119",
        "old": """
            ROUTED M5 ( 212652 226320 ) ( * 226332 )
            NEW M4 ( 212625 226332 ) ( 212652 * )
            NEW M3 ( 212625 226305 ) ( * 226332 )
            NEW M3 ( 158949 182940 ) ( * 182943 )
            NEW M4 ( 158949 182940 ) ( 158988 * )
            NEW M5 ( 158988 182940 ) ( * 185680 )
            NEW M5 ( 209868 185436 ) ( * 185680 )
            NEW M4 ( 209868 185436 ) ( 209961 * )
            NEW M3 ( 209961 185436 ) ( * 216540 )
            NEW M2 ( 209961 216540 ) ( 210033 * )
            NEW M4 ( 210033 216540 ) ( 210060 * )
            NEW M5 ( 210060 216540 ) ( * 226320 )
            NEW M6 ( 158988 185680 ) ( 209868 * )
            NEW M6 ( 210060 226320 ) ( 212652 * )
            NEW M5 ( 158988 185680 ) VIA56
            NEW M5 ( 212652 226320 ) VIA56
            NEW M4 ( 212652 226332 ) VIA45
            NEW M3 ( 212625 226332 ) VIA34
            NEW M1 ( 212625 226305 ) VIA12
            NEW M2 ( 212625 226305 ) VIA23
            NEW M1 ( 158949 182943 ) VIA12
            NEW M2 ( 158949 182943 ) VIA23
            NEW M3 ( 158949 182940 ) VIA34
            NEW M4 ( 158988 182940 ) VIA45
            NEW M5 ( 209868 185680 ) VIA56
            NEW M4 ( 209868 185436 ) VIA45
            NEW M3 ( 209961 185436 ) VIA34
            NEW M2 ( 209961 216540 ) VIA23
            NEW M2 ( 210033 216540 ) VIA23
            NEW M3 ( 210033 216540 ) VIA34
            NEW M4 ( 210060 216540 ) VIA45
            NEW M5 ( 210060 226320 ) VIA56
            NEW M5 ( 212652 226332 ) RECT ( -12 0 12 49 )
            NEW M4 ( 212652 226332 ) RECT ( 0 -12 37 12 )
            NEW M2 ( 212625 226305 ) RECT ( -23 -9 0 9 )
            NEW M2 ( 158949 182943 ) RECT ( -23 -9 0 9 )
            NEW M3 ( 158949 182943 ) RECT ( -9 0 9 20 )
            NEW M4 ( 158949 182940 ) RECT ( -25 -12 0 12 )
            NEW M3 ( 210033 216540 ) RECT ( -9 -20 9 0 )
            NEW M4 ( 210060 216540 ) RECT ( 0 -12 37 12 )
        """,
        "new": """
            ROUTED M5 ( 212652 226320 ) ( * 226332 )
            NEW M4 ( 212625 226332 ) ( 212652 * )
            NEW M3 ( 212625 226305 ) ( * 226332 )
            NEW M3 ( 158949 182940 ) ( * 182943 )
            NEW M4 ( 158949 182940 ) ( 158988 * )
            NEW M5 ( 158988 182940 ) ( * 185680 )
            NEW M5 ( 209868 185436 ) ( * 185680 )
            NEW M4 ( 209868 185436 ) ( 209961 * )
            NEW M3 ( 209961 185436 ) ( * 185949 )
            NEW M2 ( 209961 185949 ) ( 209997 * )
            NEW M3 ( 209997 185949 ) ( * 216540 )
            NEW M2 ( 209997 216540 ) ( 210033 * )
            NEW M4 ( 210033 216540 ) ( 210060 * )
            NEW M5 ( 210060 216540 ) ( * 226320 )
            NEW M6 ( 158988 185680 ) ( 209868 * )
            NEW M6 ( 210060 226320 ) ( 212652 * )
            NEW M5 ( 158988 185680 ) VIA56
            NEW M5 ( 212652 226320 ) VIA56
            NEW M4 ( 212652 226332 ) VIA45
            NEW M3 ( 212625 226332 ) VIA34
            NEW M1 ( 212625 226305 ) VIA12
            NEW M2 ( 212625 226305 ) VIA23
            NEW M1 ( 158949 182943 ) VIA12
            NEW M2 ( 158949 182943 ) VIA23
            NEW M3 ( 158949 182940 ) VIA34
            NEW M4 ( 158988 182940 ) VIA45
            NEW M5 ( 209868 185680 ) VIA56
            NEW M4 ( 209868 185436 ) VIA45
            NEW M3 ( 209961 185436 ) VIA34
            NEW M2 ( 209961 185949 ) VIA23
            NEW M2 ( 209997 185949 ) VIA23
            NEW M2 ( 209997 216540 ) VIA23
            NEW M2 ( 210033 216540 ) VIA23
            NEW M3 ( 210033 216540 ) VIA34
            NEW M4 ( 210060 216540 ) VIA45
            NEW M5 ( 210060 226320 ) VIA56
            NEW M5 ( 212652 226332 ) RECT ( -12 0 12 49 )
            NEW M4 ( 212652 226332 ) RECT ( 0 -12 37 12 )
            NEW M2 ( 212625 226305 ) RECT ( -23 -9 0 9 )
            NEW M2 ( 158949 182943 ) RECT ( -23 -9 0 9 )
            NEW M3 ( 158949 182943 ) RECT ( -9 0 9 20 )
            NEW M4 ( 158949 182940 ) RECT ( -25 -12 0 12 )
            NEW M3 ( 210033 216540 ) RECT ( -9 -20 9 0 )
            NEW M4 ( 210060 216540 ) RECT ( 0 -12 37 12 )
        """,
    },
]

# The violations that the detailed route of make-signoff-4 left, each with
# the edits that mend it
FIXES = [
    {
        "violation": (
            "Metal Spacing",
            "inst:u_sweep net:net10119",
            "(209.9340, 216.5310) - (209.9470, 216.5490) on Layer M2",
        ),
        "edits": EDITS_SWEEP_EAST_EDGE,
    },
]


def violations(path):
    """The report's violations as (type, sources, box), as the router wrote them."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise SystemExit(f"route_fix: cannot read the violation report {path}: {error}")
    found = []
    for number, line in enumerate(lines):
        text = line.strip()
        if not text:
            continue
        if text.startswith("violation type:"):
            found.append([text[len("violation type:"):].strip(), None, None])
        elif text.startswith("srcs:") and found and found[-1][1] is None:
            found[-1][1] = text[len("srcs:"):].strip()
        elif text.startswith("bbox =") and found and found[-1][2] is None:
            found[-1][2] = text[len("bbox ="):].strip()
        else:
            raise SystemExit(f"route_fix: {path} line {number + 1} is not read: '{text}'")
    for entry in found:
        if None in entry:
            raise SystemExit(f"route_fix: {path} holds an incomplete violation {entry}")
    return [tuple(entry) for entry in found]


def parse(text):
    """Statements of a DEF route: (layer, points, via, rect)."""
    statements = []
    for line in text.strip().splitlines():
        words = line.replace("(", " ( ").replace(")", " ) ").split()
        if words[0] not in ("ROUTED", "NEW"):
            raise SystemExit(f"route_fix: cannot read '{line.strip()}'")
        layer = words[1]
        points, via, rect = [], None, None
        i, x, y = 2, None, None
        while i < len(words):
            if words[i] == "(":
                if words[i + 3] != ")":
                    raise SystemExit(f"route_fix: cannot read '{line.strip()}'")
                x = x if words[i + 1] == "*" else int(words[i + 1])
                y = y if words[i + 2] == "*" else int(words[i + 2])
                points.append((x, y))
                i += 4
            elif words[i] == "RECT":
                rect = tuple(int(w) for w in words[i + 2:i + 6])
                if len(rect) != 4 or words[i + 6] != ")":
                    raise SystemExit(f"route_fix: cannot read '{line.strip()}'")
                i += 7
            elif words[i].startswith("VIA") and via is None:
                via = words[i]
                i += 1
            else:
                raise SystemExit(f"route_fix: cannot read '{line.strip()}'")
        statements.append((layer, points, via, rect))
    return statements


def decode(wire):
    """The wire's statements as the decoder reads them; RECT deltas as None."""
    names = {getattr(odb.dbWireDecoder, n): n for n in dir(odb.dbWireDecoder) if n.isupper()}
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    statements = []
    while True:
        op = names.get(decoder.next(), "?")
        if op == "END_DECODE":
            break
        if op == "PATH":
            if decoder.getWireType() != "ROUTED":
                raise SystemExit(f"route_fix: a path of type {decoder.getWireType()}")
            statements.append([decoder.getLayer().getName(), [], None, None])
        elif op == "POINT":
            statements[-1][1].append(tuple(decoder.getPoint()))
        elif op == "TECH_VIA":
            statements[-1][2] = decoder.getTechVia().getName()
        elif op == "RECT":
            statements[-1][3] = "RECT"
        else:
            raise SystemExit(f"route_fix: the wire holds a {op}, which this script does not compare")
    return [tuple(s) for s in statements]


def encode(block, wire, statements):
    tech = block.getDataBase().getTech()
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for layer_name, points, via_name, rect in statements:
        layer = tech.findLayer(layer_name)
        if layer is None:
            raise SystemExit(f"route_fix: no layer {layer_name}")
        encoder.newPath(layer, "ROUTED")
        for x, y in points:
            encoder.addPoint(x, y)
        if via_name is not None:
            via = tech.findVia(via_name)
            if via is None:
                raise SystemExit(f"route_fix: no via {via_name}")
            encoder.addTechVia(via)
        if rect is not None:
            encoder.addRect(*rect)
    encoder.end()


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: route_fix.py IN.odb DRC.rpt OUT.odb")
    left = violations(sys.argv[2])
    edits = []
    unmended = []
    for violation in left:
        fixes = [fix for fix in FIXES if fix["violation"] == violation]
        if not fixes:
            unmended.append(violation)
        for fix in fixes:
            edits.extend(fix["edits"])
    for violation in unmended:
        print(f"route_fix: no fix names the violation {violation}")
    if unmended:
        raise SystemExit(f"route_fix: {len(unmended)} of {len(left)} violations of the detailed route "
                         "have no fix here; no edit made")
    print(f"route_fix: {len(left)} violations in {sys.argv[2]}, {len(edits)} edits")
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    for edit in edits:
        net = block.findNet(edit["net"])
        if net is None or net.getWire() is None:
            raise SystemExit(f"route_fix: no routed net {edit['net']}")
        found = decode(net.getWire())
        expected = [(layer, points, via, None if rect is None else "RECT")
                     for layer, points, via, rect in parse(edit["old"])]
        if found != expected:
            for number, (a, b) in enumerate(zip(found, expected)):
                if a != b:
                    print(f"route_fix: {edit['net']} statement {number}: found {a}, expected {b}")
                    break
            raise SystemExit(f"route_fix: {edit['net']} is not routed as the edit expects "
                             f"({len(found)} statements, {len(expected)} expected); no edit made")
        odb.dbWire.destroy(net.getWire())
        encode(block, odb.dbWire.create(net), parse(edit["new"]))
        again = decode(net.getWire())
        wanted = [(layer, points, via, None if rect is None else "RECT")
                  for layer, points, via, rect in parse(edit["new"])]
        if again != wanted:
            raise SystemExit(f"route_fix: {edit['net']} reads back other than written")
        print(f"route_fix: {edit['net']} routed again by its explicit route, {len(wanted)} statements")
    if odb.write_db(db, sys.argv[3]) is False:
        raise SystemExit(f"route_fix: cannot write {sys.argv[3]}")


main()
