#!/usr/bin/env python3
# Design description of the patched copy

import json
import sys

design_path, copy = sys.argv[1], sys.argv[2]
design = json.load(open(design_path))


def moved(path):
    return f"{copy}/{path}"


# the RTL and the testbench come from the copy, the rest from the project
design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
print(json.dumps(design, indent=2))
