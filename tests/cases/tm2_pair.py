#!/usr/bin/env python3
"""Two TopMetal2 lines, 6 um wide, side by side at a given space and length."""

import argparse

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("output")
parser.add_argument("--space", type=float, required=True, help="um between the lines")
parser.add_argument("--length", type=float, default=60.0, help="um of parallel run")
args = parser.parse_args()

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_pair")
layer = layout.layer(134, 0)
width = 6.0
length = args.length
top.shapes(layer).insert(db.DBox(0.0, 0.0, length, width))
top.shapes(layer).insert(db.DBox(0.0, width + args.space, length, 2 * width + args.space))
layout.write(args.output)
