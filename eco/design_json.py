#!/usr/bin/env python3
"""Design description of a patched copy

Writes design.json with its RTL, bench, case and model paths moved into the
patched copy given as the second argument (a folder under the project's root).
"""

import json
import os
import sys

source, copy = sys.argv[1], sys.argv[2]
root = os.getcwd()
prefix = os.path.relpath(os.path.abspath(copy), root)

with open(source) as handle:
    design = json.load(handle)


def moved(path):
    return f"{prefix}/{path}" if os.path.exists(os.path.join(copy, path)) else path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
design["model"] = moved(design["model"])

# The bench reads tests/cases unless +cases names another folder.
cases = moved("tests/cases")
if cases != "tests/cases":
    design["bench"]["plusargs"] = [f"{run} +cases={cases}" for run in design["bench"]["plusargs"]]
json.dump(design, sys.stdout, indent=2)
sys.stdout.write("\n")
