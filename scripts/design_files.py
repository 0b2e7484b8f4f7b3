#!/usr/bin/env python3
"""Check the file lists of the design JSON files against the RTL tree."""
import argparse
import json
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
RTL_DIRS = ["rtl/common", "rtl/test", "rtl/feedline", "rtl/top"]
PACKAGE = "rtl/common/eq_pkg.sv"
BENCH_FILES = ["tb/eq_sram_models.sv", "tb/eq_tb.sv"]
LEVELS = {"eq_top": "designs/eq_top.json", "eq_feedline": "designs/eq_feedline.json"}

MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s*(?:#\s*\(|\w+\s*\()", re.M)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


def rtl_files():
    files = []
    for folder in RTL_DIRS:
        files.extend(sorted(str(p.relative_to(ROOT)) for p in (ROOT / folder).glob("*.sv")))
    return files


def parse(files):
    defined = {}
    text = {}
    for name in files:
        source = COMMENT.sub("", (ROOT / name).read_text())
        text[name] = source
        for module in MODULE.findall(source):
            defined[module] = name
    children = {}
    for name, source in text.items():
        children[name] = {defined[m] for m in INSTANCE.findall(source) if m in defined and defined[m] != name}
    return defined, children


def reach(top, files):
    defined, children = parse(files)
    if top not in defined:
        return None
    seen = set()
    stack = [defined[top]]
    while stack:
        name = stack.pop()
        if name in seen:
            continue
        seen.add(name)
        stack.extend(children[name])
    packages = [f for f in files if re.search(r"^\s*package\s", (ROOT / f).read_text(), re.M)]
    ordered = [PACKAGE] + [f for f in packages if f != PACKAGE]
    ordered += [f for f in files if f in seen and f not in ordered]
    return ordered


def expected_lists():
    files = rtl_files()
    top = reach("eq_top", files)
    feedline = reach("eq_feedline", files)
    lists = {}
    if top is not None:
        lists[("eq_top", "files")] = top
        lists[("eq_top", "bench")] = BENCH_FILES
    if feedline is not None:
        lists[("eq_feedline", "files")] = feedline
        if top is not None:
            rest = [f for f in top if f not in feedline]
            lists[("eq_feedline", "bench")] = rest + BENCH_FILES
    return lists


def compare(name, have, want):
    missing = [f for f in want if f not in have]
    extra = [f for f in have if f not in want]
    for f in missing:
        print(f"{name}: missing {f}")
    for f in extra:
        print(f"{name}: extra {f}")
    if not missing and not extra and have != want:
        print(f"{name}: order differs, expected {want}")
        return False
    return not missing and not extra


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--write", action="store_true", help="rewrite the lists in the JSON files")
    args = parser.parse_args()

    lists = expected_lists()
    good = True
    for top, path in LEVELS.items():
        if (top, "files") not in lists:
            print(f"{top}: no module {top} under rtl/, its list cannot be checked")
            good = False
    for top, path in LEVELS.items():
        design = json.loads((ROOT / path).read_text())
        for key in ("files", "bench"):
            want = lists.get((top, key))
            if want is None:
                continue
            have = design[key]["files"] if key == "bench" else design[key]
            if args.write:
                if key == "bench":
                    design["bench"]["files"] = want
                else:
                    design["files"] = want
            elif not compare(f"{path} {key}", have, want):
                good = False
        if args.write:
            (ROOT / path).write_text(json.dumps(design, indent=2) + "\n")
    if args.write:
        return 0
    for f in rtl_files():
        if not any(f in want for want in lists.values()):
            print(f"rtl file {f} is reached by no level")
    print("design files match" if good else "design files differ")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
