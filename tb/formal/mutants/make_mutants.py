#!/usr/bin/env python3
"""Mutant copies for the equivalence proofs"""

import argparse
import pathlib
import sys

RTL = pathlib.Path(__file__).resolve().parents[3] / "rtl"

TONE_WORD_ELSE = """\
          end else begin
            tone_word_next = tone_word + 2'd1;
"""

SLOT_INCREMENT = """\
            slots_sent_next = slots_sent + 8'd1;
"""

LAST_END_RESET = """\
      last_end <= 1'b0;
"""

LAST_END_LOAD = """\
      last_end <= s5_frame_end & s5_tag[TAG_LAST];
"""

# Each mutant is a list of (text in the RTL, replacement), and every text
# must occur exactly once.
MUTANTS = {
    "pcal_readout_slots_else_bit7": ("pcal_readout", [
        (TONE_WORD_ELSE, TONE_WORD_ELSE + "            slots_sent_next = slots_sent ^ 8'h80;\n"),
    ]),
    "pcal_readout_slots_else_bit0": ("pcal_readout", [
        (TONE_WORD_ELSE, TONE_WORD_ELSE + "            slots_sent_next = slots_sent ^ 8'h01;\n"),
    ]),
    "pcal_readout_slots_then_bit0": ("pcal_readout", [
        (SLOT_INCREMENT, "            slots_sent_next = (slots_sent + 8'd1) ^ 8'h01;\n"),
    ]),
    "pcal_accumulator_last_end_no_reset": ("pcal_accumulator", [
        (LAST_END_RESET, ""),
    ]),
    "pcal_accumulator_last_end_every_frame": ("pcal_accumulator", [
        (LAST_END_RESET, ""),
        (LAST_END_LOAD, "      last_end <= s5_frame_end;\n"),
    ]),
}


def make(name, out):
    module, edits = MUTANTS[name]
    text = (RTL / f"{module}.sv").read_text()
    edits = [(f"module {module} #(", f"module {module}_mutant #(")] + edits
    for old, new in edits:
        count = text.count(old)
        if count != 1:
            sys.exit(f"make_mutants: {name}: expected one match in rtl/{module}.sv, found {count}:\n{old}")
        text = text.replace(old, new)
    path = out / f"{name}.sv"
    path.write_text(text)
    print(f"make_mutants: wrote {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("names", nargs="*", default=sorted(MUTANTS))
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    for name in args.names:
        make(name, args.out)


if __name__ == "__main__":
    main()
