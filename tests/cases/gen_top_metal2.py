#!/usr/bin/env python3
# TopMetal2 spacing test layouts

import os

import klayout.db as db

TOP_METAL2 = (134, 0)
TEXT = (63, 0)
WIDE = 6.0
NARROW = 3.0
ROW = 100.0
HERE = os.path.dirname(os.path.abspath(__file__))


def line(x, y, length, width):
    return db.DBox(x, y, x + length, y + width)


def pair(y, first, second, gap, length, shift=0.0):
    """Two lines along x, the second above the first."""
    return [line(0, y, length, first), line(shift, y + first + gap, length, second)]


def notch(y, arm, gap, length):
    """One polygon: two arms joined at their east end."""
    top = y + 2 * arm + gap
    points = [(0, y), (length + arm, y), (length + arm, top), (0, top),
              (0, y + arm + gap), (length, y + arm + gap), (length, y + arm), (0, y + arm)]
    return [db.DPolygon([db.DPoint(px, py) for px, py in points])]


def jog(y, first_gap, second_gap, length):
    """A wide line and a narrow one whose gap steps at half the length."""
    half = length / 2
    base = y + WIDE
    points = [(0, base + first_gap), (half, base + first_gap), (half, base + second_gap),
              (length, base + second_gap), (length, base + second_gap + NARROW),
              (half, base + second_gap + NARROW), (half, base + first_gap + NARROW), (0, base + first_gap + NARROW)]
    return [line(0, y, length, WIDE), db.DPolygon([db.DPoint(px, py) for px, py in points])]


def stub(y, gap, length, reach):
    """A narrow line with a short stub toward the wide line at its middle."""
    middle = length / 2
    return [line(0, y, length, WIDE), line(0, y + WIDE + gap, length, NARROW),
            db.DBox(middle - 2, y + WIDE + gap - reach, middle + 2, y + WIDE + gap)]


# Break TM2.bR once in each case
BREAK = [
    ("two wide lines 4 um apart over 60 um", pair(0, WIDE, WIDE, 4.0, 60)),
    ("wide and narrow line 4 um apart over 60 um", pair(0, WIDE, NARROW, 4.0, 60)),
    ("notch of 4 um between two wide arms of 60 um", notch(0, WIDE, 4.0, 60)),
    ("narrow line at 4 and 4.5 um from a wide line, 30 um each", jog(0, 4.0, 4.5, 60)),
    ("narrow line 4 um from a wide line over 100 um with a stub", stub(0, 4.0, 100, 1.5)),
]

# Keep TM2.bR in each case
KEEP = [
    ("two wide lines 5.2 um apart over 60 um", pair(0, WIDE, WIDE, 5.2, 60)),
    ("wide and narrow line 5.2 um apart over 60 um", pair(0, WIDE, NARROW, 5.2, 60)),
    ("two wide lines 4 um apart over 40 um", pair(0, WIDE, WIDE, 4.0, 40)),
    ("two wide lines 4 um apart overlapping by exactly 50 um", pair(0, WIDE, WIDE, 4.0, 60, shift=10)),
    ("two narrow lines 4 um apart over 60 um", pair(0, NARROW, NARROW, 4.0, 60)),
    ("two lines of exactly 5 um 4 um apart over 60 um", pair(0, 5.0, 5.0, 4.0, 60)),
    ("notch of 5.2 um between two wide arms of 60 um", notch(0, WIDE, 5.2, 60)),
    ("narrow line at 4 um for 30 um and 5.5 um for 30 um", jog(0, 4.0, 5.5, 60)),
]


def write(name, cases, verdict):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(name)
    metal = layout.layer(*TOP_METAL2)
    text = layout.layer(*TEXT)

    # Place one case per row, far enough apart not to interact
    for row, (title, shapes) in enumerate(cases):
        shift = db.DTrans(0, row * ROW)
        for shape in shapes:
            top.shapes(metal).insert(shape.transformed(shift))
        top.shapes(text).insert(db.DText(title, db.DTrans(-20, row * ROW)))

    # Label the file with its generator
    note = f"written by tests/cases/gen_top_metal2.py, expected {verdict}"
    top.shapes(text).insert(db.DText(note, db.DTrans(-20, -ROW / 2)))
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_libname = "gen_top_metal2.py"
    options.gds2_write_timestamps = False
    path = os.path.join(HERE, f"{name}.gds")
    layout.write(path, options)
    print(f"gen_top_metal2: wrote {path}, {len(cases)} cases, expected {verdict}")


write("top_metal2_break", BREAK, f"FAIL with {len(BREAK)} violations")
write("top_metal2_keep", KEEP, "PASS")
