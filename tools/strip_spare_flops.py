#!/usr/bin/env python3
"""Copy a netlist for the layout proof without the spare flops that no fix has taken."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# a free spare flop still has D on its island's tie; its Q reaches only the next SCD pin
instance = re.compile(r"^ (\S+) (spare_\d+_flop_\d+) \((.*?)\);\n", re.M | re.S)
removed = []
ties = []


def strip(match):
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
    if not re.fullmatch(r"spare_\d+_low_\d+", pins.get("D", "")):
        return match.group(0)
    if "Q" not in pins:
        sys.exit(f"{match.group(2)}: spare flop without a Q net")
    removed.append(match.group(2))
    ties.append(f" assign {pins['Q']} = 1'b0;\n")
    return ""


text = instance.sub(strip, text)
if not removed:
    sys.exit(f"{source}: no free spare flop found")
end = text.rfind("endmodule")
if end < 0:
    sys.exit(f"{source}: no endmodule")
text = text[:end] + "".join(ties) + text[end:]
open(target, "w").write(text)
print(f"{len(removed)} free spare flops left out of {target}")
