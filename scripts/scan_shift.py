#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import os
import pathlib
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
TESTBENCH = ROOT / "tb" / "scan_shift_tb.sv"
MACRO_MODELS = sorted((ROOT / "rtl" / "macros").glob("*.sv"))
TOP = "larimar_umh"
CHAINS = 17
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
START = time.monotonic()


class CheckError(Exception):
    pass


def say(text):
    print(f"SCAN [{time.monotonic() - START:6.1f} s] {text}", flush=True)


def plain_name(name):
    """Drop Verilog and database escapes, so both spellings of a name meet"""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\\(.)", r"\1", name)


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


# Chain file

def read_chains(path):
    chains = {}
    lines = path.read_text().splitlines()
    index = 0
    while index < len(lines):
        line = lines[index].strip()
        index += 1
        if not line:
            continue
        match = re.fullmatch(r"chain (\d+) (\d+)", line)
        if not match:
            raise CheckError(f"{path}:{index}: expected 'chain BIT LENGTH', found '{line}'")
        bit, length = int(match.group(1)), int(match.group(2))
        if bit in chains:
            raise CheckError(f"{path}:{index}: chain {bit} is listed twice")
        if bit >= CHAINS:
            raise CheckError(f"{path}:{index}: chain {bit} has no scan port")
        if length == 0:
            raise CheckError(f"{path}:{index}: chain {bit} is empty")
        members = [plain_name(name) for name in lines[index:index + length]]
        if len(members) < length or any(not name or " " in name or name.startswith("chain ") for name in members):
            raise CheckError(f"{path}:{index}: chain {bit} does not list {length} instance names")
        chains[bit] = members
        index += length
    missing = sorted(set(range(CHAINS)) - set(chains))
    if missing:
        raise CheckError(f"{path}: no chain for scan bits {missing}")
    seen = {}
    for bit, members in chains.items():
        for name in members:
            if name in seen:
                raise CheckError(f"{path}: {name} is in chain {seen[name]} and chain {bit}")
            seen[name] = bit
    return [chains[bit] for bit in range(CHAINS)]


# Netlist

