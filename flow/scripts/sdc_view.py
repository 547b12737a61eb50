import re
import sys


def expand(path, out):
    """Copy an SDC file to out with each 'source' of another SDC file replaced by that file's lines."""
    for line in open(path):
        match = re.fullmatch(r"source (\S+\.sdc)\s*", line)
        if match:
            out.write(f"# {match.group(1)}\n")
            expand(match.group(1), out)
        else:
            out.write(line)


# A mode's constraints in one file for hand-off. The routed design is timed with propagated clocks,
# which the flow sets outside the mode files.
mode_file = sys.argv[1]
expand(mode_file, sys.stdout)
sys.stdout.write("\n# ROUTED CLOCKS\nset_propagated_clock [all_clocks]\n")
