# Patched source tree of an ECO

import argparse
import json
import os
import shutil
import subprocess
import sys

# Copied and patched; everything else of the project is linked
PATCHED = ("rtl", "tb", "design.json")
NOT_LINKED = ("build", ".git", ".ci")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="the ECO's build folder, e.g. build/eco2")
    parser.add_argument("patches", nargs="+")
    args = parser.parse_args()

    root = os.getcwd()
    source = os.path.join(args.out, "src")
    staging = source + ".new"

    # Copy the frozen sources
    print(f"eco_sources: copying {', '.join(PATCHED)} to {source}")
    shutil.rmtree(staging, ignore_errors=True)
    os.makedirs(staging)
    for name in PATCHED:
        if os.path.isdir(name):
            shutil.copytree(name, os.path.join(staging, name), symlinks=True)
        else:
            shutil.copy2(name, os.path.join(staging, name))

    # Apply the patches, and stop on any that does not apply cleanly
    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch",
                                 "-d", staging, "-i", os.path.abspath(patch)],
                                capture_output=True, text=True)
        sys.stdout.write("".join(f"eco_sources: {line}\n" for line in result.stdout.splitlines()))
        if result.returncode != 0:
            sys.stderr.write(result.stderr)
            print(f"eco_sources: FAIL, {patch} does not apply")
            return 1
        rejects = [os.path.join(d, f) for d, _, files in os.walk(staging) for f in files
                   if f.endswith((".rej", ".orig"))]
        if rejects:
            print(f"eco_sources: FAIL, {patch} left {' '.join(rejects)}")
            return 1

    # Link the rest of the project by absolute path
    for name in sorted(os.listdir(root)):
        if name in PATCHED or name in NOT_LINKED:
            continue
        os.symlink(os.path.join(root, name), os.path.join(staging, name))

    shutil.rmtree(source, ignore_errors=True)
    os.rename(staging, source)

    # Describe the design for the sign-off command, with paths from the project's root
    with open(os.path.join(source, "design.json")) as handle:
        design = json.load(handle)
    prefix = os.path.relpath(source, root)
    design["files"] = [os.path.join(prefix, f) for f in design["files"]]
    design["bench"]["files"] = [os.path.join(prefix, f) for f in design["bench"]["files"]]
    design["model"] = os.path.join(prefix, design["model"])
    with open(os.path.join(args.out, "design.json"), "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_sources: {len(args.patches)} patches applied, design description {args.out}/design.json")
    return 0


if __name__ == "__main__":
    sys.exit(main())
