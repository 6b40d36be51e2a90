#!/usr/bin/env python3
# ============================================================================
# sim_cells.py : kit cell models for netlist simulation
# ============================================================================
"""Write the kit's RVT cell models for every threshold flavour of a netlist."""

import argparse
import glob
import os
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")

# Functional clock gate, as in the testbench: enable latched while CLK is low
ICG_MODEL = """module {name} (GCLK, ENA, SE, CLK);
	output GCLK;
	input ENA, SE, CLK;
	reg enable_latch;
	always @(*) if (!CLK) enable_latch = ENA | SE;
	assign GCLK = CLK & enable_latch;
endmodule
"""


def convert(text, suffix, keep_primitives):
    if not keep_primitives:
        text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", text, flags=re.S)
    out = []
    for found in re.finditer(r"(\bmodule\s+(\w+).*?\bendmodule\b)|((?:(?!\bmodule\b).)+)", text, flags=re.S):
        if found.group(1) is None:
            out.append(found.group(3))
            continue
        body, name = found.group(1), found.group(2)
        # The kit's clock gate runs through a table latch whose timing-check
        # nets let gated flops take their next data in zero-delay simulation.
        if name.startswith("ICG"):
            body = ICG_MODEL.format(name=name)
        # The clock tree is zero-delay buffers, so a flop would update ahead
        # of a flop further down the tree. A 20 ps output delay removes the
        # race without reaching the next edge.
        elif SEQUENTIAL.match(name):
            body = re.sub(r"\bbuf\s*\(\s*(QN?)\s*,", r"buf #0.02 (\1,", body)
        out.append(body.replace("_ASAP7_75t_R", f"_ASAP7_75t_{suffix}"))
    return "".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--models", required=True, help="the kit's verilog/stdcell folder")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sources = sorted(glob.glob(os.path.join(args.models, "asap7sc7p5t_*_RVT_TT_*.v")))
    physical = os.path.join(args.models, "empty.v")
    groups = {re.match(r"asap7sc7p5t_([A-Z]+)_", os.path.basename(path)).group(1) for path in sources}
    if groups != {"AO", "INVBUF", "OA", "SEQ", "SIMPLE"}:
        print(f"sim cells: expected the five RVT model files in {args.models}, found {sorted(groups)}", file=sys.stderr)
        return 1
    if not os.path.isfile(physical):
        print(f"sim cells: no models of the tap and fill cells in {args.models}", file=sys.stderr)
        return 1
    sources.append(physical)

    os.makedirs(args.out, exist_ok=True)
    for suffix in FLAVOURS:
        with open(os.path.join(args.out, f"cells_{suffix}.v"), "w") as handle:
            for path in sources:
                with open(path) as source:
                    handle.write(convert(source.read(), suffix, keep_primitives=suffix == "R"))
                handle.write("\n")
    print(f"sim cells: {len(sources)} model files in {len(FLAVOURS)} flavours under {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
