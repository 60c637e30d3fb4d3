import sys

# widens the middle m7 strip of the abstract's obstructions over the next reserved track
source, target = sys.argv[1:]
lines = open(source).read().split("\n")
layer_line = next(number for number, line in enumerate(lines) if line.strip().startswith("LAYER M7 DESIGNRULEWIDTH"))
strips = layer_line + 1
while lines[strips].strip().startswith("RECT"):
    strips += 1
middle = (layer_line + 1 + strips) // 2
words = lines[middle].split()
x_high = float(words[3]) + 0.1
lines[middle] = f"     RECT  {words[1]} {words[2]} {x_high:.3f} {words[4]} ;"
open(target, "w").write("\n".join(lines))
print(f"widened the M7 strip at x {words[1]} um to {x_high:.3f} um")
