import re
import sys

# writes a copy of a placed DEF in which one macro of the north row is turned by 90 degrees
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
text, count = re.subn(r"(- u_core/u_spec_u/u_macro \S+ \+ FIXED \( -?\d+ -?\d+ \) )N ;", r"\1E ;", text)
if count != 1:
    sys.exit("u_spec_u macro not found")
open(target, "w").write(text)
