#!/usr/bin/env python3
"""usage: eco_picture.py IMAGE CENTRES OUTPUT TITLE

Rings the cells listed in CENTRES (from eco_picture.tcl) on the layout IMAGE of the whole die."""

import sys

from PIL import Image, ImageDraw

image_path, centres_path, output, title = sys.argv[1:5]
image = Image.open(image_path).convert("RGB")
with open(centres_path) as listing:
    words = listing.readline().split()
    if len(words) != 3 or words[0] != "die":
        raise SystemExit(f"eco_picture.py: {centres_path} does not begin with the die size")
    width_um, height_um = float(words[1]), float(words[2])
    centres = []
    for line in listing:
        master, x, y = line.split()
        centres.append((master, float(x), float(y)))
if not centres:
    raise SystemExit(f"eco_picture.py: {centres_path} lists no cell")

scale_x = image.width / width_um
scale_y = image.height / height_um
if abs(scale_x - scale_y) > 0.02 * scale_x:
    raise SystemExit(f"eco_picture.py: the image ({image.width} x {image.height}) is not the die's shape")
draw = ImageDraw.Draw(image)
for master, x, y in centres:
    colour = (255, 0, 0) if master.startswith("SDF") else (0, 90, 255)
    px, py = x * scale_x, image.height - y * scale_y
    draw.ellipse((px - 10, py - 10, px + 10, py + 10), outline=colour, width=4)
draw.rectangle((0, 0, image.width, 22), fill=(0, 0, 0))
draw.text((6, 5), f"{title}: {len(centres)} new cells, registers ringed red, gates and buffers blue", fill=(255, 255, 255))
width = 648
image = image.resize((width, round(image.height * width / image.width)), Image.LANCZOS)
image.quantize(colors=64).save(output, optimize=True)
