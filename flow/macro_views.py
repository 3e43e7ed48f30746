#!/usr/bin/env python3
# SRAM run-time views

import pathlib
import re
import sys

MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]


def strip_transition_limit(text):
    # Drop the 0.04 ns limit on addr and wmask, which no cell of the kit meets
    lines = text.splitlines(keepends=True)
    kept = [line for line in lines if not re.match(r"\s*max_transition\s*:\s*0\.04\s*;", line)]
    return "".join(kept), len(lines) - len(kept)


def add_antenna_area(text):
    # Give each input pin a gate area, so that antenna repair sees the nets into the macro
    pattern = re.compile(r"^(\s*)DIRECTION\s+INPUT\s*;\s*$", re.M)
    return pattern.subn(lambda m: f"{m.group(0)}\n{m.group(1)}ANTENNAGATEAREA 0.06 ;", text)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: macro_views.py SRAM_DIR OUT_DIR")
    source = pathlib.Path(sys.argv[1])
    out = pathlib.Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)
    for name in MACROS:
        lib = (source / "lib" / f"{name}_TT_1p8V_25C.lib").read_text()
        lib, removed = strip_transition_limit(lib)
        if removed != 3:
            sys.exit(f"macro_views: expected 3 transition limits in {name}, found {removed}")
        (out / f"{name}.lib").write_text(lib)
        print(f"macro_views: {name}.lib, {removed} transition limits removed")

        lef = (source / "lef" / f"{name}.lef").read_text()
        if "ANTENNA" in lef:
            sys.exit(f"macro_views: {name}.lef already has antenna values")
        lef, added = add_antenna_area(lef)
        if added == 0:
            sys.exit(f"macro_views: no input pins in {name}.lef")
        (out / f"{name}.lef").write_text(lef)
        print(f"macro_views: {name}.lef, ANTENNAGATEAREA on {added} input pins")


if __name__ == "__main__":
    main()
