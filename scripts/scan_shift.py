#!/usr/bin/env python3
# Scan shift through every chain

import argparse
import glob
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAINS = 16
KIT_MODELS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
KIT_GROUPS = ["INVBUF", "SIMPLE", "AO", "OA", "SEQ"]
EMPTY_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def log(message):
    print(f"scan: {message}", flush=True)


def fail(message):
    print(f"SCAN FAIL: {message}", flush=True)
    sys.exit(1)


def parse_netlist(path):
    with open(path) as handle:
        statements = handle.read().split(";")
    instances = {}
    for index, statement in enumerate(statements):
        match = STATEMENT.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        cell, name, body = match.groups()
        instances[name] = (cell, dict(CONNECTION.findall(body)), index)
    return statements, instances


def is_buffer(cell):
    return re.match(r"^(BUF|HB)", cell) is not None


def is_inverter(cell):
    return cell.startswith("INV") or cell.startswith("CKINV")


def is_scan_flop(cell):
    return cell.startswith("SDFH")


# Find the scan inputs and chain outputs that a net reaches through buffers and inverters
def reach(net, loads, inverted, ends, depth=0):
    if depth > 64:
        fail(f"buffer path from {net} deeper than 64 cells")
    if net.startswith("scan_out["):
        ends.append(("port", net, inverted))
    for name, pin, cell, outputs in loads.get(net, []):
        if is_scan_flop(cell) and pin == "SI":
            ends.append(("flop", name, inverted))
        elif pin == "A" and (is_buffer(cell) or is_inverter(cell)) and "Y" in outputs:
            reach(outputs["Y"], loads, inverted ^ is_inverter(cell), ends, depth + 1)


# Follow each chain from its scan input through the SI pins to its scan output
def trace_chains(instances):
    loads = {}
    flop_count = 0
    for name, (cell, pins, _) in instances.items():
        if is_scan_flop(cell):
            flop_count += 1
            if "SI" in pins:
                loads.setdefault(pins["SI"], []).append((name, "SI", cell, pins))
        elif (is_buffer(cell) or is_inverter(cell)) and "A" in pins:
            loads.setdefault(pins["A"], []).append((name, "A", cell, pins))

    chains = []
    seen = set()
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        flops = []
        inverters = 0
        while True:
            ends = []
            reach(net, loads, False, ends)
            if len(ends) != 1:
                described = ", ".join(f"{kind} {name}" for kind, name, _ in ends) or "nothing"
                fail(f"chain {chain} after {len(flops)} flops: {net} reaches {described}")
            kind, name, inverted = ends[0]
            inverters += inverted
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    fail(f"chain {chain} ends at {name}")
                break
            if name in seen:
                fail(f"chain {chain} reaches {name} a second time")
            seen.add(name)
            flops.append(name)
            net = instances[name][1].get("QN")
            if net is None:
                fail(f"scan flop {name} has no QN connection")
        parity = (len(flops) + inverters) % 2
        chains.append({"flops": flops, "parity": parity})
        log(f"chain {chain}: {len(flops)} flops, {inverters} inverting links between them, parity {parity}")

    if len(seen) != flop_count:
        fail(f"{flop_count - len(seen)} of {flop_count} scan flops are in no chain")
    log(f"every one of {flop_count} scan flops is in a chain")
    return chains


