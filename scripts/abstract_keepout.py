#!/usr/bin/env python3
import argparse
import re
import sys


def subtract(rect, hole):
    """Parts of rect outside hole, as at most four rectangles."""
    left, bottom, right, top = rect
    hl, hb, hr, ht = hole
    if hl >= right or hr <= left or hb >= top or ht <= bottom:
        return [rect]
    parts = []
    if hb > bottom:
        parts.append((left, bottom, right, hb))
    if ht < top:
        parts.append((left, ht, right, top))
    if hl > left:
        parts.append((left, max(bottom, hb), hl, min(top, ht)))
    if hr < right:
        parts.append((hr, max(bottom, hb), right, min(top, ht)))
    return parts


def main():
    parser = argparse.ArgumentParser(description="Open the layout's layer blockages in an abstract's obstructions.")
    parser.add_argument("--def", dest="def_file", required=True, help="final layout with the keep-out's layer blockages")
    parser.add_argument("--lef", required=True, help="abstract, rewritten in place")
    args = parser.parse_args()

    text = open(args.def_file).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^BLOCKAGES.*?^END BLOCKAGES", text, re.M | re.S)
    holes = {}
    for layer, *box in re.findall(r"-\s+LAYER\s+(\S+)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                  section.group(0) if section else ""):
        holes.setdefault(layer, []).append(tuple(int(value) / scale for value in box))
    if not holes:
        print(f"FAIL: {args.def_file} has no layer blockage")
        return 1

    lines = open(args.lef).read().split("\n")
    output = []
    layer = None
    in_obs = False
    opened = {name: 0 for name in holes}
    for line in lines:
        words = line.replace(";", " ; ").split()
        if words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words[:1] == ["END"]:
            in_obs = False
        elif in_obs and words[:1] == ["LAYER"]:
            layer = words[1]
        elif in_obs and words[:1] == ["RECT"] and layer in holes:
            parts = [tuple(float(value) for value in words[1:5])]
            for hole in holes[layer]:
                parts = [piece for part in parts for piece in subtract(part, hole)]
            indent = line[:len(line) - len(line.lstrip())]
            output.extend(f"{indent}RECT  {l:g} {b:g} {r:g} {t:g} ;" for l, b, r, t in parts)
            opened[layer] += 1
            continue
        output.append(line)
    missing = [name for name, count in opened.items() if count == 0]
    if missing:
        print(f"FAIL: the abstract has no obstruction on {', '.join(missing)}")
        return 1
    open(args.lef, "w").write("\n".join(output))
    for name in sorted(holes):
        print(f"{name}: {len(holes[name])} blockage(s) opened in {opened[name]} obstruction(s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
