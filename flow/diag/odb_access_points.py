# Diagnostic dump of what a routed database keeps beside the layout, used to find why two
# builds of the same stage give databases that differ in bytes while their DEF is equal.
#
#   openroad -python -exit flow/diag/odb_access_points.py STAGE.odb OUT
#
# writes OUT.canon  every pin access point (owner, x, y, layer) sorted, then each
#                   instance pin's preferred access points, in instance-pin order
#        OUT.order  the access points in database order with their object ids
#        OUT.guides the global routing guides
# Two builds compare with cmp: equal .canon and .guides with a different .order means
# the databases hold the same access points under other ids.
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
out = sys.argv[2]


def point(ap):
    p = ap.getPoint()
    if isinstance(p, list):
        return p[0], p[1]
    return p.getX(), p.getY()


def text(ap):
    mpin = ap.getMPin()
    if mpin:
        owner = "%s/%s" % (mpin.getMaster().getName(), mpin.getMTerm().getName())
    else:
        owner = "port/" + ap.getBPin().getBTerm().getName()
    x, y = point(ap)
    return "%s %d,%d %s" % (owner, x, y, ap.getLayer().getName())


aps = list(block.getAccessPoints())
with open(out + ".canon", "w") as f:
    for line in sorted(text(ap) for ap in aps):
        f.write(line + "\n")
    for iterm in block.getITerms():
        pref = sorted(text(ap) for ap in iterm.getPrefAccessPoints())
        f.write("pin %s/%s %s\n" % (iterm.getInst().getName(), iterm.getMTerm().getName(), " | ".join(pref)))
with open(out + ".order", "w") as f:
    for ap in aps:
        f.write("%d %s\n" % (ap.getId(), text(ap)))
block.writeGuides(out + ".guides")
print("access points %d" % len(aps))
