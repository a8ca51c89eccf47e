#!/usr/bin/env python3
# ----------------------------------------------------------------
# design_copy.py
# Design description of the patched copy
# ----------------------------------------------------------------

import argparse
import json
from pathlib import Path

parser = argparse.ArgumentParser(description="Write the design description of the patched copy.")
parser.add_argument("--design", type=Path, required=True, help="design description of the project")
parser.add_argument("--copy", required=True, help="folder of the copy, from the project root")
parser.add_argument("--out", type=Path, required=True)
arguments = parser.parse_args()

copy = arguments.copy.rstrip("/")
design = json.loads(arguments.design.read_text())

# RTL files that the patches add come after those of the project, in name order
files = [f"{copy}/{name}" for name in design["files"]]
added = sorted(f"rtl/{path.name}" for path in Path(copy, "rtl").glob("*.sv")
               if f"rtl/{path.name}" not in design["files"])
files += [f"{copy}/{name}" for name in added]
missing = [name for name in files if not Path(name).is_file()]
if missing:
    raise SystemExit(f"design_copy: missing {' '.join(missing)}")
design["files"] = files
design["model"] = f"{copy}/{design['model']}"

# the bench reads its case files from the copy
bench = design["bench"]
bench["files"] = [f"{copy}/{name}" for name in bench["files"]]
bench["data"] = [f"{copy}/{name}" for name in bench["data"]]
bench["plusargs"] = [f"{entry} +cases={copy}/tests/cases" for entry in bench["plusargs"]]

arguments.out.write_text(json.dumps(design, indent=2) + "\n")
