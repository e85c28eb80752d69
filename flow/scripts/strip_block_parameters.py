#!/usr/bin/env python3
"""Drop the parameter list of a black-box block's instances from a netlist.

Yosys writes the parameters of a black-box instance, and OpenSTA can't read a
parameterized instance. The block is instantiated with its defaults, so the list
carries nothing. Usage: strip_block_parameters.py NETLIST MODULE
"""
import re
import sys

path, module = sys.argv[1], sys.argv[2]
text = open(path).read()
pattern = re.compile(rf"(^\s*{re.escape(module)})\s*#\((?:[^()]|\([^()]*\))*\)", re.M)
text, count = pattern.subn(r"\1", text)
if re.search(rf"^\s*{re.escape(module)}\s*#\(", text, re.M):
    sys.exit(f"strip_block_parameters: a parameter list of {module} is left in {path}")
open(path, "w").write(text)
print(f"strip_block_parameters: {count} instances of {module} in {path}", file=sys.stderr)
