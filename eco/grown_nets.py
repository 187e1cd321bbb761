# Nets that an ECO's routing made longer, for revision B's second routing pass
# usage: openroad -python -exit -no_init eco/grown_nets.py BASE_DATABASE ROUTED_DATABASE NET_LIST OUTPUT [GROWTH]
#
# The router takes a few of the nets that an ECO routes anew round a crowded channel (run closure-eco-3's B database:
# _043768_ from 413 to 1,428 um, u_fit.symbol_angle[3] from 757 to 1,457 um), which the ECO session, estimating them
# from their pins, cannot see. Of the nets in NET_LIST, OUTPUT lists those routed in ROUTED_DATABASE more than GROWTH
# (1.3) times their length in BASE_DATABASE, and those that BASE_DATABASE lacks (nets that the ECO made), one a line.
# Whether such a net is detoured, and where its repeaters go, flow/detour_repeaters.py decides.
import sys

import odb


def fail(message):
    print(f"grown_nets: FAIL {message}")
    sys.exit(1)


def open_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"{path} holds no design")
    return db.getChip().getBlock()


def main():
    if len(sys.argv) < 5:
        fail("usage: BASE_DATABASE ROUTED_DATABASE NET_LIST OUTPUT [GROWTH]")
    base_path, routed_path, net_list, output = sys.argv[1:5]
    growth = float(sys.argv[5]) if len(sys.argv) > 5 else 1.3
    base = open_block(base_path)
    routed = open_block(routed_path)
    dbu = routed.getDbUnitsPerMicron()
    with open(net_list) as names:
        wanted = [line.strip() for line in names if line.strip()]
    grown = []
    for name in wanted:
        net = routed.findNet(name)
        if net is None:
            fail(f"{name} is not in {routed_path}")
        wire = net.getWire()
        if wire is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        length = wire.getLength() / dbu
        # the ECO sessions give escaped hierarchy dividers a plain slash (flow/eco_common.tcl, maa_plain_names)
        old = base.findNet(name) or base.findNet(name.replace("/", "\\/"))
        old_wire = old.getWire() if old is not None else None
        if old_wire is None:
            grown.append(name)
            print(f"grown_nets: {name}: {length:.0f} um routed, not routed before")
            continue
        old_length = old_wire.getLength() / dbu
        if length > growth * old_length:
            grown.append(name)
            print(f"grown_nets: {name}: {old_length:.0f} um before, {length:.0f} um now")
    with open(output, "w") as out:
        out.write("".join(f"{name}\n" for name in grown))
    print(f"grown_nets: {len(grown)} of {len(wanted)} nets longer than {growth} times before, or new")


main()
