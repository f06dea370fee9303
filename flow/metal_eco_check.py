import re
import sys

base_def, eco_def, changed_list = sys.argv[1:4]


# components and nets of a DEF, each entry as written
def read_def(path):
    sections = {"COMPONENTS": {}, "NETS": {}, "SPECIALNETS": {}}
    section = None
    entry = []
    with open(path) as handle:
        for line in handle:
            word = line.split(maxsplit=1)[0] if line.strip() else ""
            if word in sections:
                section = sections[word]
                continue
            if word == "END" and section is not None:
                section = None
                continue
            if section is None:
                continue
            entry.append(line.strip())
            if line.rstrip().endswith(";"):
                text = " ".join(entry)
                entry = []
                name = text.split()[1]
                section[name] = text
    return sections


def split_net(text):
    match = re.search(r"\s\+ (ROUTED|FIXED|COVER|NOSHIELD)\s", text)
    if match is None:
        return text.rstrip(" ;"), ""
    return text[:match.start()].rstrip(" ;"), text[match.start():]


base = read_def(base_def)
eco = read_def(eco_def)
with open(changed_list) as handle:
    changed = {line.strip() for line in handle if line.strip()}
changed |= {name.replace("[", "\\[").replace("]", "\\]") for name in changed}

faults = []
figures = {"cells_added": 0, "cells_removed": 0, "cells_moved": 0, "cells_resized": 0}
for name in set(base["COMPONENTS"]) | set(eco["COMPONENTS"]):
    before = base["COMPONENTS"].get(name)
    after = eco["COMPONENTS"].get(name)
    if before == after:
        continue
    if before is None:
        figures["cells_added"] += 1
        faults.append("added " + after)
    elif after is None:
        figures["cells_removed"] += 1
        faults.append("removed " + before)
    elif before.split()[2] != after.split()[2]:
        figures["cells_resized"] += 1
        faults.append("resized %s -> %s" % (before, after))
    else:
        figures["cells_moved"] += 1
        faults.append("moved %s -> %s" % (before, after))

rerouted = []
lost = []
for name in set(base["NETS"]) | set(eco["NETS"]):
    before = base["NETS"].get(name)
    after = eco["NETS"].get(name)
    if before == after or name in changed:
        continue
    if before is None or after is None:
        faults.append("net %s %s outside the change" % (name, "added" if before is None else "removed"))
        continue
    before_pins, before_wires = split_net(before)
    after_pins, after_wires = split_net(after)
    if before_pins != after_pins:
        faults.append("net %s changed its connections outside the change" % name)
    if before_wires and not after_wires:
        lost.append(name)
    elif before_wires != after_wires:
        rerouted.append(name)
if base["SPECIALNETS"] != eco["SPECIALNETS"]:
    faults.append("supply nets differ")

changed_rerouted = sum(1 for name in changed if name in eco["NETS"] and split_net(eco["NETS"][name])[1])
print(" ".join("%s %d" % item for item in figures.items()))
print("nets in the change %d, of them routed %d" % (len(changed & set(eco["NETS"]) | changed & set(base["NETS"])), changed_rerouted))
print("other nets with new wires %d: %s" % (len(rerouted), " ".join(sorted(rerouted)[:50])))
print("other nets that lost their wires %d: %s" % (len(lost), " ".join(sorted(lost)[:50])))
for fault in faults[:20]:
    print("FAULT " + fault)
if faults or lost:
    print("metal ECO check: FAIL")
    sys.exit(1)
print("metal ECO check: pass")
