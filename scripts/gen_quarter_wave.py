#!/usr/bin/env python3
# ------------------------------------------------------------------
# gen_quarter_wave.py : quarter-wave sine table case items
# ------------------------------------------------------------------
"""Print the 64 case items of the demodulator's quarter-wave table.

Entry i holds round(32767 * sin(2 * pi * (i + 0.5) / 256)), rounded half
away from zero. The output is pasted into rtl/demod.sv.
"""

import math

ENTRIES = 64
PERIOD = 256
FULL_SCALE = 32767


def entry(index):
    value = FULL_SCALE * math.sin(2.0 * math.pi * (index + 0.5) / PERIOD)
    return int(math.floor(value + 0.5))


def main():
    for index in range(ENTRIES):
        print(f"      6'd{index:<2d} : magnitude = 15'd{entry(index)};")


if __name__ == "__main__":
    main()
