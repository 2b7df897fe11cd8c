#!/usr/bin/env python3
"""Design description of the changed RTL"""

import json
import sys

source, folder, target = sys.argv[1:4]
with open(source) as stream:
    design = json.load(stream)

# Point the RTL, the bench and the model at the patched copies
design["files"] = [f"{folder}/{path}" for path in design["files"]]
design["bench"]["files"] = [f"{folder}/{path}" for path in design["bench"]["files"]]
design["model"] = f"{folder}/{design['model']}"

# Keep one bench run, for a bad input that runs a single case
if len(sys.argv) > 4:
    design["bench"]["plusargs"] = [sys.argv[4]]

with open(target, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
print(f"Design description of {folder} written to {target}")
