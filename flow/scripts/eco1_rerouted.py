# Nets that the ECO 1 routing changed although the ECO did not touch them
# Usage: python3 eco1_rerouted.py START.def ROUTED.def TOUCHED.txt EXCLUDED.txt
#
# Wiring is compared as a set of routing statements, so that a net written
# in another order counts as unchanged. For every other net that changed,
# a box 10 um around each changed statement is added to EXCLUDED.txt, where
# the next round of eco1.tcl places no new cell. Exit status 0: only touched
# nets changed; 1: others changed too; 2: a file could not be read.

import re
import sys

start_path, routed_path, touched_path, excluded_path = sys.argv[1:5]
reach = 10000


def wiring(path):
    with open(path) as stream:
        text = stream.read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    nets = {}
    for chunk in text[start:end].split("\n    - ")[1:]:
        name = chunk.split(None, 1)[0].replace("\\", "")
        routed = chunk.find("+ ROUTED")
        statements = re.split(r"\+ ROUTED |\n\s+NEW ", chunk[routed:].split(";")[0]) if routed >= 0 else []
        nets[name] = frozenset(" ".join(statement.split()) for statement in statements if statement.strip())
    if not nets:
        print("eco1_rerouted: no nets in %s" % path, file=sys.stderr)
        sys.exit(2)
    return nets


before = wiring(start_path)
after = wiring(routed_path)
with open(touched_path) as stream:
    touched = {line.strip().replace("\\", "") for line in stream if line.strip()}

changed = sorted(name for name in after if name not in touched and before.get(name) != after[name])
point = re.compile(r"\( (-?\d+) (-?\d+)")
with open(excluded_path, "a") as stream:
    for name in changed:
        for statement in before.get(name, frozenset()) ^ after[name]:
            match = point.search(statement)
            if match:
                x, y = int(match.group(1)), int(match.group(2))
                stream.write("%d %d %d %d\n" % (x - reach, y - reach, x + reach, y + reach))
print("eco1_rerouted: %d nets changed, %d of them not touched by the ECO%s" % (
    len([name for name in after if before.get(name) != after[name]]), len(changed),
    (": " + " ".join(changed)) if changed else ""))
sys.exit(1 if changed else 0)
