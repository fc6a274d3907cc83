#!/usr/bin/env python3
# ============================================================================
# make_picture.py : small layout picture for the documents
# ============================================================================
"""Shrinks a layout picture to the size and palette used in the README."""
import argparse
import sys

from PIL import Image


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--size", type=int, default=900)
    args = parser.parse_args()

    try:
        image = Image.open(args.source)
    except OSError as error:
        print(f"make_picture: {error}", file=sys.stderr)
        return 1

    image.thumbnail((args.size, args.size))
    image = image.convert("P", palette=Image.ADAPTIVE, colors=64)
    image.save(args.target, optimize=True)
    print(f"make_picture: {args.target} {image.size[0]} x {image.size[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
