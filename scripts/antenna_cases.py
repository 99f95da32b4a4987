"""Writes three small GDS files that test the antenna decks.

usage: antenna_cases.py OUTDIR
Each file holds one top cell, named as the file, with one gate
(GatPoly over Activ, 0.13 um2) on a Metal1 strip of 40 um2, a ratio of
about 300 against the kit's limit of 200:
  floating    nothing else joins the strip: both decks must flag it
  high_driver a diffusion joins the strip only through Metal2: the kit's
              deck counts it as a protection diode, the strict copy must
              flag the Metal1 below it
  low_driver  the diffusion joins the strip on Metal1: both decks pass it
Layers are the kit's drawing layers as its antenna deck reads them.
"""

import os
import sys

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
VIA1 = (19, 0)

STRIP_END = 200.0


def box(cell, layout, layer, x1, y1, x2, y2):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(x1, y1, x2, y2))


def gate_and_strip(cell, layout):
    box(cell, layout, ACTIV, 0.0, 0.0, 1.0, 1.0)
    box(cell, layout, GATPOLY, 0.435, -0.3, 0.565, 1.3)
    box(cell, layout, GATPOLY, 0.3, 1.3, 0.7, 1.8)
    box(cell, layout, CONT, 0.42, 1.47, 0.58, 1.63)
    box(cell, layout, METAL1, 0.3, 1.4, 0.7, 1.7)
    box(cell, layout, METAL1, 0.3, 1.45, STRIP_END, 1.65)


def diffusion(cell, layout, x):
    """A diffusion of 1 um2 with a contact and a Metal1 pad, at x"""
    box(cell, layout, ACTIV, x, 0.0, x + 1.0, 1.0)
    box(cell, layout, CONT, x + 0.42, 0.42, x + 0.58, 0.58)
    box(cell, layout, METAL1, x + 0.3, 0.3, x + 0.7, 0.7)


def write(outdir, name, build):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(name)
    build(cell, layout)
    path = os.path.join(outdir, name + ".gds")
    layout.write(path)
    print(f"antenna_cases: wrote {path}")


def floating(cell, layout):
    gate_and_strip(cell, layout)


def high_driver(cell, layout):
    gate_and_strip(cell, layout)
    # Strip end -> Via1 -> Metal2 -> Via1 -> a separate Metal1 -> diffusion
    box(cell, layout, VIA1, STRIP_END - 0.5, 1.455, STRIP_END - 0.31, 1.645)
    box(cell, layout, METAL2, STRIP_END - 0.6, 1.4, STRIP_END + 10.6, 1.7)
    box(cell, layout, VIA1, STRIP_END + 10.2, 1.455, STRIP_END + 10.39, 1.645)
    box(cell, layout, METAL1, STRIP_END + 10.0, 1.4, STRIP_END + 10.6, 1.7)
    box(cell, layout, METAL1, STRIP_END + 10.0, 0.3, STRIP_END + 10.4, 1.7)
    diffusion(cell, layout, STRIP_END + 9.7)


def low_driver(cell, layout):
    gate_and_strip(cell, layout)
    # The strip itself runs down to the diffusion's contact
    box(cell, layout, METAL1, STRIP_END - 0.4, 0.3, STRIP_END, 1.65)
    diffusion(cell, layout, STRIP_END - 0.7)


def main():
    outdir = sys.argv[1]
    os.makedirs(outdir, exist_ok=True)
    write(outdir, "floating", floating)
    write(outdir, "high_driver", high_driver)
    write(outdir, "low_driver", low_driver)


if __name__ == "__main__":
    main()
