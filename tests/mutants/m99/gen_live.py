#!/usr/bin/env python3
# ============================================================================
# gen_live.py  --  live pool values of the engine microcode, NUM_CMUL = 1
# ============================================================================

import re
import sys


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()

    def constant(name):
        return int(re.search(r"localparam int\s+%s\s*=\s*(\d+);" % name, text).group(1))

    def for_one_cmul(name):
        body = re.search(r"function automatic int %s\(input int num_cmul\);(.*?)endfunction"
                         % name, text, re.S).group(1)
        return int(re.search(r"\b1:\s*return (\d+);", body).group(1))

    field = {k: int(v) for k, v in re.findall(r"localparam int (F_\w+)\s*=\s*(\d+);", text)}
    a_w, b_w, l_w, m_w = (constant(n) for n in ("A_W", "B_W", "L_W", "M_W"))
    write_lat, recip_lat = constant("WRITE_LAT"), constant("RECIP_LAT")
    ii, l_regs, m_regs, b_regs = (for_one_cmul(n) for n in
                                  ("cmul_ii", "cmul_l_regs", "cmul_m_regs", "cmul_b_regs"))
    table = re.search(r"UCODE_1 \[(\d+)\] = '\{(.*?)\};", text, re.S)
    words = [int(h, 16) for h in re.findall(r"'h([0-9a-f]+)", table.group(2))]
    if not int(table.group(1)) == ii == len(words):
        sys.exit("gen_live.py: UCODE_1 does not hold %d words" % ii)

    def get(word, name, width):
        return (word >> field[name]) & ((1 << width) - 1)

    # Times are offsets from the RB's start, 0 to 2 * II - 1, and phase
    # t % II runs offset t in half t // II.

    # multiplier issues, placed by their write-back three cycles later
    issues = {}
    for phase in range(ii):
        back = words[(phase + write_lat) % ii]
        if get(back, "F_WR_VALID", 1) or get(back, "F_WR_LVALID", 1):
            half = get(back, "F_WR_HALF", 1) - (1 if phase + write_lat >= ii else 0)
            if half not in (0, 1):
                sys.exit("gen_live.py: write-back of phase %d in no half" % phase)
            issues[phase + half * ii] = {
                "a": get(words[phase], "F_IS_A", a_w),
                "b": get(words[phase], "F_IS_B", b_w),
                "scale": get(words[phase], "F_IS_SCALE", 1),
            }

    # pool writes (at the end of their cycle), reciprocal starts, pool reads
    writes = []
    recips = set()
    for phase, word in enumerate(words):
        if get(word, "F_RD_VALID", 1):
            writes.append(("b", get(word, "F_RD_DEST", b_w), phase + get(word, "F_RD_HALF", 1) * ii))
        if get(word, "F_RT_VALID", 1) and get(word, "F_RT_MVALID", 1):
            writes.append(("m", get(word, "F_RT_DEST", m_w), phase + get(word, "F_RT_HALF", 1) * ii))
        if get(word, "F_WR_LVALID", 1):
            writes.append(("l", get(word, "F_WR_LDEST", l_w), phase + get(word, "F_WR_HALF", 1) * ii))
        if get(word, "F_RC_VALID", 1):
            recips.add(phase + get(word, "F_RC_HALF", 1) * ii)

    reads = []
    for time, issue in issues.items():
        reads.append(("b", issue["b"], time))
        if issue["a"] < l_regs:
            reads.append(("l", issue["a"], time))
        elif issue["a"] < l_regs + m_regs:
            reads.append(("m", issue["a"] - l_regs, time))
        elif issue["a"] == l_regs + m_regs:
            if time - recip_lat not in recips:
                sys.exit("gen_live.py: bypass at %d has no reciprocal of its RB" % time)
        else:
            sys.exit("gen_live.py: operand code %d at %d" % (issue["a"], time))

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

    # pipeline stages that hold an operation of the RB in each half
    cmul = [[0] * ii for _ in range(2)]
    acc = [[0] * ii for _ in range(2)]
    recip = [[0] * ii for _ in range(2)]
    for half in range(2):
        for phase in range(ii):
            now = phase + half * ii
            for depth in range(1, write_lat + 1):
                if now - depth in issues:
                    cmul[half][phase] |= 1 << depth
                    if depth == write_lat and not issues[now - depth]["scale"]:
                        acc[half][phase] = 1
            for depth in range(1, recip_lat + 1):
                if now - depth in recips:
                    recip[half][phase] |= 1 << depth

    def sv_table(name, width, rows):
        halves = []
        for half in range(2):
            items = ["%d'h%x" % (width, value) for value in rows[half]]
            lines = ["      " + ", ".join(items[n:n + 8]) for n in range(0, ii, 8)]
            halves.append("    '{\n" + ",\n".join(lines) + "\n    }")
        return ("  localparam logic [%d:0] %s [2][%d] = '{\n" % (width - 1, name, ii)
                + ",\n".join(halves) + "\n  };\n")

    with open(target, "w") as out:
        out.write("// " + "=" * 76 + "\n")
        out.write("// m99_live_pkg.sv  --  live pool values, written by gen_live.py\n")
        out.write("// " + "=" * 76 + "\n")
        out.write("package m99_live_pkg;\n\n")
        out.write("  localparam int II = %d;\n\n" % ii)
        out.write(sv_table("LIVE_L", l_regs, live["l"]) + "\n")
        out.write(sv_table("LIVE_M", m_regs, live["m"]) + "\n")
        out.write(sv_table("LIVE_B", b_regs, live["b"]) + "\n")
        out.write(sv_table("LIVE_CMUL", write_lat + 1, cmul) + "\n")
        out.write(sv_table("LIVE_ACC", 1, acc) + "\n")
        out.write(sv_table("LIVE_RECIP", recip_lat + 1, recip) + "\n")
        out.write("endpackage\n")


if __name__ == "__main__":
    main()
