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


SPARE_FLOP = re.compile(r"spare_m\d+_flop\d+$")


def read_chains(path, orders=None, marks=None):
    """[(chain, length)] of a chain list, each header's count checked against its flops; orders, when
    given, takes each chain's flops in their listed order, and marks each spare flip-flop's name with
    whether the list marks it."""
    chains = []
    flops = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            header = re.match(r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)$", line.strip())
            words = line.split()
            if header:
                chain, port_in, port_out, length = (int(value) for value in header.groups())
                if not chain == port_in == port_out == len(chains):
                    raise ValueError("%s:%d: chain %d out of order or on other ports" % (path, number, chain))
                chains.append([chain, length, 0])
            elif line.startswith("  ") and chains and (len(words) == 1 or words[1:] == ["spare"]):
                chains[-1][2] += 1
                flops.append(words[0])
                if orders is not None:
                    orders.setdefault(chains[-1][0], []).append(words[0])
                if marks is not None and (len(words) == 2 or SPARE_FLOP.match(words[0])):
                    marks[words[0]] = len(words) == 2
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


REPEATER = re.compile(r"sg13g2_(buf|inv|dlygate)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)


def netlist_chains(path):
    """{chain: [flops]} as the netlist stitches them: from scan_in[k] through repeaters to a scan data
    pin, from that flop's Q to the next, until scan_out[k]."""
    with open(path) as source:
        text = source.read()
    loads = {}
    outputs = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        name = name.lstrip("\\")
        for pin, net in PIN.findall(body):
            net = net.strip()
            if pin in ("Q", "X", "Y"):
                outputs[(name, pin)] = net
            elif not net.startswith("{"):
                loads.setdefault(net, []).append((name, master, pin))
    for port, net in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
        loads.setdefault(net, []).append((port, "assign", "A"))
        outputs[(port, "X")] = port

    def next_stop(net, chain):
        """The flop whose scan data the net reaches through repeaters, or the chain's scan output."""
        nets = [net]
        found = []
        seen = set()
        while nets:
            current = nets.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == "scan_out[%d]" % chain:
                found.append(("end", None))
            for name, master, pin in loads.get(current, []):
                if pin == "SCD":
                    found.append(("flop", name))
                elif REPEATER.match(master) or master == "assign":
                    out = outputs.get((name, "X")) or outputs.get((name, "Y"))
                    if out:
                        nets.append(out)
        if len(found) != 1:
            raise ValueError("chain %d: %s reaches %d scan inputs or ends" % (chain, net, len(found)))
        return found[0]

    chains = {}
    for chain in range(CHAINS):
        order = []
        kind, name = next_stop("scan_in[%d]" % chain, chain)
        while kind == "flop":
            if name in order or len(order) > 100000:
                raise ValueError("chain %d: loops at %s" % (chain, name))
            order.append(name)
            kind, name = next_stop(outputs.get((name, "Q"), ""), chain)
        chains[chain] = order
    return chains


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
    parser.add_argument("--order-only", action="store_true", help="compare the list with the netlist only")
    arguments = parser.parse_args()

    listed = {}
    marks = {}
    try:
        chains = read_chains(arguments.chains, listed, marks)
        stitched = netlist_chains(arguments.netlist)
    except (ValueError, OSError) as error:
        sys.exit("FAIL %s" % error)

    # the list marks every spare flip-flop, and nothing else, with "spare"
    wrong = sorted(name for name, marked in marks.items() if marked != bool(SPARE_FLOP.match(name)))
    for name in wrong:
        print("scan: %s is %s" % (name, "marked spare but is a logic flop" if marks[name] else "a spare flop left unmarked"))
    if wrong:
        print("FAIL %d flops marked against their names: %s" % (len(wrong), " ".join(wrong)))
    spares = sum(1 for name, marked in marks.items() if marked and name not in wrong)
    print("scan: %d flops on the chains, %d of them spare flip-flops" % (sum(length for _, length in chains), spares))
    unequal = [chain for chain, _ in chains if listed.get(chain, []) != stitched.get(chain)]
    for chain in unequal:
        print("scan: chain %d lists %d flops, the netlist stitches %d; they part at position %d" % (
            chain, len(listed.get(chain, [])), len(stitched[chain]),
            next((i for i, (a, b) in enumerate(zip(listed.get(chain, []), stitched[chain])) if a != b),
                 min(len(listed.get(chain, [])), len(stitched[chain])))))
    if unequal:
        print("FAIL %d chains listed out of netlist order: %s" % (len(unequal), " ".join(map(str, unequal))))
    if arguments.order_only:
        if not unequal and not wrong:
            print("PASS %d chains listed in netlist order, spares marked" % CHAINS)
        return 1 if unequal or wrong else 0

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
    if unequal or wrong:
        return 1
    if status != 0 or len(results) != CHAINS:
        print("FAIL the simulation ended with status %d and %d of %d chain results, see %s"
              % (status, len(results), CHAINS, log))
        return 1
    print("PASS %d chains of %s flops shift at 40 ns, listed in netlist order"
          % (CHAINS, "/".join(str(length) for _, length in chains)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
