import re
import sys

# writes a copy of a DEF in which a buffer stands between one macro address pin and its compaction input,
# as hold repair would place it on the pin's branch alone
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pattern = r"( \( u_core/u_bank0_u/u_macro B_ADDR\[2\] \))"
net = re.search(r"^\s*-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*?)" + pattern, text, re.M)
if not net:
    sys.exit("u_bank0_u B_ADDR[2] not found")
text = text[:net.start(3)] + " ( u_core/u_bank0_u/hold_branch A )" + text[net.end(3):]
text = re.sub(r"^END NETS", "    - u_core/u_bank0_u/hold_branch_net ( u_core/u_bank0_u/hold_branch X )"
              " ( u_core/u_bank0_u/u_macro B_ADDR[2] ) + USE SIGNAL ;\nEND NETS", text, count=1, flags=re.M)
text = re.sub(r"^END COMPONENTS", "    - u_core/u_bank0_u/hold_branch sg13g2_buf_1 + PLACED ( 0 0 ) N ;\nEND COMPONENTS",
              text, count=1, flags=re.M)
open(target, "w").write(text)
