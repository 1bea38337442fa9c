#!/usr/bin/env python3
# ==============================================================================
# break_chain.py : tie one scan input of a netlist low
# ==============================================================================

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
inputs = list(re.finditer(r"\.SI\(([^)]*)\)", text))
if not inputs:
    sys.exit(f"break_chain: no scan input in {source}")
cut = inputs[len(inputs) // 2]
open(target, "w").write(text[:cut.start()] + ".SI(1'b0)" + text[cut.end():])
print(f"break_chain: {cut.group(1)} cut at scan input {len(inputs) // 2} of {len(inputs)}")
