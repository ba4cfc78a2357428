#!/usr/bin/env python3
"""Fault: give the strip's functional mode another core period.

Changes the CORE_PERIOD of the strip's func mode in its sign-off
configuration, in place, so that it differs from the block's in more than
its layout. make check-variant-config must then fail.
"""

import sys

path = sys.argv[1]
with open(path) as handle:
    text = handle.read()
changed = text.replace('vars = { CORE_PERIOD = "12.152" }', 'vars = { CORE_PERIOD = "9.722" }', 1)
if changed == text:
    sys.exit(f"strip_core_period: no func mode at 12.152 ns in {path}")
with open(path, "w") as handle:
    handle.write(changed)
print(f"strip_core_period: set the func mode of {path} to 9.722 ns")
