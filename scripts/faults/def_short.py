import re
import sys

# copies the first plain M2 segment of one routed net into the routing of the next
# routed net of the DEF, so that the two touch, and lists the second net
source, target, listing = sys.argv[1:]
text = open(source).read()
start = text.index("\nNETS ")
end = text.index("\nEND NETS")
entries = text[start:end].split(";\n")
donor = receiver = None
for number, entry in enumerate(entries):
    if "+ ROUTED" not in entry:
        continue
    if donor is None:
        match = re.search(r"NEW M2 \( -?\d+ -?\d+ \) \( [-\d*]+ [-\d*]+ \)(?=\s*\n)", entry)
        if match:
            donor, segment = number, match.group(0)
    elif receiver is None:
        receiver = number
        break
if donor is None or receiver is None:
    raise SystemExit("def_short fault: no two routed nets found")
entries[receiver] = entries[receiver].rstrip() + "\n      " + segment + " "
open(target, "w").write(text[:start] + ";\n".join(entries) + text[end:])
name = entries[receiver].strip().split()[1]
open(listing, "w").write(name + "\n")
print(f"copied {segment} of {entries[donor].strip().split()[1]} into {name}")
