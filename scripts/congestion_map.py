#!/usr/bin/env python3
# ============================================================================
# congestion_map.py : picture of overflowing global-route edges
# ============================================================================
import argparse
import re
import sys

from PIL import Image, ImageDraw

BOX = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
OVERFLOW = re.compile(r"capacity:(\d+) usage:(\d+)")


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    units, die, macros = None, None, []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
            elif words[0] == "-" and len(words) > 2 and words[2] in sizes:
                match = re.search(r"\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    width, height = sizes[words[2]]
                    if match.group(3) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x, y = float(match.group(1)) / units, float(match.group(2)) / units
                    macros.append((x, y, x + width, y + height))
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                break
    if die is None:
        raise ValueError(f"{path} has no DIEAREA")
    return die, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True, help="congestion report of the global router")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the macros")
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=1400)
    args = parser.parse_args()

    die, macros = read_def(args.def_file, macro_sizes(args.lef))
    scale = args.width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale)
    image = Image.new("RGB", (args.width, height), (24, 24, 40))
    draw = ImageDraw.Draw(image)

    def pixels(box):
        x0, y0, x1, y1 = box
        return (x0 * scale, height - y1 * scale, x1 * scale, height - y0 * scale)

    for box in macros:
        draw.rectangle(pixels(box), fill=(120, 110, 70), outline=(200, 190, 120))

    edges = 0
    worst = 0
    overflow = None
    with open(args.report) as handle:
        for line in handle:
            match = OVERFLOW.search(line)
            if match:
                overflow = int(match.group(2)) - int(match.group(1))
                continue
            match = BOX.search(line)
            if match and line.lstrip().startswith("bbox") and overflow is not None:
                box = tuple(float(value) for value in match.groups())
                level = min(1.0, overflow / 6.0)
                colour = (255, int(200 * (1 - level)), 0)
                x0, y0, x1, y1 = pixels(box)
                draw.rectangle((x0 - 2, y0 - 2, x1 + 2, y1 + 2), fill=colour)
                edges += 1
                worst = max(worst, overflow)
                overflow = None
    draw.text((8, 8), f"{edges} congested gcell edges, worst overflow {worst}", fill=(255, 255, 255))
    image.save(args.output)
    print(f"congestion_map: {edges} congested edges, worst overflow {worst}, {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
