#!/usr/bin/env python3
# ============================================================================
# box_scan_pins.py  --  a top's blocks as boxes without scan pins
# ============================================================================
"""Copy a top's reference and netlist for an equivalence job.

The reference holds each block as an empty module; the netlist names the
block's master alone. Both copies get that module without its scan output,
every instance loses its scan output connection, and the netlist's
instances take their scan inputs at 0 as the reference's do. The blocks'
functional pins are compared as they stand.
"""

import argparse
import re
import sys


def box_module(text, block):
    match = re.search(r"(\(\*\s*blackbox\s*\*\)\s*)?module\s+%s\b.*?endmodule\n?" % re.escape(block), text, re.S)
    if not match:
        raise ValueError("the reference has no module %s" % block)
    return match


def without_port(module, port):
    module = re.sub(r",\s*%s\b(?=[^;]*\);)" % port, "", module, count=1)
    module = re.sub(r"\n\s*output\s*(\[[^]]*\])?\s*%s\s*;" % port, "", module)
    return module


def instances(text, block):
    return re.finditer(r"(^\s*%s\s+\S+\s*\()(.*?)(\)\s*;)" % re.escape(block), text, re.S | re.M)


def connection(name):
    return re.compile(r"\.%s\s*\((\{[^}]*\}|[^()]*)\)" % name)


def rewire(text, block, tie_inputs):
    parts, last, count = [], 0, 0
    for match in instances(text, block):
        body = match.group(2)
        body = re.sub(r",\s*" + connection("scan_out").pattern, "", body)
        body = re.sub(connection("scan_out").pattern + r"\s*,\s*", "", body)
        if tie_inputs:
            width = None
            found = connection("scan_in").search(body)
            if found:
                value = found.group(1)
                width = value.count(",") + 1 if value.startswith("{") else 1
                body = connection("scan_in").sub(".scan_in(%d'h0)" % width, body)
        parts.append(text[last:match.start(2)])
        parts.append(body)
        last = match.end(2)
        count += 1
    parts.append(text[last:])
    return "".join(parts), count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="word-level reference with the block's empty module")
    parser.add_argument("netlist", help="netlist of the top")
    parser.add_argument("--block", default="irc_slice")
    parser.add_argument("--out", required=True, help="folder for reference.v and netlist.v")
    arguments = parser.parse_args()

    with open(arguments.reference) as handle:
        reference = handle.read()
    with open(arguments.netlist) as handle:
        netlist = handle.read()

    match = box_module(reference, arguments.block)
    module = without_port(match.group(0), "scan_out")
    reference = reference[:match.start()] + module + reference[match.end():]
    reference, reference_count = rewire(reference, arguments.block, False)
    netlist, netlist_count = rewire(netlist, arguments.block, True)
    netlist = netlist.rstrip("\n") + "\n\n" + module.rstrip("\n") + "\n"

    if reference_count == 0 or reference_count != netlist_count:
        print("box_scan_pins: %d instances of %s in the reference, %d in the netlist"
              % (reference_count, arguments.block, netlist_count))
        return 1
    with open("%s/reference.v" % arguments.out, "w") as handle:
        handle.write(reference)
    with open("%s/netlist.v" % arguments.out, "w") as handle:
        handle.write(netlist)
    print("box_scan_pins: %d instances of %s as boxes without scan pins" % (netlist_count, arguments.block))
    return 0


if __name__ == "__main__":
    sys.exit(main())
