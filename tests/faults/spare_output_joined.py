"""Deliberate test bug: join the output of spare_c07_nand2_1 to the net of u_regs.run's Q in a
routed DEF, in place."""
import re
import sys

path = sys.argv[1]
text = open(path).read()
nets = text.index("\nNETS ")
component = re.search(r"^\s*- (u_regs\.run\$\S*) ", text, re.M)
if not component:
    sys.exit(f"{path}: no u_regs.run flop")
flop = re.escape(component.group(1))
net = re.compile(r"^(\s*- \S+)((?:(?!^\s*- )[\s\S])*?\( " + flop + r" Q \))", re.M)
text, count = net.subn(lambda match: f"{match.group(1)} ( spare_c07_nand2_1 Y ){match.group(2)}",
                       text[nets:], count=1)
if count != 1:
    sys.exit(f"{path}: the net of u_regs.run's Q was not found")
text = open(path).read()[:nets] + text
open(path, "w").write(text)
