#!/usr/bin/env python3
# Short excerpt of a sign-off report

import json
import sys

if len(sys.argv) not in (2, 3):
    sys.exit("usage: signoff_excerpt.py REPORT_JSON [RUN]")
with open(sys.argv[1]) as handle:
    report = json.load(handle)

print(f"# Written by scripts/signoff_excerpt.py from {report['name']}'s report.json")
if len(sys.argv) == 3:
    print(f"# Run: {sys.argv[2]}")
print(f"verdict: {report['verdict']}")
print()

# One line for each check
print("checks:")
for name, check in report["checks"].items():
    items = check.get("items", [])
    passed = sum(1 for item in items if item.get("status") == "pass")
    print(f"  {check['status']:5s} {name:12s} {passed} of {len(items)} items passed")
print()

# Setup, hold and the other slacks in each mode and corner
print("slack (ns), worst path:")
for item in report["checks"].get("slack", {}).get("items", []):
    print(f"  {item['name']}: {item['text']}")
print()

# Items that did not pass, with their text
failed = [(name, item) for name, check in report["checks"].items()
          for item in check.get("items", []) if item.get("status") not in ("pass", "n/a")]
print("items not passed:" if failed else "items not passed: none")
for name, item in failed:
    print(f"  {name} {item['name']} ({item['status']}): {item.get('text', '')[:300]}")
print()

print("figures:")
for name, value in sorted(report["figures"].items()):
    print(f"  {name} = {value}")
