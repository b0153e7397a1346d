#!/usr/bin/env python3
import sys

from PIL import Image

source, target = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 648

image = Image.open(source).convert("RGB")
height = round(image.height * width / image.width)
image = image.resize((width, height), Image.LANCZOS)
image.quantize(colors=64).save(target, optimize=True)
