"""Build a SystemVerilog testbench into a program with the team's simulator.

The project's simulation scripts call build() and never name the tool, so
another simulator can take its place here.
"""
import subprocess

SIMULATOR = ["poppy", "verilate"]

# The kit's clock gate cell has no model that simulates in a two-state
# simulator, so benches take this latch and AND of the same function.
CLOCK_GATE_CELL = """module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic open_q;
  always_latch
    if (!CLK)
      open_q = ENA | SE;
  assign GCLK = CLK & open_q;
endmodule
"""

SCAN_CELLS = """module BUFx2_ASAP7_75t_L (output logic Y, input logic A);
  assign Y = A;
endmodule

module AO22x1_ASAP7_75t_L (output logic Y, input logic A1, input logic A2, input logic B1, input logic B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module OR2x2_ASAP7_75t_L (output logic Y, input logic A, input logic B);
  assign Y = A | B;
endmodule
"""

# Kit cells that the RTL instantiates
RTL_CELLS = CLOCK_GATE_CELL + "\n" + SCAN_CELLS


def build(files, top, object_dir, program, log_path, jobs=4, options=()):
    """Compile files with top as the root into object_dir/program; True when it built."""
    command = SIMULATOR + ["--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(jobs),
                           "--top-module", top, "-Wno-fatal", "-Wno-lint", "-Wno-style",
                           "--x-initial", "unique", "--x-assign", "unique", "-CFLAGS", "-O1",
                           "-Mdir", str(object_dir), "-o", program, *options, *map(str, files)]
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    return result.returncode == 0
