"""Build a SystemVerilog testbench into a program with the team's simulator.

The project's simulation scripts call build() and never name the tool, so
another simulator can take its place here.
"""
import subprocess
from pathlib import Path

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

# Kit cells that the RTL instantiates
RTL_CELLS = CLOCK_GATE_CELL + "\n" + (Path(__file__).resolve().parent.parent / "tb" / "spine_cells.v").read_text()


def build(files, top, object_dir, program, log_path, jobs=4, options=()):
    """Compile files with top as the root into object_dir/program; True when it built."""
    command = SIMULATOR + ["--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(jobs),
                           "--top-module", top, "-Wno-fatal", "-Wno-lint", "-Wno-style",
                           "--x-initial", "unique", "--x-assign", "unique", "-CFLAGS", "-O1",
                           "-Mdir", str(object_dir), "-o", program, *options, *map(str, files)]
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    return result.returncode == 0
