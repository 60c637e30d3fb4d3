import re
import sys

# rewires the second input of the cell that drives the data input of the first register
# that the pattern names, in a copy of a database dump, to the net of its first input
source, target, pattern = sys.argv[1:]
lines = open(source).read().split("\n")
pins = [line.split("\t") for line in lines if line.startswith("pin\t")]
register = next((fields[1] for fields in pins if re.search(pattern, fields[1]) and fields[2] == "D"), None)
if register is None:
    raise SystemExit(f"anf_swap fault: no register matches {pattern}")
data = next(fields[3] for fields in pins if fields[1] == register and fields[2] == "D")
driver = next(fields[1] for fields in pins if fields[3] == data and fields[4] == "OUTPUT")
inputs = [fields for fields in pins if fields[1] == driver and fields[4] == "INPUT"]
if len(inputs) < 2:
    raise SystemExit(f"anf_swap fault: {driver} has fewer than two inputs")
old = "\t".join(inputs[1])
new = "\t".join(inputs[1][:3] + [inputs[0][3]] + inputs[1][4:])
lines[lines.index(old)] = new
open(target, "w").write("\n".join(lines))
print(f"{driver}/{inputs[1][2]} (drives {register}/D) moved from {inputs[1][3]} to {inputs[0][3]}")
