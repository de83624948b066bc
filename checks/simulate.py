#!/usr/bin/env python3
# ============================================================================
# simulate.py : tool runs, cell models and Verilator builds for the checks
# ============================================================================

import hashlib
import os
import re
import subprocess

import netlist

ROOT    = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECKS  = os.path.join(ROOT, "checks")
THREADS = os.environ.get("CHECK_THREADS", "4")

# Cells that Liberty gives no function for, modelled in clock_gate_cells.sv
GATE_CELLS = ["sg13g2_lgcp_1", "sg13g2_slgcp_1"]


class RunError(Exception):
    pass


def run(command, log, timeout, cwd=ROOT, environment=None):
    """Run a command into a log file and return its output. A time-out or a
    non-zero exit raises RunError."""
    merged = dict(os.environ, TMPDIR="/tmp", **(environment or {}))
    with open(log, "w") as output:
        output.write("# " + " ".join(command) + "\n")
        output.flush()
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    cwd=cwd, env=merged, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise RunError(f"{os.path.basename(command[0])} timed out after {timeout} s (log {log})")
        except OSError as error:
            raise RunError(f"{command[0]} could not start: {error}")
    text = open(log, errors="replace").read()
    if result.returncode != 0:
        raise RunError(f"{os.path.basename(command[0])} exited with {result.returncode} (log {log})")
    return text


def require(*paths):
    for path in paths:
        if not os.path.isfile(path):
            raise RunError(f"missing file {path}")


def cell_models(folder):
    """Verilator models of the kit cells, read from Liberty by Yosys."""
    require(netlist.CELL_LIB)
    models = os.path.join(folder, "cells_liberty.v")
    script = f"read_liberty -ignore_miss_func {netlist.CELL_LIB}; write_verilog -noattr {models}"
    run(["yosys", "-q", "-p", script], os.path.join(folder, "cells_liberty.log"), 300)

    # Any partial model of a clock gate cell gives way to the own one
    text = open(models).read()
    for cell in GATE_CELLS:
        text = re.sub(rf"\bmodule {cell}\(.*?\nendmodule\n", "", text, flags=re.S)
    with open(models, "w") as output:
        output.write(text)
    return models


def fingerprint(files, options):
    digest = hashlib.sha256(" ".join(options).encode())
    for path in files:
        digest.update(path.encode())
        with open(path, "rb") as source:
            digest.update(source.read())
    return digest.hexdigest()


def verilator(folder, top, files, options, timeout=1800):
    """Build a Verilator binary once for the same sources and options."""
    require(*files)
    binary  = os.path.join(folder, "obj", "simulation")
    stamp   = os.path.join(folder, "obj", "sources.sha256")
    current = fingerprint(files, options)
    if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read() == current:
        return binary
    if os.path.isfile(stamp):
        os.remove(stamp)
    command = ["verilator", "--binary", "--timing", "-j", THREADS, "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
               "-Wno-ZERODLY", "--Mdir", os.path.join(folder, "obj"), "--top-module", top,
               "-o", "simulation", *options, *files]
    run(command, os.path.join(folder, "build.log"), timeout)
    if not os.path.isfile(binary):
        raise RunError(f"Verilator wrote no binary in {folder}")
    with open(stamp, "w") as output:
        output.write(current)
    return binary
