import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# names behind the name map
names = dict(re.findall(r"^(\*\d+) (\S+)$", text.split("*PORTS")[0], re.M))
unit = re.search(r"^\*R_UNIT (\S+) (OHM|KOHM)$", text, re.M)
ohms = float(unit.group(1)) * (1000.0 if unit.group(2) == "KOHM" else 1.0)

# Each resistor of the top net from the hub's bank request to lane 0 is set
# to 1 Mohm, which delays the net by nanoseconds.
def lengthen(match):
    block = match.group(0)
    pins = re.findall(r"^\*I (\S+) ", block, re.M)
    if not any(re.sub(r"^(\*\d+)", lambda m: names.get(m.group(1), m.group(1)), pin) == "u_lane0:bank_req" for pin in pins):
        return block
    lengthen.count += 1
    head, res = block.split("*RES", 1)
    res = re.sub(r"^(\d+ \S+ \S+ )\S+", lambda m: m.group(1) + repr(1e6 / ohms), res, flags=re.M)
    return head + "*RES" + res

lengthen.count = 0
text = re.sub(r"^\*D_NET .*?^\*END$", lengthen, text, flags=re.M | re.S)
if lengthen.count != 1:
    sys.exit(f"{lengthen.count} nets reach u_lane0:bank_req in {source}")
open(target, "w").write(text)
