#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# The slice's own pin is taken, since a flat netlist has no clamp instance
SLICE = "u_slice2"
SLICE_PIN = "fill_credit"
FLOP = "u_fill.credit_in_q[2]"


def instance_spans(text, pattern):
    # Instance heads whose name matches, each with the span of its connections
    for match in re.finditer(pattern, text):
        depth = 0
        for index in range(match.end() - 1, len(text)):
            depth += text[index] == "("
            depth -= text[index] == ")"
            if depth == 0:
                yield match.end(), index
                break


def pin_expression(text, start, end, pin):
    match = re.search(rf"\.{pin}\s*\(\s*(.*?)\s*\)\s*(?:,|$)", text[start:end], re.S)
    if not match:
        return None
    return start + match.start(1), start + match.end(1), match.group(1)


def main():
    parser = argparse.ArgumentParser(description="Rewire fill's credit flop of slice 2 to the slice pin ahead of its clamp.")
    parser.add_argument("netlist")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()
    text = Path(args.netlist).read_text()

    slices = list(instance_spans(text, rf"\swcse_slice_\w+\s+\\?{re.escape(SLICE)}\s*\("))
    flops = list(instance_spans(text, rf"\\{re.escape(FLOP)}\S*\s*\("))
    if len(slices) != 1 or len(flops) != 1:
        print(f"credit fault: FAIL, found {len(slices)} instances {SLICE} and {len(flops)} flops {FLOP}")
        return 1
    pin = pin_expression(text, *slices[0], SLICE_PIN)
    flop_d = pin_expression(text, *flops[0], "D")
    if pin is None or flop_d is None:
        print(f"credit fault: FAIL, no pin {SLICE_PIN} on {SLICE} or no D pin on the flop")
        return 1
    start, end, _ = flop_d
    Path(args.out).write_text(text[:start] + pin[2] + text[end:])
    print(f"credit fault: D of {FLOP} moved from {flop_d[2]} to {pin[2]}, {SLICE}/{SLICE_PIN} ahead of its clamp")
    return 0


if __name__ == "__main__":
    sys.exit(main())
