#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_shift.py : scan shift simulation of a final netlist
# ---------------------------------------------------------------------------

import argparse
import json
import pathlib
import random
import re
import sys

import cell_models
import netlist

CHAIN_HEADER = re.compile(r"^chain\s+(\d+)\s+length\s+(\d+)\s+(\S+)\s*->\s*(\S+)")
STITCH_LINE = re.compile(r"scan_stitch: chain (\d+) takes (\d+) top flops after (\S+)")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)

# ---------------------------------------------------------------------------
# Chain files
# ---------------------------------------------------------------------------


def require(path, what):
    if not path or not pathlib.Path(path).is_file():
        raise SystemExit(f"scan_shift: {what} {path} is missing")


def read_chains(path):
    require(path, "chain file")
    chains = {}
    current = None
    for line in pathlib.Path(path).read_text().splitlines():
        header = CHAIN_HEADER.match(line)
        if header:
            index, length, scan_in, scan_out = header.groups()
            current = {"index": int(index), "length": int(length), "scan_in": scan_in, "scan_out": scan_out, "members": []}
            chains[int(index)] = current
        elif line.strip() and current is not None:
            current["members"].append(unescape(line.strip()))
    if not chains:
        raise SystemExit(f"scan_shift: no chains in {path}")
    return chains


def top_chains(arguments):
    """Expected top chains: four tile chains of one row, west to east, then the
    top flops that the stitch log counts for the chain."""
    tile = read_chains(arguments.tile_chains)
    require(arguments.stitch_log, "stitch log")
    counts = {}
    for line in pathlib.Path(arguments.stitch_log).read_text().splitlines():
        match = STITCH_LINE.search(line)
        if match:
            counts[int(match.group(1))] = (int(match.group(2)), unescape(match.group(3)))
    if len(counts) != arguments.chains:
        raise SystemExit(f"scan_shift: {arguments.stitch_log} names {len(counts)} of {arguments.chains} chains")
    lines = []
    for chain in range(arguments.chains):
        row = chain // len(tile)
        tile_chain = tile[chain % len(tile)]
        tiles = [f"g_column[{column}].g_row[{row}].u_tile" for column in range(arguments.columns)]
        flops, after = counts[chain]
        if after != tiles[-1]:
            raise SystemExit(f"scan_shift: chain {chain} leaves {after}, not {tiles[-1]}")
        length = len(tiles) * tile_chain["length"] + flops
        lines.append(f"chain {chain} length {length} scan_in[{chain}] -> scan_out[{chain}]")
        for name in tiles:
            lines.append(f"  block {name} {tile_chain['scan_out']} {tile_chain['length']}")
        lines.append(f"  flops {flops}")
    pathlib.Path(arguments.out).write_text("\n".join(lines) + "\n")

# ---------------------------------------------------------------------------
# Chain trace
# ---------------------------------------------------------------------------


class Design:
    def __init__(self, module, modules, cells):
        self.module = module
        self.modules = modules
        self.cells = cells
        self.inputs = set(module.port_bits("input"))
        self.drivers = {}
        self.pins = {}
        for name, (cell, connections) in module.instances.items():
            bit_map = {}
            for pin, bits in connections.items():
                if cell in modules:
                    pin_bits = modules[cell].bits(pin)
                    direction = modules[cell].directions.get(pin)
                else:
                    pin_bits = [pin]
                    direction = cells[cell]["pins"].get(pin, {}).get("direction") if cell in cells else None
                for pin_bit, net in zip(pin_bits, bits):
                    bit_map[pin_bit] = net
                    if direction == "output":
                        self.drivers[net] = (name, pin_bit)
            self.pins[name] = bit_map
        for left, right in module.aliases:
            for net, source in zip(left, right):
                self.drivers[net] = ("=", source)

    def trace(self, port_bit, blocks):
        """Walk back from an output port bit to an input port bit."""
        stages = []
        inversions = 0
        net = port_bit
        for _ in range(10 * len(self.module.instances) + 10):
            if net in self.inputs:
                stages.reverse()
                return {"scan_in": net, "stages": stages, "inversions": inversions, "error": None}
            driver = self.drivers.get(net)
            if driver is None:
                return self.broken(f"{net} has no driver", stages, inversions)
            instance, pin_bit = driver
            if instance == "=":
                net = pin_bit
                continue
            cell = self.module.instances[instance][0]
            connections = self.pins[instance]
            if cell in blocks:
                block = blocks[cell].get(pin_bit)
                if block is None or block["scan_in"] is None:
                    return self.broken(f"{instance}/{pin_bit} is no chain output", stages, inversions)
                stages.append(("block", instance, pin_bit, block["length"]))
                inversions += block["inversions"]
                net = connections.get(block["scan_in"])
                continue
            kind, detail = cell_models.classify(self.cells[cell]) if cell in self.cells else (None, None)
            if kind in ("buffer", "inverter"):
                inversions += kind == "inverter"
                net = connections.get(detail)
            elif kind == "scan":
                stages.append(("flop", instance))
                inversions += detail
                net = connections.get("SI")
            elif kind == "latch":
                inversions += detail
                net = connections.get(self.cells[cell]["latch"]["data_in"])
            else:
                return self.broken(f"{instance} ({cell}) drives {net}", stages, inversions)
            if net is None:
                return self.broken(f"{instance} has an open input", stages, inversions)
        return self.broken(f"{port_bit} runs in a loop", stages, inversions)

    @staticmethod
    def broken(reason, stages, inversions):
        return {"scan_in": None, "stages": stages[::-1], "inversions": inversions, "error": reason}


