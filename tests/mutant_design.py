#!/usr/bin/env python3
"""Design description of a mutant copy"""

import json
import sys

source, folder, target, run = sys.argv[1:5]
with open(source) as stream:
    design = json.load(stream)

# Point the RTL, the bench and the model at the copy
design["files"] = [f"{folder}/{path}" for path in design["files"]]
design["bench"]["files"] = [f"{folder}/{path}" for path in design["bench"]["files"]]
design["model"] = f"{folder}/{design['model']}"

# Keep the one bench run that must catch the mutant
design["bench"]["plusargs"] = [run]

with open(target, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
print(f"Design description of {folder} written to {target}, bench run {run}")
