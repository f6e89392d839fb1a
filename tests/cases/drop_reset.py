#!/usr/bin/env python3
"""Control flop without reset, for the four-state check"""

import json
import os
import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: drop_reset.py DESIGN_JSON RTL_FILE SIGNAL FOLDER")
design_file, rtl_file, signal, folder = sys.argv[1:]
os.makedirs(folder, exist_ok=True)

# Take out a reset branch that holds this signal alone
text = open(rtl_file).read()
branch = re.compile(r"if \(!rst_n\) begin\s*\n\s*" + re.escape(signal) + r"\s*<=\s*[^;]+;\s*\n\s*end else ")
text, count = branch.subn("", text, count=1)
if count != 1:
    sys.exit(f"drop_reset: no reset branch of {signal} alone in {rtl_file}")
copy = os.path.join(folder, os.path.basename(rtl_file))
open(copy, "w").write(text)

# Point a copy of the design file at it
design = json.load(open(design_file))
design["files"] = [copy if path == rtl_file else path for path in design["files"]]
output = os.path.join(folder, os.path.basename(design_file))
json.dump(design, open(output, "w"), indent=2)
print(f"drop_reset: {signal} has no reset in {copy}, design file {output}")
