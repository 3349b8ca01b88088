#!/usr/bin/env python3
# =============================================================================
# scan_check.py  --  scan chains of a netlist against a shift run
# =============================================================================
"""Trace the scan chains of a netlist and judge a shift simulation of them.

    scan_check.py trace NETLIST --chains N [--domains CLOCK,...] [--blocks MODULE,...]
                  --out TRACE.json --args SHIFT.args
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
OUTPUTS      = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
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
        for pin, net in pins.items():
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


def trace(netlist, chain_count, block_names):
    module, cells, loads, drivers = read_netlist(netlist)
    flops = {name for name, (cell, _) in cells.items() if FLOP.match(cell)}
    scan_flops = {name for name in flops if SCAN_FLOP.search(cells[name][0])}
    chains = []
    for chain in range(chain_count):
        net, inversions, order, end = "scan_in[%d]" % chain, 0, [], None
        while len(order) <= len(scan_flops):
            reached = fanout(net, cells, loads)
            port = "scan_out[%d]" % chain
            if port in reached:
                end = inversions ^ reached[port]
                break
            successors = [(name, reached[n]) for n in reached for name, pin in loads.get(n, [])
                          if pin == "SI" and name in scan_flops]
            if len(successors) != 1:
                break
            name, parity = successors[0]
            order.append(name)
            inversions ^= parity ^ 1
            net = cells[name][1].get("QN") or cells[name][1].get("Q")
            if cells[name][1].get("Q") and not cells[name][1].get("QN"):
                inversions ^= 1
        clocks = sorted({clock_root(cells[name][1].get("CLK"), cells, drivers) for name in order})
        chains.append({"chain": chain, "flops": len(order), "complete": end is not None,
                       "inverted": bool(end) if end is not None else None, "clocks": clocks})
    unscanned = sorted((name, cells[name][0]) for name in flops - scan_flops)
    blocks = []
    for name, (cell, pins) in cells.items():
        if cell in block_names:
            inputs = re.findall(r"[^{},\s]+", pins.get("scan_in", ""))
            outputs = re.findall(r"[^{},\s]+", pins.get("scan_out", ""))
            driven = [net for net in inputs if net in drivers and not cells[drivers[net][0]][0].startswith("TIE")]
            read = [net for net in outputs for reached in fanout(net, cells, loads)
                    if any(load != name and not PASS_CELL.match(cells[load][0]) for load, _ in loads.get(reached, []))]
            blocks.append((name, bool(driven or read)))
    blocks.sort()
    return {"module": module, "netlist": netlist, "flops": len(flops), "scan_flops": len(scan_flops),
            "chained": sum(c["flops"] for c in chains), "chains": chains, "unscanned": unscanned,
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
        traced = trace(args.netlist, args.chains, args.blocks.split(",") if args.blocks else [])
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
        print("chain %-3d %6d flops  %-9s clock %-20s %s" % (
            chain["chain"], chain["flops"], "complete" if chain["complete"] else "broken",
            ",".join(chain["clocks"]), "ok" if ok else "FAIL (expected clock %s)" % domain))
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

    for name, connected in traced["blocks"]:
        print("note: block %s has %s" % (name, "its scan ports on the top's chains" if connected
                                         else "no scan_in or scan_out connection; its chains are not in the top's"))

    json.dump(traced, open(args.out, "w"), indent=1)
    longest = max(chain["flops"] for chain in traced["chains"])
    open(args.args, "w").write("+cycles=%d\n" % (longest + EXTRA_CYCLES))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
