#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"break_scan_chain: {message}")


def chain_flops(path):
    flops = {}
    with open(path) as file:
        file.readline()
        for line in file:
            chain, position, instance = line.rstrip("\n").split("\t")
            flops[(int(chain), int(position))] = instance.replace("\\", "")
    return flops


# The netlist escapes every name that is not a plain identifier.
def instance_body(text, name):
    pattern = r"^\s*SDFH\w+\s+\\?" + re.escape(name) + r"\s+\((.*?)\);"
    found = list(re.finditer(pattern, text, re.MULTILINE | re.DOTALL))
    if len(found) != 1:
        fail(f"{len(found)} scan flops named {name}")
    return found[0]


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--chain", type=int, required=True)
parser.add_argument("--position", type=int, required=True)
source = parser.add_mutually_exclusive_group(required=True)
source.add_argument("--from-chain", nargs=2, type=int, metavar=("CHAIN", "POSITION"))
source.add_argument("--tie", choices=["0", "1"])
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

text = Path(arguments.netlist).read_text()
flops = chain_flops(arguments.chains)
target = (arguments.chain, arguments.position)
if target not in flops:
    fail(f"no flop {arguments.position} in chain {arguments.chain}")

if arguments.tie is not None:
    new_input = f"1'b{arguments.tie}"
    origin = f"a constant {arguments.tie}"
else:
    donor = tuple(arguments.from_chain)
    if donor not in flops or donor[0] == arguments.chain:
        fail(f"no flop {donor[1]} in another chain {donor[0]}")
    output = re.search(r"\.QN\(([^()]+)\)", instance_body(text, flops[donor]).group(1))
    if not output:
        fail(f"{flops[donor]} has no QN net")
    new_input = output.group(1).strip()
    origin = f"{new_input}, the output of flop {donor[1]} in chain {donor[0]}"

match = instance_body(text, flops[target])
body, count = re.subn(r"\.SI\([^()]*\)", f".SI({new_input})", match.group(1))
if count != 1:
    fail(f"{flops[target]} has {count} SI connections")
text = text[:match.start(1)] + body + text[match.end(1):]

out = Path(arguments.out)
out.parent.mkdir(parents=True, exist_ok=True)
out.write_text(text)
print(f"break_scan_chain: flop {arguments.position} of chain {arguments.chain} ({flops[target]}) takes SI from {origin}")
