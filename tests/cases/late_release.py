#!/usr/bin/env python3
"""Deliberate test fault: a copy of quad_reset.sv whose ADC domain leaves reset one edge late.

Usage: late_release.py RTL COPY

The copy puts one more flop between the ADC synchronizer and the release flops, so the first ADC
word after a partition reset is taken at adc_clk edge 5 instead of edge 4. The testbench must fail
on a design built with the copy, also without reading the partition's ports. Exits 1 unless the
release block is found exactly once.
"""

import sys

RELEASE = """    always_ff @(posedge adc_clk or negedge rst_n) begin
        if (!rst_n) begin
            adc_release <= '0;
        end else begin
            adc_release <= {ADC_TREES{adc_sync_n}};
        end
    end
"""
LATE = """    logic adc_late_n;

    always_ff @(posedge adc_clk or negedge rst_n) begin
        if (!rst_n) begin
            adc_late_n <= 1'b0;
            adc_release <= '0;
        end else begin
            adc_late_n <= adc_sync_n;
            adc_release <= {ADC_TREES{adc_late_n}};
        end
    end
"""


def main(argv):
    if len(argv) != 3:
        print(__doc__, file=sys.stderr)
        return 2
    source, copy = argv[1:]
    text = open(source).read()
    if text.count(RELEASE) != 1:
        print(f"late_release.py: {text.count(RELEASE)} ADC release blocks in {source}, not one", file=sys.stderr)
        return 1
    with open(copy, "w") as file:
        file.write(text.replace(RELEASE, LATE))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