def read_netlist(path, copy):
    """Read the cells of a flat netlist

    Returns each instance's cell and the name that the simulation knows it by.
    Verilator rejects an instance named like a net, which the database can
    write, so such instances are renamed in a copy of the netlist.
    """
    text = path.read_text()
    body = re.search(r"\bmodule\s+" + TOP + r"\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        raise CheckError(f"{path}: no module {TOP}")
    if re.search(r"^\s*module\s+(?!" + TOP + r"\b)", text, re.M):
        raise CheckError(f"{path}: holds modules besides {TOP}, expected a flat netlist")
    nets = {plain_name(match.group(1)) for match in
            re.finditer(r"^\s*(?:wire|input|output|inout)\s*(?:\[[^\]]*\])?\s*(\\\S+|[A-Za-z_][\w$]*)\s*;", body.group(1), re.M)}
    cells = {}
    aliases = {}

    def rename(match):
        cell, name = match.group(2), plain_name(match.group(4))
        if cell in KEYWORDS:
            return match.group(0)
        cells[name] = cell
        if name not in nets:
            return match.group(0)
        aliases[name] = name + "__cell"
        return match.group(1) + cell + match.group(3) + verilog_name(aliases[name]) + match.group(5)

    header = r"^(\s*)([A-Za-z_][\w$]*)(\s+)(\\\S+\s|[A-Za-z_][\w$]*)(\s*\()"
    renamed = re.sub(header, rename, text, flags=re.M)
    ports = re.search(r"\boutput\s+\[(\d+):0\]\s+scan_out\b", body.group(1))
    if not ports or int(ports.group(1)) != CHAINS - 1:
        raise CheckError(f"{path}: scan_out is not {CHAINS} bits wide")
    if aliases:
        copy.write_text(renamed)
        path = copy
    return cells, {name: aliases.get(name, name) for name in cells}, path, len(aliases)


def check_membership(chains, cells):
    faults = []
    listed = set()
    for bit, members in enumerate(chains):
        for name in members:
            listed.add(name)
            if name not in cells:
                faults.append(f"chain {bit}: {name} is not in the netlist")
            elif not cells[name].startswith("SDFH"):
                faults.append(f"chain {bit}: {name} is a {cells[name]}, not a scan flop")
    for name, cell in sorted(cells.items()):
        if cell.startswith("SDFH") and name not in listed:
            faults.append(f"{name} ({cell}) is in no chain")
    return faults


# Cell models

def kit_modules():
    """Map each RVT cell of the kit to its Verilog text"""
    modules = {}
    kit = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    files = sorted((kit / "verilog" / "stdcell").glob("asap7sc7p5t_*_RVT_*.v"))
    if not files:
        raise CheckError(f"no ASAP7 cell models under {kit}")
    for path in files:
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", path.read_text(), re.S | re.M):
            modules[match.group(1)] = match.group(0)
    return modules


def lean_model(text, base, flavour):
    """Keep the function of a kit cell and drop its timing

    Verilator takes over 13 minutes to build this netlist with the kit's
    sequential UDPs, so the flop and latch tables become always blocks and the
    timing-check copies of the inputs (delayed_*) become the pins themselves.
    """
    header, _, rest = text.partition("// Function")
    function = re.split(r"//\s*Timing|\bspecify\b", rest)[0]
    lines = []
    for line in header.splitlines():
        if re.search(r"\bnotifier\b|\bdelayed_", line):
            continue
        lines.append(line)
    for line in function.splitlines():
        line = re.sub(r"\bdelayed_(\w+)", r"\1", line)
        call = re.match(r"\s*(altos_\w+)\s*\((.*)\);", line)
        if call:
            kind, pins = call.group(1), [pin.strip() for pin in call.group(2).split(",")]
            if kind.endswith("_err"):
                continue
            if kind == "altos_dff":
                line = f"\tscan_sim_flop state (.q({pins[0]}), .clock({pins[2]}), .d({pins[3]}));"
            elif kind == "altos_latch":
                line = f"\tscan_sim_latch state (.q({pins[0]}), .enable({pins[2]}), .d({pins[3]}));"
            else:
                raise CheckError(f"{base}_ASAP7_75t_{flavour}: no model for the kit table {kind}")
        lines.append(line)
    lines.append("endmodule")
    model = "\n".join(lines).replace(f"{base}_ASAP7_75t_R", f"{base}_ASAP7_75t_{flavour}")
    if re.search(r"\b(notifier|delayed_\w+|altos_\w+)\b", model):
        raise CheckError(f"{base}_ASAP7_75t_{flavour}: timing names left in the model")
    return model


def write_cell_models(cells, path):
    modules = kit_modules()
    used = sorted(set(cells.values()))
    out = ["// Cell models for the scan shift simulation, generated by scripts/scan_shift.py from the ASAP7 kit models",
           "",
           "module scan_sim_flop (output reg q, input clock, input d);",
           "  always @(posedge clock) q <= d;",
           "endmodule",
           "",
           "module scan_sim_latch (output reg q, input enable, input d);",
           "  always_latch if (enable) q = d;",
           "endmodule",
           ""]
    macros = {model.stem for model in MACRO_MODELS}
    missing = []
    for cell in used:
        if cell in macros:
            continue
        match = re.fullmatch(r"(\w+)_ASAP7_75t_(R|L|SL)", cell)
        if not match or match.group(1) not in modules:
            missing.append(cell)
            continue
        out.append(lean_model(modules[match.group(1)], match.group(1), match.group(2)))
        out.append("")
    if missing:
        raise CheckError(f"no model for cells {', '.join(missing)}")
    path.write_text("\n".join(out))
    return len(used)


# Stimulus

def plan_stimulus(chains, seed):
    """Lay out the scan_in streams and the cycles at which every flop is read

    A load shifts the longest chain's length, so that afterwards each flop holds
    one bit of its global index and the loads together name every flop. A
    random load, a walking one and zero and a random flush follow. After n
    clocks flop p of a chain (0 next to scan_in) holds input bit n-1-p,
    inverted p+1 times, and scan_out shows bit n-L, inverted L times.
    """
    longest = max(len(members) for members in chains)
    total = sum(len(members) for members in chains)
    width = max(1, (total - 1).bit_length())
    generator = random.Random(seed)
    first = []
    offset = 0
    for members in chains:
        first.append(offset)
        offset += len(members)

    streams = [[] for _ in chains]
    samples = []
    expected = []

    def load(value_of):
        for bit, members in enumerate(chains):
            length = len(members)
            filler = [generator.getrandbits(1) for _ in range(longest - length)]
            values = [value_of(bit, position) ^ ((position + 1) & 1) for position in range(length)]
            streams[bit] += filler + values[::-1]
        samples.append(len(streams[0]))
        expected.append([value_of(bit, position) for bit, members in enumerate(chains) for position in range(len(members))])

    for index_bit in range(width):
        load(lambda bit, position: ((first[bit] + position) >> index_bit) & 1)
    random_load = [[generator.getrandbits(1) for _ in members] for members in chains]
    load(lambda bit, position: random_load[bit][position])

    for walking in (1, 0):
        for bit in range(len(chains)):
            streams[bit] += [1 - walking] * longest + [walking] + [1 - walking] * longest
    for bit in range(len(chains)):
        streams[bit] += [generator.getrandbits(1) for _ in range(2 * longest)]
    return streams, samples, expected, width


def write_stimulus(streams, samples, path):
    sampled = set(samples)
    cycles = len(streams[0])
    rows = []
    for cycle in range(cycles):
        word = "".join(str(streams[bit][cycle]) for bit in reversed(range(len(streams))))
        rows.append(("1" if cycle + 1 in sampled else "0") + word)
    path.write_text("\n".join(rows) + "\n")
    return cycles


def write_probes(chains, aliases, cycles, path):
    names = [name for members in chains for name in members]
    words = (len(names) + 1023) // 1024
    lines = [f"// Flop outputs in chain order, generated by scripts/scan_shift.py",
             f"localparam int FLOPS = {len(names)};",
             f"localparam int CYCLES = {cycles};",
             f"localparam int WORDS = {words};",
             "wire [WORDS*1024-1:0] flops;"]
    if words * 1024 > len(names):
        lines.append("assign flops[WORDS*1024-1:FLOPS] = '0;")
    for index, name in enumerate(names):
        lines.append(f"assign flops[{index}] = dut.{verilog_name(aliases[name])}.QN;")
    path.write_text("\n".join(lines) + "\n")


# Simulator

def run(command, log, cwd):
    with open(log, "w") as handle:
        process = subprocess.Popen(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            handle.write(line)
            if line.startswith("SCAN"):
                say(line.strip()[5:])
        process.wait()
    if process.returncode != 0:
        tail = "".join(open(log).readlines()[-20:])
        raise CheckError(f"{command[0]} failed with exit code {process.returncode}, see {log}\n{tail}")


def write_netlist(database, work, threads):
    say(f"writing the netlist of {database}")
    script = work / "write_netlist.tcl"
    netlist = work / "netlist.v"
    script.write_text(f"read_db {database}\n"
                      f"write_verilog -remove_cells {{FILLER* DECAP* TAPCELL*}} {netlist}\n")
    run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads), str(script)],
        work / "write_netlist.log", work)
    return netlist