def length_of(stages):
    return sum(1 if stage[0] == "flop" else stage[3] for stage in stages)


def rendered(stages, grouped):
    """Stages in the member form of a chain file."""
    if not grouped:
        return [stage[1] if stage[0] == "flop" else f"block {stage[1]} {stage[2]} {stage[3]}" for stage in stages]
    lines = []
    count = 0
    for stage in stages:
        if stage[0] == "flop":
            count += 1
            continue
        if count:
            lines.append(f"flops {count}")
            count = 0
        lines.append(f"block {stage[1]} {stage[2]} {stage[3]}")
    if count:
        lines.append(f"flops {count}")
    return lines


def compare(expected, traced):
    if expected == traced:
        return None
    for position, (want, have) in enumerate(zip(expected, traced)):
        if want != have:
            return f"stage {position}: netlist has {have}, chain file {want}"
    return f"netlist has {len(traced)} entries, chain file {len(expected)}"


def trace_block(design, chains):
    """Trace every chain of a block and index it by its scan_out bit."""
    table = {}
    for index, chain in sorted(chains.items()):
        result = design.trace(chain["scan_out"], {})
        result["length"] = length_of(result["stages"])
        result["index"] = index
        result["structure"] = result["error"]
        if not result["structure"]:
            result["structure"] = compare(chain["members"], rendered(result["stages"], False))
            if result["scan_in"] != chain["scan_in"]:
                result["structure"] = f"starts at {result['scan_in']}, chain file {chain['scan_in']}"
        table[chain["scan_out"]] = result
    return table

# ---------------------------------------------------------------------------
# Testbench
# ---------------------------------------------------------------------------


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def gate_paths(module, modules, cells, prefix="dut"):
    paths = []
    for name, (cell, _) in sorted(module.instances.items()):
        if cell in modules:
            paths += gate_paths(modules[cell], modules, cells, f"{prefix}.{escaped(name)}")
        elif cell in cells and cells[cell]["icg"]:
            paths.append((f"{prefix}.{escaped(name)}", cells[cell]["icg"]))
    return paths


