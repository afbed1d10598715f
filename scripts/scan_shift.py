#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : shift simulation through every scan chain
# ============================================================================

import argparse
import os
import random
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_db import CheckError, run

PARTITIONS = {"cache_bank": 4, "ray_state": 4}
TOP = "node_cache"
TOP_INSTANCES = ["u_bank0", "u_bank1", "u_bank2", "u_bank3", "u_ray_state"]
CHAINS = {"cache_bank": 4, "ray_state": 4, "node_cache": 25}
STAGES = ["final.v", "6_final.v", "3_place.v"]
SRAM_MODELS = ["sim/fakeram_256x128.sv", "sim/fakeram_32x46.sv", "sim/fakeram7_128x64.sv"]
CELL_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
               "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]

SCAN_FLOP = re.compile(r"^SDF[HL]x\d")
PASS_THROUGH = re.compile(r"^(BUF|HB\d|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
MARGIN = 160


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdhBDH][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:,.;=]")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = ""
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.loads = {}

    def bits(self, name):
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_netlist(path):
    if not os.path.isfile(path):
        raise CheckError(f"netlist not found: {path}")
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    tokens = TOKEN.findall(text)
    netlist = Netlist(path)
    position = 0

    def name(token):
        return token[1:] if token.startswith("\\") else token

    def expression():
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            items = []
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                items += expression()
            position += 1
            return items
        position += 1
        if "'" in token:
            return [token]
        if position < len(tokens) and tokens[position] == "[":
            index = tokens[position + 1]
            if tokens[position + 2] == ":":
                raise CheckError(f"{path}: part select of {token} is not read")
            position += 3
            return [f"{name(token)}[{index}]"]
        return netlist.bits(name(token))

    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            netlist.module = name(tokens[position + 1])
            position = tokens.index(";", position) + 1
        elif token in ("input", "output", "inout", "wire"):
            end = tokens.index(";", position)
            words = tokens[position + 1:end]
            width = None
            if words and words[0] == "[":
                width = (int(words[1]), int(words[3]))
                words = words[5:]
            for word in words:
                if word == ",":
                    continue
                if width:
                    netlist.widths[name(word)] = width
                if token != "wire":
                    netlist.ports[name(word)] = token
            position = end + 1
        elif token == "assign":
            position += 1
            target = expression()
            position += 1
            source = expression()
            position += 1
            for left, right in zip(target, source):
                netlist.instances[f"assign {left}"] = ("assign", {"A": [right], "Y": [left]})
        elif token == "endmodule":
            position += 1
        else:
            master = token
            instance = name(tokens[position + 1])
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                pin = name(tokens[position + 1])
                position += 3
                pins[pin] = [] if tokens[position] == ")" else expression()
                position += 1
            position += 2
            netlist.instances[instance] = (master, pins)

    if not netlist.module:
        raise CheckError(f"{path}: no module found")
    for instance, (master, pins) in netlist.instances.items():
        for pin, nets in pins.items():
            if pin in ("Y", "QN", "Q", "GCLK") or (master in PARTITIONS and pin == "scan_out"):
                continue
            for bit, net in enumerate(nets):
                netlist.loads.setdefault(net, []).append((instance, pin, bit))
    return netlist


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------
class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.parities = []
        self.out_index = None
        self.parity = 0
        self.fault = ""


def endpoints(netlist, net, parity):
    found = []
    frontier = [(net, parity)]
    seen = set()
    while frontier:
        net, parity = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.fullmatch(r"scan_out\[\d+\]", net) and netlist.ports.get("scan_out") == "output":
            found.append(("port", int(net[9:-1]), parity))
        for instance, pin, bit in netlist.loads.get(net, []):
            master, pins = netlist.instances[instance]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", instance, parity))
            elif master in PARTITIONS and pin == "scan_in":
                width = len(pins["scan_in"])
                found.append(("partition", (instance, width - 1 - bit), parity))
            elif (master == "assign" or PASS_THROUGH.match(master)) and pin == "A":
                flip = 1 if INVERTING.match(master) else 0
                for output in pins.get("Y", []):
                    frontier.append((output, parity ^ flip))
    return found


