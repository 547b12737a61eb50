#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy of a BSDL file with the ports of two boundary cells swapped.")
parser.add_argument("bsdl")
parser.add_argument("output")
parser.add_argument("--cells", type=int, nargs=2, default=[46, 47])
arguments = parser.parse_args()

text = open(arguments.bsdl).read()
first, second = arguments.cells
cell = re.compile(r'"\s*(\d+) \((BC_\d+), ([^,]+),')
ports = {int(match.group(1)): match.group(3) for match in cell.finditer(text)}
if first not in ports or second not in ports:
    sys.exit(f"bsdl_swap: cells {first} and {second} are not both in {arguments.bsdl}")


def swap(match):
    number = int(match.group(1))
    if number not in (first, second):
        return match.group(0)
    other = ports[second if number == first else first]
    return match.group(0).replace(f", {ports[number]},", f", {other},")


with open(arguments.output, "w") as handle:
    handle.write(cell.sub(swap, text))
print(f"cell {first} now names {ports[second]}, cell {second} names {ports[first]}")
