#!/usr/bin/env python3
import re
import sys

# A copy of the final netlist whose MBIST done flop takes a constant 0 on D, so the self-test never
# reports done and the bench run mbist must fail.
source, copy = sys.argv[1], sys.argv[2]
text = open(source).read()
flop = re.compile(r"(\\u_core\.mbist_done_reg\s+\((?:[^;]*?))\.D\(([^)]*)\)")
matches = flop.findall(text)
if len(matches) != 1:
    sys.exit(f"{source}: {len(matches)} instances of u_core.mbist_done_reg with a D pin, expected 1")
open(copy, "w").write(flop.sub(lambda match: match.group(1) + ".D(1'b0)", text))
print(f"u_core.mbist_done_reg D pin: {matches[0][1].strip()} replaced by 1'b0 in {copy}")