def trace(netlist, index, partition_chains):
    chain = Chain(index)
    net, parity = f"scan_in[{index}]", 0
    visited = set()
    while True:
        found = endpoints(netlist, net, parity)
        if len(found) != 1:
            where = f"after {chain.flops[-1]}" if chain.flops else "at scan_in"
            chain.fault = f"{len(found)} scan loads {where}" if found else f"broken {where}"
            return chain
        kind, what, parity = found[0]
        if kind == "port":
            chain.out_index, chain.parity = what, parity
            return chain
        if kind == "flop":
            if what in visited:
                chain.fault = f"loops back to {what}"
                return chain
            visited.add(what)
            parity ^= 1
            chain.flops.append(what)
            chain.parities.append(parity)
            pins = netlist.instances[what][1]
            if not pins.get("QN"):
                chain.fault = f"broken at {what} (QN open)"
                return chain
            net = pins["QN"][0]
            continue
        instance, inner = what
        master, pins = netlist.instances[instance]
        below = partition_chains[master][inner]
        if below.fault or below.out_index is None:
            chain.fault = f"{instance} chain {inner}: {below.fault or 'open'}"
            return chain
        chain.flops += [f"{instance}.{flop}" for flop in below.flops]
        chain.parities += [parity ^ flop_parity for flop_parity in below.parities]
        parity ^= below.parity
        outputs = pins.get("scan_out", [])
        net = outputs[len(outputs) - 1 - below.out_index]


def trace_level(netlist, count, partition_chains):
    chains = [trace(netlist, index, partition_chains) for index in range(count)]
    on_chain = {flop for chain in chains for flop in chain.flops}
    off_chain = [instance for instance, (master, _) in netlist.instances.items()
                 if SCAN_FLOP.match(master) and instance not in on_chain]
    for instance, (master, _) in netlist.instances.items():
        if master in partition_chains:
            for inner in partition_chains[master]:
                if inner.fault:
                    off_chain += [f"{instance}.{flop}" for flop in inner.flops]
    return chains, off_chain


# ----------------------------------------------------------------------------
# Stitch records
# ----------------------------------------------------------------------------
def read_stitch_record(path):
    if not os.path.isfile(path):
        raise CheckError(f"stitch record not found: {path}")
    chains = {}
    current = None
    with open(path) as record:
        for line in record:
            header = re.match(r"^chain (\d+) clock \S+ length (\d+)", line)
            if header:
                current = chains.setdefault(int(header.group(1)), [])
            elif line.startswith("  ") and current is not None:
                current.append(line.strip().replace("\\", ""))
            elif line.strip():
                raise CheckError(f"{path}: line not read: {line.strip()[:80]}")
    if not chains:
        raise CheckError(f"{path}: no chain recorded")
    return chains


# ----------------------------------------------------------------------------
# Harness
# ----------------------------------------------------------------------------
def hierarchical(flop):
    parts = flop.split(".", 1) if flop.split(".", 1)[0] in TOP_INSTANCES else [flop]
    return ".".join(part if re.fullmatch(r"[A-Za-z_]\w*", part) else f"\\{part} " for part in parts)


