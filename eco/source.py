#!/usr/bin/env python3
"""Build the release 1.4 source tree: a copy of the release 1.3 RTL, bench,
model, vectors and design descriptions with the ECO's patches applied.

The copy's design descriptions name the copied files by their path from the
project's root, so that the sign-off configurations of the ECO read the
patched sources. The frozen tree is read and never written."""
import argparse
import json
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
TREES = ["rtl", "tb", "model", "tests/model", "tests/cases", "tests/netlist", "designs"]


def rebase(value, prefix):
    """Prefix every project path of a design description with the copy's folder."""
    if isinstance(value, list):
        return [rebase(item, prefix) for item in value]
    if isinstance(value, dict):
        return {key: (item if key == "spec" else rebase(item, prefix)) for key, item in value.items()}
    if isinstance(value, str) and value.split("/")[0] in {"rtl", "tb", "model", "tests"}:
        return f"{prefix}/{value}"
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder of the copy, under build/")
    parser.add_argument("--patch", action="append", default=[], help="patch files, applied in order")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    if out.is_absolute():
        out = out.relative_to(ROOT)
    prefix = str(out)
    out = ROOT / out
    if out.exists():
        shutil.rmtree(out)
    for tree in TREES:
        shutil.copytree(ROOT / tree, out / tree, ignore=shutil.ignore_patterns("__pycache__"))
    for patch in args.patch:
        result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch",
                                 "-d", str(out), "-i", str(pathlib.Path(patch).resolve())],
                                capture_output=True, text=True)
        if result.returncode != 0:
            print(result.stdout + result.stderr, file=sys.stderr)
            sys.exit(f"FAIL: {patch} does not apply to the release 1.3 sources")
        print(f"applied {patch}")
    for design in sorted((out / "designs").glob("*.json")):
        data = json.loads(design.read_text())
        design.write_text(json.dumps(rebase(data, prefix), indent=2) + "\n")
    print(f"release 1.4 sources in {prefix}")


if __name__ == "__main__":
    main()
