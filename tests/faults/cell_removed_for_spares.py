"""Deliberate test bug: take out the logic cell nearest to spare_c07_nand2_1, as if to make room
for the cluster, from a routed DEF, in place."""
import re
import sys

path = sys.argv[1]
text = open(path).read()
place = re.compile(r"^\s*- (\S+) (\S+) \+ (?:SOURCE \w+ \+ )?PLACED \( (-?\d+) (-?\d+) \) \S+ ;\n", re.M)
cells = list(place.finditer(text))
spare = [match for match in cells if match.group(1) == "spare_c07_nand2_1"]
if len(spare) != 1:
    sys.exit(f"{path}: spare_c07_nand2_1 found {len(spare)} times")
x, y = int(spare[0].group(3)), int(spare[0].group(4))
logic = [match for match in cells if not re.match(r"sg13g2_(fill|decap)_", match.group(2))
         and not match.group(1).startswith("spare_") and match.group(2).startswith("sg13g2_")]
nearest = min(logic, key=lambda match: abs(int(match.group(3)) - x) + abs(int(match.group(4)) - y))
name = nearest.group(1)
text = text[:nearest.start()] + text[nearest.end():]
text = re.sub(r"^COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match.group(1)) - 1} ;", text,
              count=1, flags=re.M)
text, count = re.subn(r" \( " + re.escape(name) + r" \S+ \)", "", text)
open(path, "w").write(text)
print(f"{path}: took out {name} ({nearest.group(2)}) and {count} of its pins")
