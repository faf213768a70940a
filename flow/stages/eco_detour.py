# Routed length over half-perimeter of the nets that an ECO round's new cells
# drive, for the wire estimate of the next round (flow/stages/eco.tcl).
# Prints the largest ratio over the nets of 20 um and more, and how many
# there were, since one detoured net over the limit fails the level.
import os
import re
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["ECO_DATABASE"])
block = database.getChip().getBlock()
minimum = 20 * block.getDbUnitsPerMicron()

ratios = []
with open(os.environ["ECO_CHANGES"]) as changes:
    for line in changes:
        match = re.match(r"added (\S+) ", line)
        if not match:
            continue
        inst = block.findInst(match.group(1))
        if inst is None:
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if not iterm.isOutputSignal() or net is None or net.getWire() is None:
                continue
            points = [pin.getAvgXY()[1:] for pin in net.getITerms()]
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            half_perimeter = max(xs) - min(xs) + max(ys) - min(ys)
            if half_perimeter >= minimum:
                ratios.append(net.getWire().getLength() / half_perimeter)

if not ratios:
    sys.exit("eco detour: no net of 20 um or more behind the new cells in " + os.environ["ECO_CHANGES"])
print("eco detour: %.3f %d" % (max(ratios), len(ratios)))
