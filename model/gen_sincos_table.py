#!/usr/bin/env python3
# Quarter-wave table writer for wus_sincos

import argparse
import math
import sys
from pathlib import Path

RTL_FILE = Path(__file__).resolve().parent.parent / "rtl" / "wus_sincos.sv"
BEGIN_MARK = "  // begin generated tables\n"
END_MARK = "  // end generated tables\n"
AMPLITUDE = 511
ENTRIES = 256
PHASE_STEPS = 1024
PER_LINE = 16


def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


def quarter_table(function):
    values = []
    for index in range(ENTRIES):
        value = AMPLITUDE * function(2 * math.pi * index / PHASE_STEPS)

        # Refuse a value near a tie, because the float library would then decide it
        if abs(abs(value) % 1 - 0.5) < 1e-6:
            sys.exit(f"table value {value} at index {index} is near a tie")
        values.append(round_half_away(value))
    return values


def table_text(name, values):
    lines = [f"  localparam logic [{9 * ENTRIES - 1}:0] {name} = {{"]
    for end in range(ENTRIES, 0, -PER_LINE):
        words = ", ".join(f"9'd{value}" for value in reversed(values[end - PER_LINE:end]))
        separator = "," if end > PER_LINE else ""
        lines.append(f"    {words}{separator}")
    lines.append("  };")
    return "\n".join(lines) + "\n"


def generated_block():
    return (table_text("COSINE_TABLE", quarter_table(math.cos))
            + "\n"
            + table_text("SINE_TABLE", quarter_table(math.sin)))


def main():
    parser = argparse.ArgumentParser(description="write the sine and cosine tables into wus_sincos.sv")
    parser.add_argument("--check", action="store_true", help="compare only, and fail on a difference")
    arguments = parser.parse_args()

    text = RTL_FILE.read_text()
    if text.count(BEGIN_MARK) != 1 or text.count(END_MARK) != 1:
        sys.exit(f"{RTL_FILE}: expected one pair of table marks")
    head, rest = text.split(BEGIN_MARK)
    old_block, tail = rest.split(END_MARK)
    new_block = generated_block()

    if arguments.check:
        if old_block != new_block:
            sys.exit(f"{RTL_FILE}: tables differ from the generator")
        print(f"{RTL_FILE.name}: tables match")
        return
    RTL_FILE.write_text(head + BEGIN_MARK + new_block + END_MARK + tail)
    print(f"{RTL_FILE.name}: tables written")


if __name__ == "__main__":
    main()