def build_simulator(netlist, models, work, threads):
    # Skip the DFG pass and C++ optimization, because the pass alone takes
    # about 160 s on this netlist while the whole shift then runs in seconds
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--build-jobs", str(threads),
               "-fno-dfg", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD", "-Wno-MULTIDRIVEN",
               "--x-assign", "fast", "--x-initial", "fast",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--top-module", "scan_shift_tb", "-I" + str(work), "-o", "scan_shift_sim", "--Mdir", str(work / "obj"),
               str(TESTBENCH), str(netlist), str(models)] + [str(model) for model in MACRO_MODELS]
    shutil.rmtree(work / "obj", ignore_errors=True)
    run(command, work / "build.log", work)


# Comparison

def compare_flush(chains, streams, observed):
    results = []
    for bit, members in enumerate(chains):
        length = len(members)
        first = None
        for cycle in range(length, len(observed) + 1):
            want = streams[bit][cycle - length] ^ (length & 1)
            have = observed[cycle - 1][bit]
            if have != want:
                first = f"flush: scan_out[{bit}] is {have} after clock {cycle}, expected {want}"
                break
        results.append(first)
    return results


def compare_flops(chains, expected, sampled, width):
    results = [None] * len(chains)
    names = [(bit, position, name) for bit, members in enumerate(chains) for position, name in enumerate(members)]
    locate = {index: (bit, position) for index, (bit, position, _) in enumerate(names)}
    for index, (bit, position, name) in enumerate(names):
        if results[bit] is not None:
            continue
        held = [sample[index] for sample in sampled]
        want = [load[index] for load in expected]
        if held == want:
            continue
        code = sum(held[index_bit] << index_bit for index_bit in range(width))
        where = "an unknown place"
        if code in locate:
            where = "chain {} position {}".format(*locate[code])
        results[bit] = f"load: {name} at position {position} holds the pattern of {where}"
    return results


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a netlist")
    parser.add_argument("netlist", type=pathlib.Path, help="flat netlist (.v), or a database (.odb) to write it from")
    parser.add_argument("--chains", type=pathlib.Path, default=ROOT / "build" / TOP / "reports" / "scan_chains.txt")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "scan_sim" / "run")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    args.chains = args.chains.resolve()
    work = args.build.resolve()
    work.mkdir(parents=True, exist_ok=True)

    try:
        # Read the chain order and the netlist
        for path in (args.netlist, args.chains, TESTBENCH):
            if not path.is_file():
                raise CheckError(f"{path} does not exist")
        netlist = args.netlist.resolve()
        if netlist.suffix == ".odb":
            netlist = write_netlist(netlist, work, args.threads)
        say(f"reading {args.chains}")
        chains = read_chains(args.chains)
        say(f"reading {netlist}")
        cells, aliases, netlist, renamed = read_netlist(netlist, work / "netlist_renamed.v")
        if renamed:
            say(f"renamed {renamed} instances that share a name with a net, in {netlist}")
        flops = sum(cell.startswith("SDFH") for cell in cells.values())
        say(f"{len(cells)} cells, {flops} scan flops, {sum(map(len, chains))} flops in {len(chains)} chains")
        faults = check_membership(chains, cells)
        if faults:
            for fault in faults[:20]:
                print(f"  {fault}")
            raise CheckError(f"{len(faults)} flops differ between the chain file and the netlist")

        # Write the models, stimulus and probes
        count = write_cell_models(cells, work / "cells.v")
        streams, samples, expected, width = plan_stimulus(chains, args.seed)
        cycles = write_stimulus(streams, samples, work / "stimulus.txt")
        write_probes(chains, aliases, cycles, work / "scan_shift_probes.svh")
        say(f"{count} cell types, {cycles} shift clocks, flops read after {len(samples)} loads")

        # Build and run the simulation
        say(f"building the simulation with Verilator, {args.threads} threads")
        build_simulator(netlist, work / "cells.v", work, args.threads)
        say("simulating")
        for name in ("scan_out.txt", "flops.txt"):
            (work / name).unlink(missing_ok=True)
        run([str(work / "obj" / "scan_shift_sim"), f"+stimulus={work / 'stimulus.txt'}",
             f"+scan_out={work / 'scan_out.txt'}", f"+flops={work / 'flops.txt'}"], work / "sim.log", work)

        # Compare scan outputs and flop contents
        observed = [[int(char) for char in reversed(line.strip())] for line in open(work / "scan_out.txt")]
        sampled = [[int(char) for char in reversed(line.strip())][:len(expected[0])] for line in open(work / "flops.txt")]
        if len(observed) != cycles or len(sampled) != len(samples):
            raise CheckError(f"simulation wrote {len(observed)} of {cycles} clocks and {len(sampled)} of {len(samples)} loads")
        flush = compare_flush(chains, streams, observed)
        loads = compare_flops(chains, expected, sampled, width)
    except (CheckError, OSError, ValueError) as error:
        print(f"SCAN error: {error}")
        print("SCAN FAIL")
        return 2

    # Report each chain
    print(f"{'chain':>5} {'length':>6} {'result':6} first mismatch")
    failed = 0
    for bit, members in enumerate(chains):
        mismatch = flush[bit] or loads[bit]
        failed += mismatch is not None
        print(f"{bit:>5} {len(members):>6} {'FAIL' if mismatch else 'PASS':6} {mismatch or '-'}")
    say(f"{CHAINS - failed} of {CHAINS} chains pass")
    print("SCAN FAIL" if failed else "SCAN PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
