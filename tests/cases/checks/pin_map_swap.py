#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy of a BSDL file with the pad numbers of two ports exchanged.")
parser.add_argument("bsdl")
parser.add_argument("output")
parser.add_argument("--ports", nargs=2, default=["car_re(0)", "car_re(1)"],
                    help="two port names as the pin map writes them, a vector element as name(index)")
arguments = parser.parse_args()

text = open(arguments.bsdl).read()
constant = re.search(r"^\s*constant\s+(\w+)\s*:\s*PIN_MAP_STRING\s*:=\s*\n((?:\s*\".*\"\s*[&;]\s*\n)+)", text, re.M)
if constant is None:
    sys.exit(f"pin_map_swap: no PIN_MAP_STRING constant in {arguments.bsdl}")
entry = re.compile(r"(\w+) : (\d+|\([\d, ]+\))")

# PAD NUMBERS
# The generator writes every vector as (0 to n-1), so element k is the k-th number of its list.
numbers = {}
for match in entry.finditer(constant.group(2)):
    name, value = match.groups()
    if value.startswith("("):
        for index, number in enumerate(value.strip("()").split(",")):
            numbers[f"{name}({index})"] = int(number)
    else:
        numbers[name] = int(value)
if arguments.ports[0] == arguments.ports[1]:
    sys.exit("pin_map_swap: the two ports are the same")
missing = [port for port in arguments.ports if port not in numbers]
if missing:
    sys.exit(f"pin_map_swap: {', '.join(missing)} not in {constant.group(1)}")
for port in arguments.ports:
    vector = port.split("(")[0]
    if "(" in port and not re.search(rf"^\s*{vector}\s*:\s*\w+\s+bit_vector\(0 to \d+\)", text, re.M):
        sys.exit(f"pin_map_swap: {vector} is not declared as a bit_vector(0 to n)")

# SWAP
first, second = arguments.ports
exchange = {first: numbers[second], second: numbers[first]}


def renumber(match):
    name, value = match.groups()
    if not value.startswith("("):
        return f"{name} : {exchange.get(name, value)}"
    items = [str(exchange.get(f"{name}({index})", number.strip()))
             for index, number in enumerate(value.strip("()").split(","))]
    return f"{name} : ({', '.join(items)})"


body = entry.sub(renumber, constant.group(2))
with open(arguments.output, "w") as handle:
    handle.write(text[:constant.start(2)] + body + text[constant.end(2):])
print(f"{first} now on pad {exchange[first]}, {second} on pad {exchange[second]}")
