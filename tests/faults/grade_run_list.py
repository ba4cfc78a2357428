#!/usr/bin/env python3
"""Fault: give the faster grade's bench one run that the block's lacks.

Adds a seed to the last bench run of the grade's design description, in
place, so that its run list differs from the block's in more than the
period. make check-grade-design must then fail.
"""

import json
import sys

path = sys.argv[1]
with open(path) as handle:
    design = json.load(handle)
design["bench"]["plusargs"][-1] += " +seed=4"
with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"grade_run_list: changed the last bench run of {path} to '{design['bench']['plusargs'][-1]}'")
