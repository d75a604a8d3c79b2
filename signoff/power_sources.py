#!/usr/bin/env python3
"""Write the [power] feed points of signoff/dessiatine.toml.

The chip grid joins the block from above with straps that run east-west,
one pair of VDD and VSS straps every 43.2 um. Each chip strap lands on every
M9 strap of its own net that it crosses. The block's M9 straps follow
flow/dessiatine/pdn.tcl: 2.0 um wide on a 10.8 um pitch, with VSS centred 4.0 um
and VDD 7.0 um from the core's west edge.
"""

import pathlib
import re
import sys

CORE_X = 2.16
CORE_Y = 2.16
CORE_WIDTH = 246.672
CORE_HEIGHT = 164.43
STRAP_PITCH = 10.8
STRAP_WIDTH = 2.0
STRAP_OFFSET = {"VSS": 4.0, "VDD": 7.0}
CHIP_PITCH = 43.2
CHIP_OFFSET = {"VDD": 10.8, "VSS": 32.4}

MACRO_MW = {
    "fakeram_256x64": 2.0,
    "fakeram7_128x64": 1.5,
    "fakeram7_64x28": 1.2,
    "fakeram_256x128": 1.0,
    "fakeram7_256x32": 0.5,
}


def feed_points(net):
    xs = []
    x = CORE_X + STRAP_OFFSET[net]
    while x + STRAP_WIDTH / 2 <= CORE_X + CORE_WIDTH:
        xs.append(round(x, 3))
        x += STRAP_PITCH
    ys = []
    y = CORE_Y + CHIP_OFFSET[net]
    while y < CORE_Y + CORE_HEIGHT:
        ys.append(round(y, 3))
        y += CHIP_PITCH
    return [(x, y) for y in ys for x in xs]


def power_block():
    lines = ["[power]", "# Written by signoff/power_sources.py.", "mode = \"mode_a\""]
    for net in ("VDD", "VSS"):
        points = ", ".join(f'["M9", {x}, {y}]' for x, y in feed_points(net))
        lines.append(f"sources.{net} = [{points}]")
    for macro, power in MACRO_MW.items():
        lines.append(f"macro_mw.{macro} = {power}")
    return "\n".join(lines) + "\n"


def main():
    path = pathlib.Path(__file__).with_name("dessiatine.toml")
    text = path.read_text()
    block = power_block()
    pattern = re.compile(r"^\[power\]\n.*?(?=^\[|\Z)", re.S | re.M)
    if pattern.search(text):
        text = pattern.sub(lambda match: block + "\n", text, count=1)
    else:
        text = text.rstrip("\n") + "\n\n" + block
    if "--check" in sys.argv:
        if path.read_text() != text:
            sys.exit("signoff/dessiatine.toml: [power] differs from signoff/power_sources.py")
        return
    path.write_text(text)


if __name__ == "__main__":
    main()