# Write the kit models under each threshold voltage that the netlist uses
# The kit models RVT cells only, so the other flavours get renamed copies.
def cell_models(instances, folder):
    cells = {cell for cell, _, _ in instances.values()}
    flavours = {match.group(1) for cell in cells for match in [re.search(r"_ASAP7_75t_(\w+)$", cell)] if match}
    sources = []
    for group in KIT_GROUPS:
        found = glob.glob(os.path.join(KIT_MODELS, f"asap7sc7p5t_{group}_RVT_*.v"))
        if len(found) != 1:
            fail(f"no single kit model file for {group} in {KIT_MODELS}")
        sources.append(found[0])
    text = "".join(open(path).read() for path in sources)
    defined = set(re.findall(r"^\s*module\s+(\w+)", text, re.M))

    files = []
    for flavour in sorted(flavours):
        renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
        path = os.path.join(folder, f"cells_{flavour}.v")
        with open(path, "w") as handle:
            handle.write(renamed)
        files.append(path)
        defined |= {re.sub(r"_R$", f"_{flavour}", name) for name in defined if name.endswith("_R")}

    macros = {os.path.splitext(os.path.basename(path))[0]: path for path in glob.glob(os.path.join(ROOT, "models/*.v"))}
    empty = []
    for cell in sorted(cells - defined):
        if cell in macros:
            files.append(macros[cell])
        elif EMPTY_CELLS.match(cell):
            empty.append(cell)
        else:
            fail(f"no model for cell {cell}")
    stub = os.path.join(folder, "cells_empty.v")
    with open(stub, "w") as handle:
        handle.write("".join(f"module {cell};\nendmodule\n" for cell in empty))
    files.append(stub)
    return files


def net_text(net):
    return f"{net} " if net.startswith("\\") else net


# Bypass one flop in the middle of a chain in a copy of the netlist
def break_chain(statements, instances, chains, folder):
    chain = 5
    flops = chains[chain]["flops"]
    position = len(flops) // 2
    victim = flops[position]
    cell, pins, index = instances[victim]
    bypassed = instances[flops[position - 1]][1]["SI"]
    old = pins["SI"]
    statement = statements[index]
    pattern = re.compile(r"\.SI\(\s*" + re.escape(old) + r"\s*\)")
    if len(pattern.findall(statement)) != 1:
        fail(f"cannot find the SI connection of {victim}")
    statements[index] = pattern.sub(lambda _: f".SI({net_text(bypassed)})", statement)
    path = os.path.join(folder, "netlist_fault.v")
    with open(path, "w") as handle:
        handle.write(";".join(statements))
    log(f"fault: chain {chain} flop {position} ({victim}) takes SI from {bypassed}, bypassing flop {position - 1}")
    return path


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a gate netlist")
    parser.add_argument("netlist", nargs="?", default=os.environ.get("SCAN_NETLIST", "build/flow/placed.v"))
    parser.add_argument("--fault", action="store_true", help="bypass one flop of chain 5 in a copy; the run must fail")
    parser.add_argument("--build", default=os.environ.get("SCAN_BUILD", "build/scan_shift"))
    arguments = parser.parse_args()

    os.chdir(ROOT)
    simulator = os.environ.get("FOUR_STATE_SIM", "").split()
    if not simulator:
        fail("FOUR_STATE_SIM is not set; run through make")
    if not os.path.isfile(arguments.netlist):
        fail(f"no netlist {arguments.netlist}")
    folder = arguments.build
    os.makedirs(folder, exist_ok=True)
    start = time.time()

    # Trace the chains of the netlist as given
    log(f"reading {arguments.netlist}")
    statements, instances = parse_netlist(arguments.netlist)
    log(f"{len(instances)} instances")
    chains = trace_chains(instances)
    models = cell_models(instances, folder)

    netlist = arguments.netlist
    if arguments.fault:
        netlist = break_chain(statements, instances, chains, folder)
    del statements

    # Simulate the shift
    plusargs = []
    for chain, record in enumerate(chains):
        plusargs += [f"+length_{chain}={len(record['flops'])}", f"+parity_{chain}={record['parity']}"]
    command = simulator + models + [netlist, "tests/scan/scan_shift_tb.sv", "--top", "scan_shift_tb"] + plusargs
    log_path = os.path.join(folder, "fault.log" if arguments.fault else "shift.log")
    log(f"simulating {netlist}, log in {log_path}")
    with open(log_path, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    lines = open(log_path).read().splitlines()
    for line in lines:
        if line.startswith(("PASS:", "FAIL:", "SCAN ")):
            print(line, flush=True)
    log(f"{time.time() - start:.0f} s, simulator exit {status}")
    if status != 0 or not any(line.startswith("SCAN PASS") for line in lines):
        if not any(line.startswith("SCAN FAIL") for line in lines):
            print("\n".join(lines[-20:]))
            fail("the simulation ended without a verdict")
        sys.exit(1)


if __name__ == "__main__":
    main()
