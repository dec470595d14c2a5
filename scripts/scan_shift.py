"""Gate-level shift simulation through every scan chain of a stitched database.

Run as: python3 scripts/scan_shift.py DATABASE DESCRIPTION OUT_DIR [--lib-dir DIR]
[--length-offset CHAIN:OFFSET]
"""
import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLAVOURS = ("LVT", "RVT", "SLVT")
GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")

CLOCK_GATE = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enable_latched;
  always @*
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


def run(command, log, **options):
    """Run a step with its output in LOG; a failing step ends the check."""
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, **options)
    if result.returncode != 0:
        with open(log) as stream:
            tail = stream.readlines()[-20:]
        sys.stdout.write("".join(tail))
        fail(f"{os.path.basename(command[0])} failed, log in {log}")


def fail(reason):
    print(f"SCAN SHIFT FAIL: {reason}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("description")
    parser.add_argument("out_dir")
    parser.add_argument("--lib-dir", default=os.path.join(ROOT, "build", "lib"))
    parser.add_argument("--length-offset", action="append", default=[],
                        help="CHAIN:OFFSET, added to a chain's described length")
    args = parser.parse_args()
    os.makedirs(args.out_dir, exist_ok=True)
    out_dir = os.path.abspath(args.out_dir)

    try:
        with open(args.description) as stream:
            description = json.load(stream)
        chains = sorted(description["chains"], key=lambda chain: chain["index"])
        design = description["design"]
    except (OSError, ValueError, KeyError) as problem:
        fail(f"no chain description: {problem}")
    if [chain["index"] for chain in chains] != list(range(len(chains))) or not chains:
        fail("the description does not number its chains 0 to N-1")
    lengths = [chain["length"] for chain in chains]
    for change in args.length_offset:
        chain, offset = (int(part) for part in change.split(":"))
        lengths[chain] += offset
        print(f"chain {chain}: length taken as {lengths[chain]} against {chains[chain]['length']} described")

    # NETLIST
    netlist = os.path.join(out_dir, f"{design}.v")
    stubs = os.path.join(out_dir, "hardened_stubs.v")
    script = os.path.join(out_dir, "write_netlist.tcl")
    with open(script, "w") as stream:
        stream.write(f"read_db {{{os.path.abspath(args.database)}}}\n")
        stream.write("source flow/lib/scan.tcl\n")
        stream.write(f"write_scan_netlist {{{netlist}}} {{{stubs}}}\n")
    run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", script],
        os.path.join(out_dir, "write_netlist.log"), cwd=ROOT)

    # CELL MODELS
    # Yosys models the cells from the kit's Liberty. The clock gate has no function
    # there, so its model is written here.
    libraries = [os.path.join(args.lib_dir, f"asap7sc7p5t_{group}_{flavour}_TT.lib")
                 for flavour in FLAVOURS for group in GROUPS]
    missing = [library for library in libraries if not os.path.exists(library)]
    if missing:
        fail(f"no Liberty {missing[0]} (make flow-libs)")
    cells = os.path.join(out_dir, "cells.v")
    commands = "".join(f"read_liberty -overwrite -ignore_miss_func {library}; " for library in libraries)
    run(["yosys", "-q", "-p", commands + f"write_verilog -noattr {cells}"], os.path.join(out_dir, "cells.log"))
    with open(netlist) as stream:
        text = stream.read()
    gates = os.path.join(out_dir, "clock_gates.v")
    with open(gates, "w") as stream:
        for name in sorted(set(re.findall(r"^\s*(ICGx\w+_ASAP7_75t_\w+)\s", text, re.MULTILINE))):
            stream.write(CLOCK_GATE.format(name=name))

    # CHAINS
    header = os.path.join(out_dir, "scan_shift_chains.svh")
    with open(header, "w") as stream:
        stream.write(f"localparam int CHAINS = {len(chains)};\n")
        stream.write(f"localparam int PORT_WIDTH = {72 if design == 'lakeshore_gse' else 8};\n")
        stream.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};\n")
        inversions = ", ".join(f"1'b{chain['inversions'] % 2}" for chain in chains)
        stream.write(f"localparam bit INVERT [CHAINS] = '{{{inversions}}};\n")

    # SIMULATION
    build = os.path.join(out_dir, "obj")
    defines = ["-DTOP_LEVEL"] if design == "lakeshore_gse" else []
    run(["verilator", "--binary", "--top-module", "scan_shift_tb", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-Wno-PINMISSING", "-Wno-LATCH", "-Wno-COMBDLY", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
         "--build-jobs", "1", "-CFLAGS", "-O0", "-Mdir", build, f"-I{out_dir}", *defines,
         os.path.join(ROOT, "tb", "scan_shift_tb.sv"), cells, gates, stubs, netlist],
        os.path.join(out_dir, "verilator.log"))
    log = os.path.join(out_dir, "simulation.log")
    with open(log, "w") as stream:
        result = subprocess.run([os.path.join(build, "Vscan_shift_tb")], stdout=stream, stderr=subprocess.STDOUT)
    with open(log) as stream:
        output = stream.read()
    print(output, end="")
    if result.returncode != 0 or "SCAN SHIFT PASS" not in output:
        fail(f"log in {log}")


main()
