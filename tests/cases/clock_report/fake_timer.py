#!/usr/bin/env python3
import sys

# Stands in for the timer: answers the report's script with a small fixed tree, whose clock gate
# output reaches 55 ps of slew, and fails outright when the script asks for the corner BROKEN.
script = open(sys.argv[1]).read()
if "corner BROKEN" in script:
    print("crashed")
    sys.exit(1)
print("LATENCY clk u_a/CLK 250.0 240.0 0")
print("LATENCY clk u_b/CLK 270.0 262.0 0")
print("LATENCY clk u_ram/clk 265.0 258.0 1")
print("SLEW clk clk_root/A 20.0")
print("SLEW clk clk_root/Y 35.0")
print("SLEW clk u_gate/GCLK 55.0")
print("SLEW clk u_a/CLK 38.0")
print("SLEW clk u_b/CLK 54.0")
print("TIMER DONE")
