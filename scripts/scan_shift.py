#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist through every chain of the chain list."""

import argparse
import os
import re
import shlex
import subprocess
import sys

CHAINS = 8
HERE = os.path.dirname(os.path.abspath(__file__))
BENCH = os.path.join(HERE, "..", "tests", "scan", "minv_scan_tb.sv")


def read_chains(path):
    """[(chain, length)] of a chain list, each header's count checked against its flops."""
    chains = []
    flops = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            header = re.match(r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)$", line.strip())
            if header:
                chain, port_in, port_out, length = (int(value) for value in header.groups())
                if not chain == port_in == port_out == len(chains):
                    raise ValueError("%s:%d: chain %d out of order or on other ports" % (path, number, chain))
                chains.append([chain, length, 0])
            elif line.startswith("  ") and line.strip() and chains:
                chains[-1][2] += 1
                flops.append(line.strip())
            elif line.strip():
                raise ValueError("%s:%d: unparsed line" % (path, number))
    if len(chains) != CHAINS:
        raise ValueError("%s: %d chains, not %d" % (path, len(chains), CHAINS))
    for chain, length, listed in chains:
        if length != listed:
            raise ValueError("%s: chain %d has %d flops listed under a count of %d" % (path, chain, listed, length))
    if len(set(flops)) != len(flops):
        raise ValueError("%s: a flop stands on two chains" % path)
    return [(chain, length) for chain, length, _ in chains]


def gate_files(netlist, bench):
    """Simulator file list of a netlist with the kit's cell and sram models."""
    kit = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref")
    # the cells' timing checks and path delays are all zero, so they are left out
    return [
        "+define+FUNCTIONAL",
        "+nospecify",
        "-v %s/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" % kit,
        "-v %s/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" % kit,
        "-v %s/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" % kit,
        "-v %s/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" % kit,
        "-v %s/sg13g2_stdcell/verilog/sg13g2_stdcell.v" % kit,
        "-v %s/sg13g2_stdcell/verilog/sg13g2_udp.v" % kit,
        os.path.abspath(netlist),
        os.path.abspath(bench),
    ]


def simulate(simulator, plusargs, netlist, bench, out, name):
    """Runs one simulation in out; its exit status, printed lines and log."""
    os.makedirs(out, exist_ok=True)
    files = os.path.abspath(os.path.join(out, name + "_files.f"))
    with open(files, "w") as listing:
        listing.write("\n".join(gate_files(netlist, bench)) + "\n")
    log = os.path.join(out, name + ".log")
    with open(log, "w") as handle:
        status = subprocess.call(shlex.split(simulator) + ["-f", files] + plusargs, stdout=handle,
                                 stderr=subprocess.STDOUT, cwd=out)
    with open(log) as handle:
        return status, handle.read().splitlines(), log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--simulate", required=True, help="command that compiles and runs a simulation")
    parser.add_argument("--out", required=True, help="build folder")
    arguments = parser.parse_args()

    try:
        chains = read_chains(arguments.chains)
    except (ValueError, OSError) as error:
        sys.exit("FAIL %s" % error)

    plusargs = ["+chain%d=%d" % chain for chain in chains]
    status, lines, log = simulate(arguments.simulate, plusargs, arguments.netlist, BENCH, arguments.out, "scan_shift")
    results = [line for line in lines if re.match(r"scan: chain \d+ length", line)]
    for line in lines:
        if line.startswith("scan:"):
            print(line)
    bad = [line for line in results if not line.endswith(" 0 mismatches")]
    if bad:
        print("FAIL %d chains do not shift, see %s" % (len(bad), log))
        return 1
    if status != 0 or len(results) != CHAINS:
        print("FAIL the simulation ended with status %d and %d of %d chain results, see %s"
              % (status, len(results), CHAINS, log))
        return 1
    print("PASS %d chains of %s flops shift at 40 ns" % (CHAINS, "/".join(str(length) for _, length in chains)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
