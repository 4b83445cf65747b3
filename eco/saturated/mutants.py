#!/usr/bin/env python3
"""Mutants of STATUS.SATURATED (release 1.2.1): each a copy of the patched
RTL with one fault in the bit, which the patched bench must fail.

usage: tests/saturated/mutants.py PATCHED_RTL OUT

Writes OUT/NAME/rtl for each mutant and fails where an edit does not apply
exactly once.
"""
import pathlib
import shutil
import sys

CLEAR = "    if (!rst_n || clear_counts) begin\n      saturated_q <= 1'b0;"
SET = "      saturated_q <= saturated_q | (|sat_any_q);"
PORT_DECLARATION = "  input  logic                                 rst_n,\n"
PORT_CONNECTION = "    .rst_n          (west_copy_n[9]),\n"

MUTANTS = {
    # a saturation in the cycle of CLEAR_COUNTS wins over the clear
    "set_wins": [(CLEAR, "    if (!rst_n || (clear_counts && !(|sat_any_q))) begin\n"
                         "      saturated_q <= 1'b0;")],
    # a reset of the register port alone clears the bit
    "port_reset_clears": [(CLEAR, "    if (!rst_n || clear_counts || !port_reset_n) begin\n"
                                  "      saturated_q <= 1'b0;")],
    # a core reset clears the bit only with the register port's reset
    "core_reset_alone_keeps": [(CLEAR, "    if ((!rst_n && !port_reset_n) || clear_counts) begin\n"
                                       "      saturated_q <= 1'b0;")],
    # the bit is never set
    "never_set": [(SET, "      saturated_q <= saturated_q;")],
}


def replace_once(text, old, new, where):
    if text.count(old) != 1:
        sys.exit(f"mutants: {where}: the edit applies {text.count(old)} times, not once")
    return text.replace(old, new)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source = pathlib.Path(sys.argv[1])
    out = pathlib.Path(sys.argv[2])
    for name, edits in MUTANTS.items():
        root = out / name
        shutil.rmtree(root, ignore_errors=True)
        shutil.copytree(source, root / "rtl")
        core = root / "rtl/top/gridder_reg_core.sv"
        text = core.read_text()
        for old, new in edits:
            text = replace_once(text, old, new, f"{name}, {core}")
        # the register port's reset, brought to the register block
        if "port_reset_n" in text:
            text = replace_once(text, PORT_DECLARATION, PORT_DECLARATION +
                                "  input  logic                                 port_reset_n,\n", f"{name}, {core}")
            top = root / "rtl/top/gridder.sv"
            top.write_text(replace_once(top.read_text(), PORT_CONNECTION, PORT_CONNECTION +
                                        "    .port_reset_n   (reg_reset_n),\n", f"{name}, {top}"))
        core.write_text(text)
        print(f"mutants: {name} in {root / 'rtl'}")


if __name__ == "__main__":
    main()
