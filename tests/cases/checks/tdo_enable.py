#!/usr/bin/env python3
import argparse
import json
import os
import sys

parser = argparse.ArgumentParser(description="A copy of jtag_tap.sv with a broken tdo enable, and its file list.")
parser.add_argument("out", nargs="?", default="build/checks/tdo_enable")
parser.add_argument("--fault", choices=["on", "unreset"], default="on",
                    help="on: the enable is 1 in every state and in reset; unreset: the enable has no reset")
arguments = parser.parse_args()
os.makedirs(arguments.out, exist_ok=True)

# BROKEN ENABLE
text = open("rtl/jtag_tap.sv").read()
cleared = "      tdo_en <= 1'b0;\n"
if text.count(cleared) != 2:
    sys.exit("rtl/jtag_tap.sv no longer clears tdo_en in reset and outside the shift states")
if arguments.fault == "on":
    text = text.replace(cleared, "      tdo_en <= 1'b1;\n")
else:
    text = text.replace("      tdo <= 1'b0;\n" + cleared, "      tdo <= 1'b0;\n", 1)
copy = os.path.join(arguments.out, "jtag_tap.sv")
open(copy, "w").write(text)

# FILE LIST FOR THE CHECKS
files = [copy if path == "rtl/jtag_tap.sv" else path for path in json.load(open("design.json"))["files"]]
print(" ".join(files))
