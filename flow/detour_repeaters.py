# Repeater points along the routed wires of detoured nets, for the ECO sessions
# usage: openroad -python -exit -no_init flow/detour_repeaters.py DATABASE NET_LIST OUTPUT [STEP_UM] [RATIO]
#
# The global router takes some nets round the memory strips, up to five times their pins' half perimeter, and takes
# them the same way again when an ECO routes them anew. An ECO session estimates such a net from its pins, so we
# walk the old wire instead and put repeaters on it, one every STEP_UM (600) along the path to the farthest load,
# or one at the driver where the path is shorter. Loads within 400 um of the driver stay on it. OUTPUT sets
# ::maa_detours to {net length_um hpwl_um {{x y} ...} {{inst mterm repeater} ...}}, points in database units.
import heapq
import math
import sys

import odb

NEAR_UM = 400.0


def fail(message):
    print(f"detour_repeaters: FAIL {message}")
    sys.exit(1)


def wire_graph(wire, dbu):
    """Nodes are (x, y) points, layers merged (a via joins its two ends); edges are the path segments, split where
    another segment's end lies on them (the router starts a branch inside a segment)."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    segments = []
    nodes = set()
    pin_nodes = {}
    previous = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                  odb.dbWireDecoder.VWIRE):
            previous = None
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()
            node = (point[0], point[1])
            nodes.add(node)
            if previous is not None and previous != node:
                segments.append((previous, node))
            previous = node
        elif op == odb.dbWireDecoder.ITERM and previous is not None:
            term = decoder.getITerm()
            pin_nodes[(term.getInst().getName(), term.getMTerm().getName())] = previous
    edges = {node: {} for node in nodes}
    for a, b in segments:
        if a[0] == b[0]:
            low, high = sorted((a[1], b[1]))
            inside = sorted((n for n in nodes if n[0] == a[0] and low <= n[1] <= high), key=lambda n: n[1])
        else:
            low, high = sorted((a[0], b[0]))
            inside = sorted((n for n in nodes if n[1] == a[1] and low <= n[0] <= high), key=lambda n: n[0])
        for p, q in zip(inside, inside[1:]):
            length = abs(q[0] - p[0]) + abs(q[1] - p[1])
            edges[p][q] = length
            edges[q][p] = length
    # pieces that meet through a pin shape or a via's enclosure rather than at a point: join each to the nearest
    # point of the rest, largest gap reported by the caller
    gap = 0
    while True:
        seen = {next(iter(edges))}
        stack = list(seen)
        while stack:
            for other in edges[stack.pop()]:
                if other not in seen:
                    seen.add(other)
                    stack.append(other)
        if len(seen) == len(edges):
            break
        rest = [n for n in edges if n not in seen]
        length, p, q = min((abs(p[0] - q[0]) + abs(p[1] - q[1]), p, q) for p in seen for q in rest)
        edges[p][q] = length
        edges[q][p] = length
        gap = max(gap, length)
    return edges, pin_nodes, gap / dbu


def nearest_node(edges, x, y):
    return min(edges, key=lambda node: abs(node[0] - x) + abs(node[1] - y))


def shortest(edges, start):
    distance = {start: 0}
    parent = {start: None}
    queue = [(0, start)]
    while queue:
        d, node = heapq.heappop(queue)
        if d > distance[node]:
            continue
        for other, length in edges[node].items():
            if d + length < distance.get(other, math.inf):
                distance[other] = d + length
                parent[other] = node
                heapq.heappush(queue, (d + length, other))
    return distance, parent


def point_at(path, target):
    """The point at distance TARGET along PATH, a list of nodes from the driver."""
    walked = 0
    for a, b in zip(path, path[1:]):
        length = abs(b[0] - a[0]) + abs(b[1] - a[1])
        if walked + length >= target and length > 0:
            t = (target - walked) / length
            return (round(a[0] + t * (b[0] - a[0])), round(a[1] + t * (b[1] - a[1])))
        walked += length
    return path[-1]


def main():
    if len(sys.argv) < 4:
        fail("usage: DATABASE NET_LIST OUTPUT [STEP_UM] [RATIO]")
    database, net_list, output = sys.argv[1:4]
    step_um = float(sys.argv[4]) if len(sys.argv) > 4 else 600.0
    ratio_limit = float(sys.argv[5]) if len(sys.argv) > 5 else 1.8
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    if db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"{database} holds no design")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    with open(net_list) as names:
        wanted = [line.strip() for line in names if line.strip()]
    entries = []
    for name in wanted:
        net = block.findNet(name)
        if net is None:
            # the ECO sessions give escaped hierarchy dividers a plain slash (flow/eco_common.tcl, maa_plain_names)
            net = block.findNet(name.replace("/", "\\/"))
        if net is None:
            print(f"detour_repeaters: {name}: no such net, left out")
            continue
        wire = net.getWire()
        driver = None
        loads = []
        for term in net.getITerms():
            if term.isOutputSignal():
                driver = term
            elif term.isInputSignal():
                loads.append(term)
        if wire is None or driver is None or not loads:
            print(f"detour_repeaters: {name}: no wire, no driving cell or no load, left out")
            continue
        box = net.getTermBBox()
        hpwl = (box.dx() + box.dy()) / dbu
        length = wire.getLength() / dbu
        if length <= 300 or length <= ratio_limit * max(hpwl, 1.0):
            print(f"detour_repeaters: {name}: {length:.0f} um routed, {hpwl:.0f} um half perimeter, not detoured")
            continue
        edges, pin_nodes, gap = wire_graph(wire, dbu)
        if not edges:
            fail(f"{name}: its wire gave no points")

        def node_of(term):
            key = (term.getInst().getName(), term.getMTerm().getName())
            if key in pin_nodes:
                return pin_nodes[key]
            ok, x, y = term.getAvgXY()
            if not ok:
                x, y = term.getInst().getLocation()
            return nearest_node(edges, x, y)

        start = node_of(driver)
        distance, parent = shortest(edges, start)
        far = []
        for term in loads:
            node = node_of(term)
            if node not in distance:
                fail(f"{name}: the wire does not join {term.getInst().getName()} to its driver")
            if distance[node] / dbu > NEAR_UM:
                far.append((distance[node], term, node))
        if not far:
            print(f"detour_repeaters: {name}: every load within {NEAR_UM:.0f} um of the driver along the wire")
            continue
        farthest = max(far, key=lambda entry: entry[0])
        path = [farthest[2]]
        while parent[path[-1]] is not None:
            path.append(parent[path[-1]])
        path.reverse()
        path_um = farthest[0] / dbu
        count = max(1, math.ceil(path_um / step_um) - 1)
        if path_um <= step_um:
            points = [start]
        else:
            points = [point_at(path, farthest[0] * k / (count + 1)) for k in range(1, count + 1)]
        assigned = []
        for _, term, _ in far:
            ok, x, y = term.getAvgXY()
            if not ok:
                x, y = term.getInst().getLocation()
            index = min(range(len(points)), key=lambda i: abs(points[i][0] - x) + abs(points[i][1] - y))
            assigned.append((term.getInst().getName(), term.getMTerm().getName(), index + 1))
        # a chain ends at the last repeater that drives a load
        points = points[:max(index for _, _, index in assigned)]
        # a chain ends at the last repeater that drives a load
        points = points[:max(index for _, _, index in assigned)]
        print(f"detour_repeaters: {name}: {length:.0f} um routed, {hpwl:.0f} um half perimeter, path to the"
              f" farthest load {path_um:.0f} um, {len(points)} repeaters for {len(far)} of {len(loads)} loads"
              f" (largest gap joined {gap:.2f} um)")
        entries.append((name, length, hpwl, points, assigned))
    with open(output, "w") as out:
        out.write("# written by flow/detour_repeaters.py\nset ::maa_detours {}\n")
        for name, length, hpwl, points, assigned in entries:
            point_text = " ".join(f"{{{x} {y}}}" for x, y in points)
            load_text = " ".join(f"{{{{{inst}}} {mterm} {index}}}" for inst, mterm, index in assigned)
            out.write(f"lappend ::maa_detours [list {{{name}}} {length:.0f} {hpwl:.0f} {{{point_text}}}"
                      f" {{{load_text}}}]\n")
    print(f"detour_repeaters: {len(entries)} of {len(wanted)} nets detoured")


main()
