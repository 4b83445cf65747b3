#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist and print chain, flop count and inversion parity.

chains.py NETLIST CHAINS [BLOCK CHAINS_FILE]: a chain that enters an instance of module
BLOCK at scan_in[k] takes the length and parity of that block's chain k from CHAINS_FILE
and leaves it at scan_out[k].
"""
import re
import sys
from collections import defaultdict

netlist = open(sys.argv[1]).read()
count = int(sys.argv[2])
block = sys.argv[3] if len(sys.argv) > 3 else None
block_chains = {}
if block:
    for line in open(sys.argv[4]):
        chain, length, parity = map(int, line.split())
        block_chains[chain] = (length, parity)

instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
pin = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")

# net to its loads, instance to its output nets
loads = defaultdict(list)
outputs = {}
for cell, name, body in instance.findall(netlist):
    if cell in ("module", "input", "output", "wire"):
        continue
    pins = {}
    for port, net in pin.findall(body):
        if net.startswith("{"):
            bits = [bit.strip() for bit in net.strip("{}").split(",")]
            for index, bit in enumerate(reversed(bits)):
                pins[f"{port}[{index}]"] = bit
        else:
            pins[port] = net
    if cell == block:
        outputs[name] = pins
        for port, net in pins.items():
            if port.startswith("scan_in["):
                loads[net].append((cell, name, port))
        continue
    for port, net in pins.items():
        if port in ("QN", "Y", "Q"):
            outputs[name] = net
        else:
            loads[net].append((cell, name, port))


# a flop's output can fan out through buffers and inverters to functional logic as well,
# so search that tree for the one next scan input
def next_stop(net, chain):
    found = []
    stack = [(net, 0)]
    while stack:
        net, inverted = stack.pop()
        if net == f"scan_out[{chain}]":
            found.append((None, None, inverted))
        for cell, name, port in loads[net]:
            if cell.startswith("SDFH") and port == "SI":
                found.append((name, None, inverted))
            elif cell == block:
                found.append((name, int(port[8:-1]), inverted))
            elif cell.startswith(("BUF", "HB")):
                stack.append((outputs[name], inverted))
            elif cell.startswith(("INV", "CKINV")):
                stack.append((outputs[name], inverted ^ 1))
    return found


result = 0
for chain in range(count):
    net = f"scan_in[{chain}]"
    flops = 0
    inversions = 0
    while True:
        found = next_stop(net, chain)
        if len(found) != 1:
            print(f"chain {chain}: {len(found)} scan stops after {net}", file=sys.stderr)
            result = 1
            break
        name, inner, inverted = found[0]
        inversions += inverted
        if name is None:
            print(chain, flops, inversions % 2)
            break
        if inner is None:
            flops += 1
            inversions += 1
            net = outputs[name]
        else:
            length, parity = block_chains[inner]
            flops += length
            inversions += parity
            net = outputs[name][f"scan_out[{inner}]"]
sys.exit(result)
