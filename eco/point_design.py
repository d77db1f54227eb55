#!/usr/bin/env python3
import json
import sys

path, copy = sys.argv[1], sys.argv[2]
design = json.load(open(path))


# Sign-off reads every path from the project's root, and the testbench its cases from the folder
# that +cases names, so both are pointed at the copy.
def point(value):
    if isinstance(value, str):
        return f"{copy}/{value}"
    if isinstance(value, list):
        return [point(item) for item in value]
    return value


for key in ("files", "inc", "spec", "model"):
    if design.get(key):
        design[key] = point(design[key])
bench = design["bench"]
for key in ("files", "inc", "data"):
    if bench.get(key):
        bench[key] = point(bench[key])
bench["plusargs"] = [f"{plusargs} +cases={copy}/tests/cases" for plusargs in bench["plusargs"]]
json.dump(design, open(path, "w"), indent=2)
print(f"{path}: paths under {copy}")
