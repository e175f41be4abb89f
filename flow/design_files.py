#!/usr/bin/env python3
"""Print the RTL file list of dmc: design.json's, or else the package and then every module."""
import json
import pathlib

root = pathlib.Path(__file__).resolve().parent.parent
design = root / "design.json"
if design.is_file():
    files = json.loads(design.read_text())["files"]
else:
    package = "rtl/dmc_pkg.sv"
    modules = sorted(str(path.relative_to(root)) for path in (root / "rtl").glob("*.sv"))
    files = [package] + [name for name in modules if name != package]
print(" ".join(files))
