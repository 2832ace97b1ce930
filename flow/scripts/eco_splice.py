# An ECO's wiring copied from the scratch routing (eco_route.py) into the
# patched database, for ECO 1 and ECO 2
# Run by openroad -python. Environment: ECO_NAME, ECO_PATCHED, ECO_ROUTED,
# ECO_TOUCHED, ECO_OUTPUT. Each touched net's wire is decoded in the
# scratch database and encoded again on the net of the same name, with its
# pins and vias looked up by name.

import os
import sys

import odb


NAME = os.environ["ECO_NAME"]


def fail(message):
    print("%s_splice: error: %s" % (NAME, message))
    sys.exit(1)


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


patched_db, block = load(os.environ["ECO_PATCHED"])
routed_db, routed = load(os.environ["ECO_ROUTED"])
technology = block.getTech()
with open(os.environ["ECO_TOUCHED"]) as stream:
    touched = sorted(line.strip() for line in stream if line.strip())

Decoder = odb.dbWireDecoder
RECT_OPCODE = 14
copied = 0
for name in touched:
    source_net = routed.findNet(name)
    target_net = block.findNet(name)
    if source_net is None or target_net is None:
        fail("net %s is missing from one database" % name)
    if target_net.getWire() is not None:
        fail("net %s still has wiring in the patched database" % name)
    source = source_net.getWire()
    if source is None:
        continue
    wire = odb.dbWire_create(target_net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    decoder = Decoder()
    decoder.begin(source)
    junctions = {}
    last = None
    opcode = decoder.next()
    while opcode != Decoder.END_DECODE:
        if opcode == Decoder.PATH:
            layer = technology.findLayer(decoder.getLayer().getName())
            encoder.newPath(layer, decoder.getWireType())
        elif opcode in (Decoder.JUNCTION, Decoder.SHORT, Decoder.VWIRE):
            layer = technology.findLayer(decoder.getLayer().getName())
            start = junctions[decoder.getJunctionValue()]
            if opcode == Decoder.JUNCTION:
                encoder.newPath(start, decoder.getWireType())
            elif opcode == Decoder.SHORT:
                encoder.newPathShort(start, layer, decoder.getWireType())
            else:
                encoder.newPathVirtualWire(start, layer, decoder.getWireType())
        elif opcode == Decoder.POINT:
            x, y = decoder.getPoint()
            last = encoder.addPoint(x, y)
        elif opcode == Decoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            last = encoder.addPoint(x, y, extension)
        elif opcode == Decoder.TECH_VIA:
            via = technology.findVia(decoder.getTechVia().getName())
            if via is None:
                fail("no technology via %s" % decoder.getTechVia().getName())
            last = encoder.addTechVia(via)
        elif opcode == Decoder.VIA:
            via = block.findVia(decoder.getVia().getName())
            if via is None:
                fail("no block via %s in the patched database" % decoder.getVia().getName())
            last = encoder.addVia(via)
        elif opcode == Decoder.RECT:
            # getRect has no Python form, so the four offsets are read from
            # the wire's own data, where the junction id points at the
            # rectangle's opcode or its last operand
            index = decoder.getJunctionId()
            if source.getOpcode(index) & 0x1F != RECT_OPCODE:
                index -= 3
            if source.getOpcode(index) & 0x1F != RECT_OPCODE:
                fail("net %s: no rectangle at wire entry %d" % (name, decoder.getJunctionId()))
            encoder.addRect(*[source.getData(index + offset) for offset in range(4)])
        elif opcode == Decoder.ITERM:
            iterm = decoder.getITerm()
            instance = block.findInst(iterm.getInst().getName())
            encoder.addITerm(instance.findITerm(iterm.getMTerm().getName()))
        elif opcode == Decoder.BTERM:
            encoder.addBTerm(block.findBTerm(decoder.getBTerm().getName()))
        elif opcode == Decoder.RULE:
            fail("net %s has a non-default rule in the scratch routing" % name)
        if opcode in (Decoder.POINT, Decoder.POINT_EXT, Decoder.TECH_VIA, Decoder.VIA):
            junctions[decoder.getJunctionId()] = last
        opcode = decoder.next()
    encoder.end()
    copied += 1

odb.write_db(patched_db, os.environ["ECO_OUTPUT"])
print(NAME + "_splice: wiring of %d nets copied" % copied)
