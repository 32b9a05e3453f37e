#!/usr/bin/env python3
# ============================================================================
# make_views.py
# Run-time SRAM Liberty and LEF views
# ============================================================================

import os
import re
import sys

MACRO       = "sky130_sram_2kbyte_1rw1r_32x512_8"
INPUT_PINS  = 59
SLEW_LIMITS = 3


def read(path):
    with open(path) as source:
        return source.read()


def write(path, text):
    with open(path, "w") as target:
        target.write(text)


def main(folder):
    views = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_sram_macros")
    os.makedirs(folder, exist_ok=True)

    # Liberty without the pin slew limit
    # The 0.04 ns max_transition on addr0, addr1 and wmask0 is the edge of the
    # characterization table, and no cell meets it at the slow corner. The
    # SDC sets a limit on those pins instead.
    liberty = read(os.path.join(views, "lib", f"{MACRO}_TT_1p8V_25C.lib"))
    liberty, count = re.subn(r"\n[ \t]*max_transition[ \t]*:[ \t]*0\.04[ \t]*;[ \t]*(?=\n)", "", liberty)
    if count != SLEW_LIMITS:
        sys.exit(f"make_views: expected {SLEW_LIMITS} slew limits in the SRAM Liberty, found {count}")
    write(os.path.join(folder, f"{MACRO}_TT_1p8V_25C.lib"), liberty)

    # LEF with gate area on every input
    # The macro LEF has no antenna values, so the router would not see the
    # gates behind its inputs.
    lef = read(os.path.join(views, "lef", f"{MACRO}.lef"))
    lef, count = re.subn(r"(\n([ \t]*)DIRECTION INPUT ;)", r"\1\n\2ANTENNAGATEAREA 0.06 ;", lef)
    if count != INPUT_PINS:
        sys.exit(f"make_views: expected {INPUT_PINS} input pins in the SRAM LEF, found {count}")
    write(os.path.join(folder, f"{MACRO}.lef"), lef)


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: make_views.py FOLDER")
    main(sys.argv[1])
