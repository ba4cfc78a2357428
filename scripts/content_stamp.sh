#!/bin/bash
# Content stamp of a stage
set -euo pipefail

if [[ $# -lt 2 ]]; then
  echo "usage: $0 STAMP INPUT..." >&2
  exit 2
fi
stamp=$1
shift
stage=$(basename "$stamp" .sha256)

# Hash every input by name and content
listing=$(sha256sum -- "$@")

# Leave the stamp and its date alone while no input has changed
if [[ -f $stamp && $(<"$stamp") == "$listing" ]]; then
  exit 0
fi

# Name the inputs that changed
if [[ -f $stamp ]]; then
  changed=$(comm -13 <(sort -- "$stamp") <(sort <<<"$listing") | cut -d' ' -f3- | paste -sd' ')
  echo "content_stamp: $stage has new inputs (${changed:-fewer files})"
else
  echo "content_stamp: $stage has no stamp yet"
fi

# Replace the stamp in one step, so that a stopped run leaves no half stamp
mkdir -p "$(dirname "$stamp")"
printf '%s\n' "$listing" >"$stamp.new"
mv -- "$stamp.new" "$stamp"
