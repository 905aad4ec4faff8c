# deliberate test fault: a netlist whose noise-unit clock gate has its enable tied high
"""usage: gate_enable_tie.py NETLIST_IN NETLIST_OUT"""

import re
import sys

if len(sys.argv) != 3:
    sys.exit(__doc__)
source, target = sys.argv[1:]
text = open(source).read()

cell = re.search(r"ICGx1_ASAP7_75t_\w+\s+\\u_noise\.u_clock_gate\.u_icg\s*\((.*?)\);", text, re.S)
if not cell:
    sys.exit(f"no noise-unit clock gate in {source}")
pin = re.search(r"\.ENA\((\\\S+ |[^()\s]+)\)", cell.group(1))
if not pin:
    sys.exit(f"the noise-unit clock gate in {source} has no ENA net")
start = cell.start(1) + pin.start(1)
text = text[:start] + "1'b1" + text[cell.start(1) + pin.end(1):]
print(f"fault: ENA of the noise-unit clock gate tied high, was net {pin.group(1).strip()}")

open(target, "w").write(text)
