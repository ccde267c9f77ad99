"""Deliberate test bug: move u_regs.run one site to the east in a routed DEF, in place."""
import re
import sys

path = sys.argv[1]
text = open(path).read()
pattern = re.compile(r"(- u_regs\.run\$\S* \S+ \+ (?:SOURCE \w+ \+ )?PLACED \( )(\d+) (\d+ \))")
text, count = pattern.subn(lambda match: f"{match.group(1)}{int(match.group(2)) + 480} {match.group(3)}", text)
if count != 1:
    sys.exit(f"{path}: u_regs.run found {count} times")
open(path, "w").write(text)
