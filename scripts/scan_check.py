#!/usr/bin/env python3
# =============================================================================
# scan_check.py  --  scan chains of a netlist against a shift run
# =============================================================================
"""Trace the scan chains of a netlist and judge a shift simulation of them.

    scan_check.py trace NETLIST --chains N [--domains CLOCK,...] [--blocks MODULE=TRACE.json,...]
                  --out TRACE.json --args SHIFT.args

A block given with the trace of its own netlist is followed through: a chain
that enters its scan_in[k] goes on from its scan_out[k], with the block's
chain k counted in.
    scan_check.py judge TRACE.json LOG
"""

import argparse
import json
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN      = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign"}

SCAN_FLOP    = re.compile(r"SDFH")
FLOP         = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
PASS_CELL    = re.compile(r"^(BUF|HB\d|INV)")
GATE_CELL    = re.compile(r"^ICG")
OUTPUTS      = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "scan_out"}
EXTRA_CYCLES = 256


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    match = re.search(r"^\s*module\s+(\w+)", text, re.M)
    if not match:
        raise ValueError("no module in %s" % path)
    cells, loads, drivers = {}, {}, {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in KEYWORDS:
            continue
        pins = dict(PIN.findall(body))
        cells[name] = (cell, pins)
        for pin, connection in pins.items():
            for net in bus_bits(connection) if connection.startswith("{") else [connection]:
                if not net:
                    continue
                if pin in OUTPUTS:
                    drivers[net] = (name, pin)
                else:
                    loads.setdefault(net, []).append((name, pin))
    if not cells:
        raise ValueError("no cell instances in %s" % path)
    return match.group(1), cells, loads, drivers


def fanout(net, cells, loads):
    """Nets reached from a net through buffers and inverters, with their inversion."""
    reached, frontier = {net: 0}, [net]
    while frontier:
        following = []
        for current in frontier:
            for name, pin in loads.get(current, []):
                cell, pins = cells[name]
                if pin == "A" and PASS_CELL.match(cell) and pins.get("Y") and pins["Y"] not in reached:
                    reached[pins["Y"]] = reached[current] ^ (1 if cell.startswith("INV") else 0)
                    following.append(pins["Y"])
        frontier = following
    return reached


def clock_root(net, cells, drivers):
    """Input port behind a clock pin, through the tree and clock gates."""
    for _ in range(64):
        if net not in drivers:
            return net
        name, _ = drivers[net]
        cell, pins = cells[name]
        if PASS_CELL.match(cell):
            net = pins.get("A")
        elif GATE_CELL.match(cell):
            net = pins.get("CLK")
        else:
            return "%s/%s" % (name, cell)
    return net


def bus_bits(text):
    """Nets of a port connection, bit 0 first."""
    return list(reversed(re.findall(r"\\\S+|[^{},\s]+", text)))


def trace(netlist, chain_count, block_traces):
    module, cells, loads, drivers = read_netlist(netlist)
    flops = {name for name, (cell, _) in cells.items() if FLOP.match(cell)}
    scan_flops = {name for name in flops if SCAN_FLOP.search(cells[name][0])}

    # Block scan pins: the net into each scan_in bit, the net out of each scan_out bit
    block_inputs, block_outputs = {}, {}
    for name, (cell, pins) in cells.items():
        if cell in block_traces:
            for index, net in enumerate(bus_bits(pins.get("scan_in", ""))):
                block_inputs[(net, name)] = index
            for index, net in enumerate(bus_bits(pins.get("scan_out", ""))):
                block_outputs[(name, index)] = net

    chains = []
    joined = {}
    for chain in range(chain_count):
        net, inversions, order, segments, clocks, end = "scan_in[%d]" % chain, 0, [], [], set(), None
        length = 0
        while len(order) <= len(scan_flops):
            reached = fanout(net, cells, loads)
            port = "scan_out[%d]" % chain
            if port in reached:
                end = inversions ^ reached[port]
                break
            successors = [(name, reached[n], None) for n in reached for name, pin in loads.get(n, [])
                          if pin == "SI" and name in scan_flops]
            successors += [(name, reached[n], block_inputs[(n, name)]) for n in reached
                           for name, pin in loads.get(n, []) if pin == "scan_in" and (n, name) in block_inputs]
            if len(successors) != 1:
                break
            name, parity, index = successors[0]
            if index is not None:
                inner = block_traces[cells[name][0]]["chains"][index]
                if not inner["complete"] or (name, index) in joined or (name, index) not in block_outputs:
                    break
                joined[(name, index)] = chain
                segments.append({"block": name, "chain": index, "flops": inner["flops"]})
                length += inner["flops"]
                clocks.update(inner["clocks"])
                inversions ^= parity ^ int(inner["inverted"])
                net = block_outputs[(name, index)]
                continue
            order.append(name)
            length += 1
            inversions ^= parity ^ 1
            net = cells[name][1].get("QN") or cells[name][1].get("Q")
            if cells[name][1].get("Q") and not cells[name][1].get("QN"):
                inversions ^= 1
        clocks.update(clock_root(cells[name][1].get("CLK"), cells, drivers) for name in order)
        chains.append({"chain": chain, "flops": length, "own_flops": len(order), "blocks": segments,
                       "complete": end is not None, "inverted": bool(end) if end is not None else None,
                       "clocks": sorted(clocks)})
    unscanned = sorted((name, cells[name][0]) for name in flops - scan_flops)
    blocks = []
    for name, (cell, _) in sorted(cells.items()):
        if cell in block_traces:
            count = len(block_traces[cell]["chains"])
            blocks.append((name, [joined.get((name, index)) for index in range(count)]))
    return {"module": module, "netlist": netlist, "flops": len(flops), "scan_flops": len(scan_flops),
            "chained": sum(c["own_flops"] for c in chains), "chains": chains, "unscanned": unscanned,
            "blocks": blocks}


# -----------------------------------------------------------------------------
# Shift run
# -----------------------------------------------------------------------------

def complement(bits):
    return bits.translate(str.maketrans("01", "10"))


def measure(shifted_in, shifted_out):
    """Chain length and polarity from the first cycle from which the output repeats the input."""
    for shift in range(len(shifted_out)):
        tail = shifted_out[shift:]
        if "x" in tail or "z" in tail:
            continue
        if tail == shifted_in[:len(tail)]:
            return shift + 1, False, len(tail)
        if tail == complement(shifted_in[:len(tail)]):
            return shift + 1, True, len(tail)
        return None
    return None


def judge(trace_file, log_file):
    traced = json.load(open(trace_file))
    text = open(log_file).read()
    if "SCAN SHIFT DONE" not in text:
        print("FAIL shift run did not finish: %s" % log_file)
        return 1
    shifted_in = dict(re.findall(r"^chain (\d+) in  (\S+)$", text, re.M))
    shifted_out = dict(re.findall(r"^chain (\d+) out (\S+)$", text, re.M))

    failures = 0
    print("%-6s %-24s %8s %9s %9s %10s  %s" % ("chain", "clock", "stitched", "shifted", "compared", "polarity",
                                               "result"))
    for chain in traced["chains"]:
        key = str(chain["chain"])
        if key not in shifted_in or key not in shifted_out:
            print("FAIL chain %s missing from the run" % key)
            failures += 1
            continue
        result = measure(shifted_in[key], shifted_out[key])
        clock = ",".join(chain["clocks"]) or "-"
        if result is None:
            print("%-6s %-24s %8d %9s %9s %10s  FAIL pattern lost" % (key, clock, chain["flops"], "-", "-", "-"))
            failures += 1
            continue
        length, inverted, compared = result
        ok = (chain["complete"] and length == chain["flops"] and inverted == chain["inverted"]
              and compared >= EXTRA_CYCLES // 2)
        print("%-6s %-24s %8d %9d %9d %10s  %s" % (key, clock, chain["flops"], length, compared,
                                                   "inverted" if inverted else "true", "ok" if ok else "FAIL"))
        failures += 0 if ok else 1
    return failures


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    trace_command = commands.add_parser("trace")
    trace_command.add_argument("netlist")
    trace_command.add_argument("--chains", type=int, required=True)
    trace_command.add_argument("--domains", default="")
    trace_command.add_argument("--blocks", default="")
    trace_command.add_argument("--out", required=True)
    trace_command.add_argument("--args", required=True)
    judge_command = commands.add_parser("judge")
    judge_command.add_argument("trace")
    judge_command.add_argument("log")
    args = parser.parse_args()

    if args.command == "judge":
        try:
            failures = judge(args.trace, args.log)
        except (OSError, ValueError) as error:
            print("FAIL %s" % error)
            return 1
        print("scan shift: %s" % ("pass" if failures == 0 else "%d failures" % failures))
        return 1 if failures else 0

    try:
        block_traces = {}
        for entry in args.blocks.split(",") if args.blocks else []:
            if "=" not in entry:
                raise ValueError("block %s has no trace of its own netlist" % entry)
            module, path = entry.split("=", 1)
            block_traces[module] = json.load(open(path))
        traced = trace(args.netlist, args.chains, block_traces)
    except (OSError, ValueError) as error:
        print("FAIL %s" % error)
        return 1
    failures = 0
    expected = args.domains.split(",") if args.domains else []
    print("%s: %d flops, %d scan flops, %d on %d chains" % (
        traced["module"], traced["flops"], traced["scan_flops"], traced["chained"], len(traced["chains"])))
    for chain in traced["chains"]:
        domain = expected[chain["chain"]] if chain["chain"] < len(expected) else None
        ok = chain["complete"] and chain["flops"] > 0 and (domain is None or chain["clocks"] == [domain])
        through = " through %s" % ", ".join("%s chain %d" % (b["block"], b["chain"]) for b in chain["blocks"]) \
            if chain["blocks"] else ""
        print("chain %-3d %6d flops  %-9s clock %-20s %s%s" % (
            chain["chain"], chain["flops"], "complete" if chain["complete"] else "broken",
            ",".join(chain["clocks"]), "ok" if ok else "FAIL (expected clock %s)" % domain, through))
        failures += 0 if ok else 1
    if traced["chained"] != traced["scan_flops"]:
        print("FAIL %d of %d scan flops on chains" % (traced["chained"], traced["scan_flops"]))
        failures += 1

    # The kit has no scan flop with an asynchronous clear, and test mode
    # bypasses the reset synchronizers that use one.
    for name, cell in traced["unscanned"]:
        ok = cell.startswith("DFFASR") and "sync" in name
        print("%s unscanned flop %s (%s)" % ("note:" if ok else "FAIL", name, cell))
        failures += 0 if ok else 1

    for name, chains in traced["blocks"]:
        ok = None not in chains
        print("%s block %s: its chains on chains %s" % ("ok" if ok else "FAIL", name,
                                                       ", ".join("-" if c is None else str(c) for c in chains)))
        failures += 0 if ok else 1

    json.dump(traced, open(args.out, "w"), indent=1)
    longest = max(chain["flops"] for chain in traced["chains"])
    open(args.args, "w").write("+cycles=%d\n" % (longest + EXTRA_CYCLES))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
