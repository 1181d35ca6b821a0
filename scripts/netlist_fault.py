# Netlist fault for the equivalence check

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("copy")
where = parser.add_mutually_exclusive_group(required=True)
where.add_argument("--port", help="an output port")
where.add_argument("--pin", help="INSTANCE/PIN of a partition or macro")
args = parser.parse_args()

with open(args.netlist) as source:
    text = source.read()

# Find the net of the port or pin
if args.port:
    net = args.port
else:
    instance, pin = args.pin.rsplit("/", 1)
    block = re.search(r"^ \S+ " + re.escape(instance) + r" \((.*?)\);$", text, re.M | re.S)
    if not block:
        sys.exit(f"netlist_fault: no instance {instance} in {args.netlist}")
    connection = re.search(r"\." + re.escape(pin) + r"\(([^(){},]+)\)", block.group(1))
    if not connection:
        sys.exit(f"netlist_fault: {instance} has no one-bit pin {pin}")
    net = connection.group(1)

# Make the buffer that drives it an inverter, which has the same pins
driver = re.search(r"^ (BUFx\w+_ASAP7_75t_S?L) (\S+) \(\.A\([^()]+\),\n\s+\.Y\(" + re.escape(net) + r"\)\);$", text, re.M)
if not driver:
    sys.exit(f"netlist_fault: no buffer drives {net}")
print(f"netlist_fault: {driver.group(2)} ({driver.group(1)}) on {net} made INVx1_ASAP7_75t_L")
with open(args.copy, "w") as copy:
    copy.write(text[:driver.start(1)] + "INVx1_ASAP7_75t_L" + text[driver.end(1):])
