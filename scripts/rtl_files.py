#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# rtl_files.py: source files of the design, in compile order
# ----------------------------------------------------------------------------
# With --synthesis, the models of kit cells and SRAMs (rtl/cells, rtl/macros)
# are left out, since synthesis takes those from their Liberty views.
import glob
import json
import os
import sys

if os.path.exists("design.json"):
    with open("design.json") as handle:
        files = json.load(handle)["files"]
else:
    files = sorted(glob.glob("rtl/**/*.sv", recursive=True))
    packages = [name for name in files if name.endswith("_pkg.sv")]
    files = packages + [name for name in files if name not in packages]

if "--synthesis" in sys.argv:
    files = [name for name in files if not name.startswith(("rtl/cells/", "rtl/macros/"))]

print(" ".join(files))
