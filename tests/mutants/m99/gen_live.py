#!/usr/bin/env python3
# ============================================================================
# gen_live.py  --  live pool values of the engine microcode
# ============================================================================

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: gen_live.py SCHED_PKG TARGET NUM_CMUL")
    source, target, units = sys.argv[1], sys.argv[2], int(sys.argv[3])
    text = open(source).read()

    def constant(name):
        return int(re.search(r"localparam int\s+%s\s*=\s*(\d+);" % name, text).group(1))

    def by_units(name):
        body = re.search(r"function automatic int %s\(input int num_cmul\);(.*?)endfunction"
                         % name, text, re.S).group(1)
        value = re.search(r"\b%d:\s*return (\d+);" % units, body)
        if value is None:
            sys.exit("gen_live.py: %s has no value for NUM_CMUL = %d" % (name, units))
        return int(value.group(1))

    field = {k: int(v) for k, v in re.findall(r"localparam int (F_\w+)\s*=\s*(\d+);", text)}
    a_w, b_w, l_w, m_w = (constant(n) for n in ("A_W", "B_W", "L_W", "M_W"))
    unit_w, word_w = constant("UNIT_W"), constant("WORD_W")
    write_lat, acc_lat, recip_lat = constant("WRITE_LAT"), constant("ACC_LAT"), constant("RECIP_LAT")
    ii, l_regs, m_regs, b_regs = (by_units(n) for n in
                                  ("cmul_ii", "cmul_l_regs", "cmul_m_regs", "cmul_b_regs"))

    # microcode table, and the lookup that the engine makes of it
    name = "UCODE_%d" % units
    table = re.search(r"%s \[(\d+)\] = '\{(.*?)\};" % name, text, re.S)
    if table is None:
        sys.exit("gen_live.py: no table %s" % name)
    words = [int(h, 16) for h in re.findall(r"'h([0-9a-f]+)", table.group(2))]
    if not int(table.group(1)) == ii == len(words):
        sys.exit("gen_live.py: %s does not hold %d words" % (name, ii))
    lookup = re.search(r"\b%d:\s*return (UCODE_\d+)\[phase %% (\d+)\];" % units, text)
    if lookup is None or lookup.group(1) != name or int(lookup.group(2)) != ii:
        sys.exit("gen_live.py: ucode() does not read %s modulo %d" % (name, ii))
    if any(word >> word_w for word in words) or field["F_WR_LDEST"] + l_w > field["F_IS_CONJ"] + unit_w:
        sys.exit("gen_live.py: fields do not fit the word")

    # first L register of each multiplier
    bases = re.search(r"localparam logic \[\d+:0\] L_BASE_%d =\s*\d+'h([0-9a-f_]+);" % units, text)
    if bases is None:
        sys.exit("gen_live.py: no L_BASE_%d" % units)
    bases = int(bases.group(1).replace("_", ""), 16)
    l_base = [(bases >> (8 * unit)) & 0xff for unit in range(units)] + [l_regs]
    if l_base[0] != 0 or any(l_base[n] > l_base[n + 1] for n in range(units)):
        sys.exit("gen_live.py: L_BASE_%d does not split the L pool" % units)

    # Issue, accumulate and write-back fields repeat for each multiplier.
    def get(word, name, width, unit=0):
        if name.startswith(("F_IS_", "F_AC_", "F_WR_")):
            return (word >> (field[name] + unit * unit_w)) & ((1 << width) - 1)
        return (word >> field[name]) & ((1 << width) - 1)

    # Times are offsets from the RB's start, 0 to 2 * II - 1, and phase
    # t % II runs offset t in half t // II.

    # multiplier issues, placed by their write-back three cycles later
    issues = {}
    for unit in range(units):
        for phase in range(ii):
            back = words[(phase + write_lat) % ii]
            if get(back, "F_WR_VALID", 1, unit) or get(back, "F_WR_LVALID", 1, unit):
                half = get(back, "F_WR_HALF", 1, unit) - (1 if phase + write_lat >= ii else 0)
                if half not in (0, 1):
                    sys.exit("gen_live.py: write-back of unit %d, phase %d in no half" % (unit, phase))
                issues[unit, phase + half * ii] = {
                    "a": get(words[phase], "F_IS_A", a_w, unit),
                    "b": get(words[phase], "F_IS_B", b_w, unit),
                    "scale": get(words[phase], "F_IS_SCALE", 1, unit),
                }

    # The accumulate operand is read ACC_LAT cycles after the issue, from
    # the context of the RB that the issue belongs to.
    for (unit, time), issue in issues.items():
        read = time + acc_lat
        if not issue["scale"] and get(words[read % ii], "F_AC_HALF", 1, unit) != read // ii:
            sys.exit("gen_live.py: accumulate read of unit %d at %d in another half" % (unit, read))

    # pool writes (at the end of their cycle), reciprocal starts, pool reads
    writes = []
    recips = set()
    pivots = set()
    for phase, word in enumerate(words):
        if get(word, "F_RD_VALID", 1):
            writes.append(("b", get(word, "F_RD_DEST", b_w), phase + get(word, "F_RD_HALF", 1) * ii))
        if get(word, "F_RT_VALID", 1):
            pivots.add(phase + get(word, "F_RT_HALF", 1) * ii)
        if get(word, "F_RT_VALID", 1) and get(word, "F_RT_MVALID", 1):
            writes.append(("m", get(word, "F_RT_DEST", m_w), phase + get(word, "F_RT_HALF", 1) * ii))
        for unit in range(units):
            if get(word, "F_WR_LVALID", 1, unit):
                dest = get(word, "F_WR_LDEST", l_w, unit)
                if l_base[unit] + dest >= l_base[unit + 1]:
                    sys.exit("gen_live.py: unit %d writes L%d outside its registers" % (unit, dest))
                writes.append(("l", l_base[unit] + dest, phase + get(word, "F_WR_HALF", 1, unit) * ii))
        if get(word, "F_RC_VALID", 1):
            recips.add(phase + get(word, "F_RC_HALF", 1) * ii)

    for time in sorted(pivots):
        if time - recip_lat not in recips:
            sys.exit("gen_live.py: pivot write at %d has no reciprocal of its RB" % time)

    reads = []
    for (unit, time), issue in issues.items():
        reads.append(("b", issue["b"], time))
        if issue["a"] < l_regs:
            reads.append(("l", issue["a"], time))
        elif issue["a"] < l_regs + m_regs:
            reads.append(("m", issue["a"] - l_regs, time))
        elif issue["a"] == l_regs + m_regs:
            if time - recip_lat not in recips:
                sys.exit("gen_live.py: bypass at %d has no reciprocal of its RB" % time)
        else:
            sys.exit("gen_live.py: operand code %d of unit %d at %d" % (issue["a"], unit, time))

    # A read must see a write of its own RB: the last write to the register
    # in the cycles before it, with every phase played once per period. The
    # register is live from that write to the read.
    live = {pool: [[0] * ii for _ in range(2)] for pool in "lmb"}
    for pool, register, time in reads:
        source_time = None
        for distance in range(1, ii + 1):
            for other, other_register, write_time in writes:
                if (other, other_register) == (pool, register) and \
                        write_time % ii == (time - distance) % ii:
                    source_time = write_time
            if source_time is not None:
                break
        if source_time != time - distance:
            sys.exit("gen_live.py: read of %s%d at %d sees another RB's write"
                     % (pool, register, time))
        for held in range(source_time + 1, time + 1):
            live[pool][held // ii][held % ii] |= 1 << register

    # pipeline stages that hold an operation of the RB in each half, and
    # which of those are scalings
    cmul = [[[0] * ii for _ in range(2)] for _ in range(units)]
    scale = [[[0] * ii for _ in range(2)] for _ in range(units)]
    acc = [[[0] * ii for _ in range(2)] for _ in range(units)]
    recip = [[0] * ii for _ in range(2)]
    for half in range(2):
        for phase in range(ii):
            now = phase + half * ii
            for unit in range(units):
                for depth in range(1, write_lat + 1):
                    if (unit, now - depth) in issues:
                        cmul[unit][half][phase] |= 1 << depth
                        scale[unit][half][phase] |= issues[unit, now - depth]["scale"] << depth
                        if depth == write_lat and not issues[unit, now - depth]["scale"]:
                            acc[unit][half][phase] = 1
            for depth in range(1, recip_lat + 1):
                if now - depth in recips:
                    recip[half][phase] |= 1 << depth

    def sv_rows(width, rows, indent):
        if isinstance(rows[0], list):
            inner = [sv_rows(width, row, indent + "  ") for row in rows]
            return indent + "'{\n" + ",\n".join(inner) + "\n" + indent + "}"
        items = ["%d'h%x" % (width, value) for value in rows]
        lines = [indent + "  " + ", ".join(items[n:n + 8]) for n in range(0, len(items), 8)]
        return indent + "'{\n" + ",\n".join(lines) + "\n" + indent + "}"

    def sv_table(name, width, rows, dimensions):
        return ("  localparam logic [%d:0] %s %s = %s;\n"
                % (width - 1, name, "".join("[%s]" % d for d in dimensions),
                   sv_rows(width, rows, "  ").lstrip()))

    with open(target, "w") as out:
        out.write("// " + "=" * 76 + "\n")
        out.write("// m99_live_pkg.sv  --  live pool values, written by gen_live.py\n")
        out.write("// " + "=" * 76 + "\n")
        out.write("package m99_live_pkg;\n\n")
        out.write("  localparam int NUM_CMUL = %d;\n" % units)
        out.write("  localparam int II       = %d;\n\n" % ii)
        out.write(sv_table("LIVE_L", l_regs, live["l"], (2, ii)) + "\n")
        out.write(sv_table("LIVE_M", m_regs, live["m"], (2, ii)) + "\n")
        out.write(sv_table("LIVE_B", b_regs, live["b"], (2, ii)) + "\n")
        out.write(sv_table("LIVE_CMUL", write_lat + 1, cmul, (units, 2, ii)) + "\n")
        out.write(sv_table("LIVE_SCALE", write_lat + 1, scale, (units, 2, ii)) + "\n")
        out.write(sv_table("LIVE_ACC", 1, acc, (units, 2, ii)) + "\n")
        out.write(sv_table("LIVE_RECIP", recip_lat + 1, recip, (2, ii)) + "\n")
        out.write("endpackage\n")


if __name__ == "__main__":
    main()
