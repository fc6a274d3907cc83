#!/usr/bin/env python3
# ============================================================================
# eco_picture.py : ECO layout with its added and removed cells marked
# ============================================================================
import argparse
import re

from PIL import Image, ImageDraw


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def components(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = {}
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section):
        name, master, x, y, orient = match.groups()
        cells[name] = (master, float(x) / units, float(y) / units)
    return die, cells


def main():
    parser = argparse.ArgumentParser(description="Draw an ECO layout with its changed cells marked.")
    parser.add_argument("--start", required=True, help="DEF of the start layout")
    parser.add_argument("--eco", required=True, help="DEF of the ECO layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--changes", required=True, help="the ECO's change report")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    added, removed = set(), set()
    for line in open(args.changes):
        words = line.split()
        if len(words) >= 2 and words[0] == "added":
            added.add(words[1])
        elif len(words) >= 2 and words[0] == "removed":
            removed.add(words[1])
    die, cells = components(args.eco)
    _, start = components(args.start)
    scale = args.width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale)
    image = Image.new("RGB", (args.width, height), "white")
    draw = ImageDraw.Draw(image)

    def box(x, y, width, depth):
        return [(x - die[0]) * scale, height - (y - die[1] + depth) * scale,
                (x - die[0] + width) * scale, height - (y - die[1]) * scale]

    # unchanged cells, macros, removed cells, added cells
    for name, (master, x, y) in cells.items():
        width, depth = sizes.get(master, (1.0, 1.0))
        if width > 50:
            draw.rectangle(box(x, y, width, depth), fill=(150, 150, 150), outline=(90, 90, 90))
        elif name not in added and not master.startswith(("sg13g2_fill", "sg13g2_decap")):
            draw.point(((x - die[0]) * scale, height - (y - die[1]) * scale), fill=(200, 200, 215))
    for name in removed:
        _, x, y = start[name.replace("[", "\\[").replace("]", "\\]")] if name not in start else start[name]
        draw.rectangle(box(x, y, 2.0, 2.0), outline=(30, 60, 220))
    for name in added:
        _, x, y = cells[name] if name in cells else cells[name.replace("[", "\\[").replace("]", "\\]")]
        draw.rectangle(box(x, y, 1.5, 1.5), fill=(220, 30, 30))
    draw.rectangle([0, 0, args.width - 1, height - 1], outline=(0, 0, 0))
    image.save(args.out)
    print(f"picture: {len(added)} added cells (red), {len(removed)} removed cells (blue) -> {args.out}")


if __name__ == "__main__":
    main()