def testbench(module, settings, clock, scan_in, scan_out, cycles, gates, period):
    half = period / 2
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    for port in module.ports:
        direction = module.directions[port]
        span = ""
        if port in module.ranges:
            span = "[{}:{}] ".format(*module.ranges[port])
        kind = "reg " if direction == "input" else "wire"
        lines.append(f"  {kind} {span}{escaped(port)};")
    width = len(module.bits(scan_in))
    lines += [
        "",
        f"  reg [{width - 1}:0] stimulus [0:{cycles - 1}];",
        "  integer cycle;",
        "  integer log;",
        "  integer closed;",
        "  integer gate;",
        f"  reg [{max(len(gates), 1) - 1}:0] gate_open;",
        "",
        f"  {module.name} dut (",
        ",\n".join(f"    .{escaped(port)}({escaped(port)})" for port in module.ports),
        "  );",
        "",
        "  task check_gates;",
        "    begin",
        "      gate_open = 0;",
    ]
    for index, (path, roles) in enumerate(gates):
        test = roles.get("clock_gate_test_pin")
        lines.append(f"      gate_open[{index}] = {path}.IQ === 1'b1 && {path}.{test} === 1'b1;")
    lines += [
        "      closed = 0;",
        f"      for (gate = 0; gate < {len(gates)}; gate = gate + 1) if (!gate_open[gate]) closed = closed + 1;",
        "      $fwrite(log, \"gates %0d closed %0d open %b\\n\", " + str(len(gates)) + ", closed, gate_open);",
        "    end",
        "  endtask",
        "",
        "  initial begin",
        "    $readmemb(\"stimulus.mem\", stimulus);",
        "    log = $fopen(\"shift.out\", \"w\");",
    ]
    for port in module.ports:
        if module.directions[port] == "input" and port != scan_in:
            lines.append(f"    {escaped(port)} = {settings.get(port, 0)};")
    lines += [
        f"    {scan_in} = 0;",
        "",
        "    // Shift. scan_in changes and scan_out is sampled with the clock low.",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        f"      {scan_in} = stimulus[cycle];",
        f"      #{half};",
        f"      $fwrite(log, \"%b\\n\", {scan_out});",
        f"      if (cycle == {cycles // 2}) check_gates;",
        f"      {clock} = 1;",
        f"      #{half};",
        f"      {clock} = 0;",
        "    end",
        "",
        "    check_gates;",
        "    $fwrite(log, \"end\\n\");",
        "    $fclose(log);",
        "    $finish(0);",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def prepare(arguments):
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    paths = [arguments.netlist] + ([arguments.block] if arguments.block else [])
    for path in paths:
        require(path, "netlist")
    modules = netlist.read(paths)
    module = netlist.top_module(modules, arguments.netlist)

    # Cell models
    used = {}
    for each in modules.values():
        for cell, connections in each.instances.values():
            if cell not in modules:
                used.setdefault(cell, set()).update(connections)
    cells = cell_models.write_models(arguments.kit, used, out / "cells.v")

    # Trace
    blocks = {}
    block_report = []
    if arguments.block:
        block_module = netlist.top_module(modules, arguments.block)
        table = trace_block(Design(block_module, modules, cells), read_chains(arguments.block_chains))
        blocks[block_module.name] = table
        for pin, result in sorted(table.items(), key=lambda item: item[1]["index"]):
            block_report.append(f"{block_module.name} chain {result['index']}: {result['length']} flops, "
                                f"{result['inversions']} inversions, {result['structure'] or 'matches its chain file'}")
    chains = read_chains(arguments.chains)
    grouped = any(member.startswith(("block ", "flops ")) for chain in chains.values() for member in chain["members"])
    design = Design(module, modules, cells)
    expected = []
    for index, chain in sorted(chains.items()):
        result = design.trace(chain["scan_out"], blocks)
        structure = result["error"]
        if not structure and result["scan_in"] != chain["scan_in"]:
            structure = f"starts at {result['scan_in']}, chain file {chain['scan_in']}"
        if not structure and chain["members"]:
            structure = compare(chain["members"], rendered(result["stages"], grouped))
        if not structure:
            for stage in result["stages"]:
                block = blocks[module.instances[stage[1]][0]][stage[2]] if stage[0] == "block" else {}
                if block.get("structure"):
                    structure = f"{stage[1]}: {block['structure']}"
        expected.append({
            "index": index,
            "scan_in": chain["scan_in"],
            "scan_out": chain["scan_out"],
            "length": chain["length"],
            "traced": length_of(result["stages"]),
            "inversions": result["inversions"],
            "structure": structure,
        })

    # Stimulus: per chain a random pattern, its complement, then a fresh
    # pattern that pushes both out
    in_bits = module.bits("scan_in")
    out_bits = module.bits("scan_out")
    flush = max(chain["length"] for chain in expected) + arguments.margin
    length = arguments.pattern or flush
    cycles = 2 * length + flush
    streams = {}
    for chain in expected:
        generator = random.Random(arguments.seed * 1000 + chain["index"])
        pattern = [generator.getrandbits(1) for _ in range(length)]
        fresh = [generator.getrandbits(1) for _ in range(flush)]
        streams[chain["scan_in"]] = pattern + [1 - bit for bit in pattern] + fresh
        chain["stimulus"] = streams[chain["scan_in"]]
        chain["column"] = out_bits.index(chain["scan_out"])
    with open(out / "stimulus.mem", "w") as stream:
        for cycle in range(cycles):
            stream.write("".join(str(streams[bit][cycle]) if bit in streams else "0" for bit in in_bits) + "\n")

    settings = dict(item.split("=", 1) for item in arguments.set)
    for name in list(settings) + [arguments.clock]:
        if module.directions.get(name) != "input":
            raise SystemExit(f"scan_shift: {module.name} has no input {name}")
    gates = gate_paths(module, modules, cells)
    (out / "scan_shift_tb.v").write_text(
        testbench(module, settings, arguments.clock, "scan_in", "scan_out", cycles, gates, arguments.period))
    (out / "expect.json").write_text(json.dumps({"cycles": cycles, "gates": len(gates), "chains": expected}))
    sources = [out / "cells.v"] + [pathlib.Path(path) for path in reversed(paths)] + [out / "scan_shift_tb.v"]
    (out / "sources.f").write_text("".join(f"{path.resolve()}\n" for path in sources))
    for line in block_report:
        print(line)
    print(f"scan_shift: {len(expected)} chains traced in {module.name}, {len(gates)} clock gates, {cycles} shift cycles")

# ---------------------------------------------------------------------------
# Two-state runs
# ---------------------------------------------------------------------------

SAMPLE = re.compile(r"[01xzXZ]+")


def merged_gates(lines):
    """A clock gate is open only where it is open in every run."""
    fields = [line.split() for line in lines]
    count = int(fields[0][1])
    if any(len(field) != 6 or field[:2] != fields[0][:2] for field in fields):
        return f"gates {count} closed {max(int(field[3]) for field in fields)}"
    opened = "".join("1" if set(bits) == {"1"} else "0" for bits in zip(*(field[5] for field in fields)))
    return f"gates {count} closed {count - opened.count('1')} open {opened}"


def merge(arguments):
    """One result from several two-state runs of differing initial state. A
    bit on which the runs differ is written as unknown, and the merge stops
    at the first line on which they differ in form, so an incomplete run
    leaves the result incomplete."""
    runs = []
    for path in arguments.results:
        path = pathlib.Path(path)
        runs.append(path.read_text().split("\n") if path.is_file() else [])
    lines = []
    for row in zip(*runs):
        if all(SAMPLE.fullmatch(line) for line in row) and len({len(line) for line in row}) == 1:
            lines.append("".join(bits[0] if len(set(bits)) == 1 else "x" for bits in zip(*row)))
        elif all(line.startswith("gates ") for line in row):
            lines.append(merged_gates(row))
        elif len(set(row)) == 1:
            lines.append(row[0])
        else:
            break
    pathlib.Path(arguments.out).write_text("\n".join(lines))
    unknown = sum(line.count("x") for line in lines if SAMPLE.fullmatch(line))
    print(f"scan_shift: {len(runs)} runs merged, {unknown} output bits differ between them")

# ---------------------------------------------------------------------------
# Result check
# ---------------------------------------------------------------------------


def seen_length(stimulus, values, unknown, minimum):
    """Smallest delay at which the output repeats the input, and its polarity."""
    cycles = len(values)
    sent = sum(bit << cycle for cycle, bit in enumerate(stimulus))
    got = sum(bit << cycle for cycle, bit in enumerate(values))
    everything = (1 << cycles) - 1
    for delay in range(cycles - minimum + 1):
        window = everything ^ ((1 << delay) - 1)
        if unknown & window:
            continue
        difference = (got ^ (sent << delay)) & window
        if difference == 0:
            return delay, 0
        if difference == window:
            return delay, 1
    return None, None


def check(arguments):
    expect = json.loads(pathlib.Path(arguments.expect).read_text())
    cycles = expect["cycles"]
    path = pathlib.Path(arguments.result)
    lines = path.read_text().split("\n") if path.is_file() else []
    samples = [line for line in lines if re.fullmatch(r"[01xzXZ]+", line)]
    gates = [line for line in lines if line.startswith("gates ")]
    problems = []
    if arguments.status:
        problems.append(f"simulator exit status {arguments.status}" + (" (timeout)" if arguments.status == 124 else ""))
    if "end" not in lines or len(samples) != cycles:
        problems.append(f"simulation incomplete: {len(samples)} of {cycles} cycles in {path}")
    closed = max((int(re.findall(r"\d+", line)[1]) for line in gates), default=0)
    if closed:
        problems.append(f"{closed} of {expect['gates']} clock gates not open through their test enable")
    elif len(gates) != 2:
        problems.append("clock gates not checked")

    failed = 0
    print(f"{'chain':>5}  {'expected':>8}  {'seen':>6}  result")
    for chain in expect["chains"]:
        length = chain["length"]
        reasons = []
        seen = None
        if len(samples) == cycles:
            bits = [sample[chain["column"]] for sample in samples]
            values = [1 if bit == "1" else 0 for bit in bits]
            unknown = sum(1 << cycle for cycle, bit in enumerate(bits) if bit not in "01")
            seen, polarity = seen_length(chain["stimulus"], values, unknown, arguments.minimum)
            late = sum(1 for bit in bits[length:] if bit not in "01")
            if late:
                reasons.append(f"{late} unknown bits after the flush")
            if seen is None:
                reasons.append("output never repeats the input")
            elif seen != length:
                reasons.append("length")
            elif polarity != chain["inversions"] % 2:
                reasons.append(f"polarity {polarity}, netlist has {chain['inversions']} inversions")
        else:
            reasons.append("no result")
        if chain["structure"]:
            reasons.append(f"structure: {chain['structure']}")
        result = "PASS" if not reasons else "FAIL (" + "; ".join(reasons) + ")"
        failed += bool(reasons)
        print(f"{chain['index']:>5}  {length:>8}  {seen if seen is not None else '-':>6}  {result}")
    for problem in problems:
        print(f"scan_shift: {problem}")
    passed = len(expect["chains"]) - failed
    verdict = "PASS" if not failed and not problems else "FAIL"
    print(f"scan_shift {arguments.level}: {passed} of {len(expect['chains'])} chains pass, {expect['gates']} clock gates, {verdict}")
    return 0 if verdict == "PASS" else 1

# ---------------------------------------------------------------------------
# Broken copy for the negative run
# ---------------------------------------------------------------------------


def mutate(arguments):
    """Copy a netlist with one flop of a chain bypassed: the next flop's SI is
    moved to the net that feeds the bypassed flop's SI."""
    chain = read_chains(arguments.chains)[arguments.chain]
    bypassed = chain["members"][arguments.position]
    following = chain["members"][arguments.position + 1]
    text = pathlib.Path(arguments.netlist).read_text()
    spans = {}
    for name in (bypassed, following):
        match = re.search(r"\s" + re.escape(escaped(name)) + r"\s*\(", text)
        if match is None:
            raise SystemExit(f"scan_shift: {name} is not in {arguments.netlist}")
        end = text.index(");", match.end())
        spans[name] = (match.end(), end)
    start, end = spans[bypassed]
    source = re.search(r"\.SI\(([^()]*)\)", text[start:end]).group(1)
    start, end = spans[following]
    body = re.sub(r"\.SI\([^()]*\)", lambda _: f".SI({source})", text[start:end], count=1)
    pathlib.Path(arguments.out).write_text(text[:start] + body + text[end:])
    print(f"scan_shift: chain {arguments.chain} bypasses {bypassed} in {arguments.out}")

# ---------------------------------------------------------------------------
# Command line
# ---------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(prog="scan_shift.py")
    steps = parser.add_subparsers(dest="step", required=True)

    step = steps.add_parser("prepare")
    step.add_argument("--netlist", required=True)
    step.add_argument("--chains", required=True)
    step.add_argument("--block")
    step.add_argument("--block-chains")
    step.add_argument("--kit", required=True)
    step.add_argument("--clock", default="core_clk")
    step.add_argument("--set", action="append", default=[])
    step.add_argument("--period", type=float, default=10.0)
    step.add_argument("--margin", type=int, default=32)
    step.add_argument("--pattern", type=int, default=0)
    step.add_argument("--seed", type=int, default=1)
    step.add_argument("--out", required=True)

    step = steps.add_parser("check")
    step.add_argument("--expect", required=True)
    step.add_argument("--result", required=True)
    step.add_argument("--level", required=True)
    step.add_argument("--minimum", type=int, default=64)
    step.add_argument("--status", type=int, default=0)

    step = steps.add_parser("merge")
    step.add_argument("--out", required=True)
    step.add_argument("results", nargs="+")

    step = steps.add_parser("top-chains")
    step.add_argument("--tile-chains", required=True)
    step.add_argument("--stitch-log", required=True)
    step.add_argument("--chains", type=int, default=16)
    step.add_argument("--columns", type=int, default=4)
    step.add_argument("--out", required=True)

    step = steps.add_parser("mutate")
    step.add_argument("--netlist", required=True)
    step.add_argument("--chains", required=True)
    step.add_argument("--chain", type=int, required=True)
    step.add_argument("--position", type=int, required=True)
    step.add_argument("--out", required=True)

    arguments = parser.parse_args()
    if arguments.step == "prepare":
        if arguments.block and not arguments.block_chains:
            parser.error("--block needs --block-chains")
        prepare(arguments)
    elif arguments.step == "check":
        sys.exit(check(arguments))
    elif arguments.step == "merge":
        merge(arguments)
    elif arguments.step == "top-chains":
        top_chains(arguments)
    else:
        mutate(arguments)


if __name__ == "__main__":
    main()