def write_harness(path, netlist, chains, cycles):
    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;"]
    for port, direction in netlist.ports.items():
        width = netlist.widths.get(port)
        vector = f"[{width[0]}:{width[1]}] " if width else ""
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} {vector}{port};")
    lines.append(f"  {netlist.module} dut (.*);")
    lines.append(f"  logic [{len(chains) - 1}:0] stream [{cycles}];")
    lines.append("  integer samples, states, cycle;")
    lines.append("  initial begin")
    for port, direction in netlist.ports.items():
        if direction != "input" or port == "scan_in":
            continue
        value = "'1" if port in ("scan_mode", "scan_en") else "'0"
        lines.append(f"    {port} = {value};")
    lines.append('    $readmemb("stream.mem", stream);')
    lines.append('    samples = $fopen("samples.txt", "w");')
    lines.append("    scan_in = '0;")
    clocks = [clock for clock in ("clk", "apb_pclk") if clock in netlist.ports]
    lines.append("    #2;")
    lines += [f"    {clock} = 1;" for clock in clocks]
    lines.append("    #5;")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle++) begin")
    lines.append('      $fwrite(samples, "%b\\n", scan_out);')
    lines.append("      scan_in = stream[cycle];")
    lines.append("      #3;")
    lines += [f"      {clock} = 0;" for clock in clocks]
    lines.append("      #5;")
    lines += [f"      {clock} = 1;" for clock in clocks]
    lines.append("      #2;")
    lines.append("    end")
    lines.append('    $fwrite(samples, "%b\\n", scan_out);')
    lines.append("    $fclose(samples);")
    lines.append('    states = $fopen("states.txt", "w");')
    for chain in chains:
        for start in range(0, len(chain.flops), 64):
            pins = ", ".join(f"dut.{hierarchical(flop)}.QN" for flop in chain.flops[start:start + 64])
            lines.append(f'    $fwrite(states, "%b", {{{pins}}});')
        lines.append('    $fwrite(states, "\\n");')
    lines.append("    $fclose(states);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as harness:
        harness.write("\n".join(lines) + "\n")


def kit_netlist(source, target):
    with open(source) as netlist:
        text = netlist.read()

    # The kit ships its cell models for RVT only. Every flavour has the same
    # function, so the copy under simulation takes the RVT names.
    text = re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", text)

    # Clock buffers and gates cost delta cycles in a zero-delay simulation,
    # so a late leaf would capture its neighbour's new value. Each scan input
    # in the copy is therefore held from the falling edge, as a lockup latch
    # would hold it.
    held = []

    def hold_input(found):
        net = found.group(2).strip()
        if not net:
            return found.group(0)
        held.append(net)
        return f"{found.group(1)}.SI(shift_si[{len(held) - 1}])"

    text = re.sub(r"(\bSDF[HL]x\d_ASAP7_75t_R\s+(?:\\\S+|\w+)\s*\((?:[^;]*?))\.SI\(((?:\\\S+\s|[^()])*)\)",
                  hold_input, text)
    if held:
        sources = ",\n    ".join(f"{net} " for net in reversed(held))
        block = (f" reg [{len(held) - 1}:0] shift_si;\n always @(negedge clk) shift_si <= {{\n    {sources}}};\n")
        end = text.rindex("endmodule")
        text = text[:end] + block + text[end:]
    with open(target, "w") as copy:
        copy.write(text)


def simulate(work, netlist, sources, chains, streams, cycles, timeout):
    model_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    models = [os.path.join(model_dir, name) for name in CELL_MODELS]
    for path in models + SRAM_MODELS:
        if not os.path.isfile(path):
            raise CheckError(f"model not found: {path}")
    if shutil.which("verilator") is None:
        raise CheckError("verilator is not on PATH")

    copies = []
    for source in sources:
        copy = os.path.join(work, os.path.basename(os.path.dirname(os.path.abspath(source))) + "_" +
                            os.path.basename(source))
        kit_netlist(source, copy)
        copies.append(copy)
    write_harness(os.path.join(work, "scan_shift_tb.sv"), netlist, chains, cycles)
    with open(os.path.join(work, "stream.mem"), "w") as memory:
        for cycle in range(cycles):
            memory.write("".join(str(streams[index][cycle]) for index in reversed(range(len(chains)))) + "\n")

    command = ["verilator", "--binary", "--timing", "-j", "4", "--top-module", "scan_shift_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
               "--x-initial", "unique", "--x-assign", "unique", "--timescale", "1ns/10ps",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--Mdir", "obj", "scan_shift_tb.sv"]
    command += [os.path.abspath(path) for path in SRAM_MODELS + models] + [os.path.basename(c) for c in copies]
    for step, arguments in (("build", command), ("run", ["obj/Vscan_shift_tb", "+verilator+rand+reset+2",
                                                        "+verilator+seed+7"])):
        log = os.path.join(work, f"{step}.log")
        try:
            with open(log, "w") as output:
                result = subprocess.run(arguments, cwd=work, stdout=output, stderr=subprocess.STDOUT,
                                        timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"the simulator's {step} ran past {timeout} s (log {log})")
        if result.returncode != 0:
            with open(log) as output:
                print("".join(output.readlines()[-20:]))
            raise CheckError(f"the simulator's {step} stopped with exit code {result.returncode} (log {log})")

    samples, states = [], []
    for name, store in (("samples.txt", samples), ("states.txt", states)):
        path = os.path.join(work, name)
        if not os.path.isfile(path):
            raise CheckError(f"the simulation wrote no {name}")
        with open(path) as handle:
            store += [line.strip() for line in handle if line.strip()]
    if len(samples) != cycles + 1 or any(re.search(r"[^01]", line) for line in samples):
        raise CheckError(f"samples.txt holds {len(samples)} lines, {cycles + 1} expected, or values that are not 0 or 1")
    if len(states) != len(chains):
        raise CheckError(f"states.txt holds {len(states)} chains, {len(chains)} expected")
    width = len(samples[0])
    outputs = [[int(line[width - 1 - chain.out_index]) for line in samples] for chain in chains]
    return outputs, states


# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------
def delay_seen(stream, output, cycles):
    # samples[c] is the output after c edges, so a chain of n flops shows
    # stream[c - n] there.
    for delay in range(0, cycles - MARGIN + 1):
        compared = [output[cycle] ^ stream[cycle - delay] for cycle in range(delay, min(cycles + 1, cycles + delay))]
        if all(bit == 0 for bit in compared):
            return delay, 0
        if all(bit == 1 for bit in compared):
            return delay, 1
    return None, None


def judge(chains, outputs, states, streams, cycles, records):
    failed = set()
    print(f"{'chain':>5}  {'traced':>7}  {'seen':>7}  {'inverts':>9}  {'wrong state':>11}  "
          f"{'order vs stitch':>15}  verdict")
    for chain, output, state, stream in zip(chains, outputs, states, streams):
        faults = []
        length, polarity = delay_seen(stream, output, cycles)
        if length is None:
            stuck = set(output[MARGIN:])
            faults.append(f"no shifted pattern at scan_out (stuck at {stuck.pop()})" if len(stuck) == 1
                          else "no shifted pattern at scan_out")
        elif length < len(chain.flops):
            faults.append("too short")
        elif length > len(chain.flops):
            faults.append("too long")
        if polarity is not None and polarity != chain.parity:
            faults.append("inverted where not expected")

        wrong = []
        for position, (flop, parity) in enumerate(zip(chain.flops, chain.parities)):
            expected = stream[cycles - 1 - position] ^ parity
            if int(state[position]) != expected:
                wrong.append(flop)
        if wrong:
            faults.append(f"{len(wrong)} flops hold another position's bit, first {wrong[0]}")

        record = records.get(chain.index)
        if record is None:
            order = "no record"
            faults.append("no stitch record")
        else:
            mismatch = next((position for position, (flop, named) in enumerate(zip(chain.flops, record))
                             if flop != named), None)
            if mismatch is None and len(record) == len(chain.flops):
                order = "same"
            else:
                position = mismatch if mismatch is not None else min(len(record), len(chain.flops))
                order = f"differs at {position}"
                faults.append(f"order differs from the stitch record at position {position}")

        seen = "none" if length is None else str(length)
        inverts = "-" if polarity is None else f"{polarity}/{chain.parity}"
        verdict = "PASS" if not faults else "FAIL"
        if faults:
            failed.add(chain.index)
        print(f"{chain.index:>5}  {len(chain.flops):>7}  {seen:>7}  {inverts:>9}  {len(wrong):>11}  "
              f"{order:>15}  {verdict}")
        for fault in faults:
            print(f"       {fault}")
    return failed


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def netlist_of(build, level, given):
    if given:
        return given
    for stage in STAGES:
        path = os.path.join(build, level, stage)
        if os.path.isfile(path):
            return path
    raise CheckError(f"no netlist of {level} under {build}/{level} ({', '.join(STAGES)})")


def stitch_records(netlist_path, record_path):
    path = record_path or os.path.join(os.path.dirname(netlist_path), "reports/scan_chains.txt")
    return read_stitch_record(path), path


def main():
    parser = argparse.ArgumentParser(description="Shift a known pattern through every scan chain of a level.")
    parser.add_argument("level", choices=sorted(CHAINS))
    parser.add_argument("--netlist", help="netlist of the level (default: its latest under build/)")
    parser.add_argument("--partition", action="append", default=[], metavar="LEVEL=NETLIST",
                        help="netlist of a partition, at the top")
    parser.add_argument("--record", help="stitch record of the level (default: reports/scan_chains.txt beside it)")
    parser.add_argument("--build", default="build")
    parser.add_argument("--work", default="build/checks/scan_shift")
    parser.add_argument("--timeout", type=int, default=7200)
    arguments = parser.parse_args()

    given = dict(item.split("=", 1) for item in arguments.partition)
    path = netlist_of(arguments.build, arguments.level, arguments.netlist)
    netlist = read_netlist(path)
    if netlist.module != arguments.level:
        raise CheckError(f"{path} holds module {netlist.module}, not {arguments.level}")
    print(f"{arguments.level}: {path}")
    records, record_path = stitch_records(path, arguments.record)
    print(f"stitch record: {record_path}")

    sources = [path]
    partition_chains = {}
    if arguments.level == TOP:
        for level, count in PARTITIONS.items():
            below_path = netlist_of(arguments.build, level, given.get(level))
            below = read_netlist(below_path)
            if below.module != level:
                raise CheckError(f"{below_path} holds module {below.module}, not {level}")
            below_records, below_record_path = stitch_records(below_path, None)
            print(f"{level}: {below_path}")
            print(f"stitch record: {below_record_path}")
            partition_chains[level] = trace_level(below, count, {})[0]
            sources.insert(0, below_path)

            # partition chains in the order of the top's scan bits
            for number, instance in enumerate(TOP_INSTANCES):
                master = netlist.instances.get(instance, ("",))[0]
                if master != level:
                    continue
                for inner in range(count):
                    records[5 + 4 * number + inner] = [f"{instance}.{flop}" for flop in below_records.get(inner, [])]

    chains, off_chain = trace_level(netlist, CHAINS[arguments.level], partition_chains)

    traced = [chain for chain in chains if not chain.fault]
    failed = set()
    for chain in chains:
        if chain.fault:
            print(f"chain {chain.index}: {chain.fault}  FAIL")
            failed.add(chain.index)
        elif chain.out_index != chain.index:
            print(f"chain {chain.index}: ends at scan_out[{chain.out_index}]  FAIL")
            failed.add(chain.index)
    if off_chain:
        print(f"{len(off_chain)} scan flops on no chain, first {off_chain[0]}  FAIL")
    if not traced:
        raise CheckError("no chain could be traced")

    longest = max(len(chain.flops) for chain in traced)
    cycles = longest + MARGIN
    generator = random.Random(2025)
    streams = [[generator.getrandbits(1) for _ in range(cycles)] for _ in traced]
    work = os.path.join(arguments.work, arguments.level)
    if os.path.isdir(work):
        shutil.rmtree(work)
    os.makedirs(work)
    print(f"shifting {cycles} cycles through {len(traced)} chains ({sum(len(c.flops) for c in traced)} flops)")
    outputs, states = simulate(work, netlist, sources, traced, streams, cycles, arguments.timeout)
    failed |= judge(traced, outputs, states, streams, cycles, records)

    verdict = "FAIL" if failed or off_chain else "PASS"
    print(f"{arguments.level}: {len(chains) - len(failed)} of {len(chains)} chains shift as traced, "
          f"{len(off_chain)} scan flops on no chain  {verdict}")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    run(main)
