import re
import sys

# Prints the cells of a LEF with at least the given number of signal pins
# (every pin whose USE is neither POWER nor GROUND).
lef_path, least = sys.argv[1], int(sys.argv[2])
text = open(lef_path).read()
padded = []
for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
    signal_pins = 0
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", macro.group(2), re.S | re.M):
        use = re.search(r"^\s*USE\s+(\w+)", pin.group(2), re.M)
        if not use or use.group(1) not in ("POWER", "GROUND"):
            signal_pins += 1
    if signal_pins >= least:
        padded.append(macro.group(1))
if not padded:
    sys.exit(f"padding: no cell of {lef_path} has {least} or more signal pins")
print(" ".join(sorted(padded)))
