"""Run a SystemVerilog testbench in four states with the team's simulator.

The project's four-state checks call run() and never name the tool.
"""
import subprocess

SIMULATOR = ["poppy", "sim"]

# Runs are zero-delay, so the paths and timing checks of the kit's cell models
# are switched off. They would only slow a large netlist down.
OPTIONS = ["--timescale", "1ns/1ps", "-nospecify"]


def run(files, top, log_path, timeout, threads=1, options=()):
    """Compile and run files with top as the root; the exit code and output, or None and the output on a time-out."""
    command = SIMULATOR + ["--top", top, "--threads", str(threads), *OPTIONS, *options, *map(str, files)]
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = None
    with open(log_path) as log:
        return code, log.read()
