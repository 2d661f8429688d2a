#!/usr/bin/env python3
"""Write a copy of the ring_stop netlist in which one chain-head flop has its scan enable tied high.

The flop is the first on the chain from scan_in[BIT], found through buffers and hold
buffers, so in functional mode it takes the partition's scan input in place of D.
"""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--bit", type=int, default=0, help="scan_in bit whose chain head is changed")
args = parser.parse_args()

text = open(args.netlist).read()
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")

# Scan flops by SI net, and buffers by input net
fed_by = {}
buffers = {}
for match in INSTANCE.finditer(text):
    master, name, body = match.groups()
    pins = {pin: net.strip() for pin, net in PIN.findall(body)}
    if master.startswith("SDFH") and "SI" in pins:
        fed_by.setdefault(pins["SI"], []).append((name, match, pins))
    elif master.startswith(("BUF", "HB")) and "A" in pins and "Y" in pins:
        buffers.setdefault(pins["A"], []).append(pins["Y"])

pending = [f"scan_in[{args.bit}]"]
head = None
while pending and not head:
    net = pending.pop()
    if net in fed_by:
        head = fed_by[net][0]
    pending += buffers.get(net, [])
if not head:
    sys.exit(f"no scan flop reachable from scan_in[{args.bit}]")

name, match, pins = head
original = match.group(0)
changed = re.sub(r"\.SE\(\s*(\\\S+\s|[^()\s]+)\s*\)", ".SE(1'b1)", original)
if changed == original:
    sys.exit(f"{name} has no SE pin")
open(args.output, "w").write(text.replace(original, changed, 1))
print(f"tied: {name.lstrip(chr(92))} has SE tied high in place of {pins['SE']}, first on the chain from scan_in[{args.bit}]")
