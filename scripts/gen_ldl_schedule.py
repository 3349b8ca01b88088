#!/usr/bin/env python3
# ============================================================================
# gen_ldl_schedule.py  --  LDL engine modulo schedule and microcode generator
# ============================================================================

import argparse
import os
import pickle
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

import irc_model  # noqa: E402

# ----------------------------------------------------------------------------
# Engine timing
# ----------------------------------------------------------------------------

DIM          = 8
WRITE_LAT    = 3    # issue in cycle t, store and L pool written at the end of t+3
ACC_LAT      = 2    # accumulate operand sampled at the end of t+2
RECIP_LAT    = 6    # pivot in cycle c, reciprocal registers drive cycle c+6
MAX_CMUL     = 3
FIELD_CMUL   = 3

# Cycles from the done event to the next start in the same context. They
# cover the hand-over and the front end's load of the next RB, whose 36
# entries are spread over a 60-cycle schedule.
RELOAD       = 70

ENTRIES   = irc_model.ld_order()
ENTRY_OF  = {e: n for n, e in enumerate(ENTRIES)}
NUM_ENTRY = len(ENTRIES)


def clog2(value):
    width = 0
    while (1 << width) < value:
        width += 1
    return max(width, 1)


# ----------------------------------------------------------------------------
# Operations of one RB
# ----------------------------------------------------------------------------


class Op:
    def __init__(self, kind, key, entry=None):
        self.kind  = kind
        self.key   = key
        self.entry = entry
        self.deps  = []
        self.time  = None
        self.unit  = None
        self.users = []

    def after(self, other, distance):
        if other is not None:
            self.deps.append((other, distance))
            other.users.append(self)

    def __repr__(self):
        return "%s%s@%s" % (self.kind, self.key, self.time)


def build_ops():
    ops    = {}
    writer = {}

    def add(kind, key, entry=None):
        op = Op(kind, key, entry)
        ops[(kind,) + key] = op
        return op

    loaded = {e: None for e in ENTRIES}
    last_write = dict(loaded)

    for j in range(DIM):
        recip = add("recip", (j,))
        recip.after(last_write[(j, j)], WRITE_LAT + 1)

        # column operands read into the B pool
        reads = {}
        for k in range(j + 1, DIM):
            rd = add("read", (j, k), ENTRY_OF[(k, j)])
            rd.after(last_write[(k, j)], WRITE_LAT + 1)
            reads[("a", k)] = rd
        for c in range(j if j + 1 < DIM else 0):
            rd = add("read", (j, c), ENTRY_OF[(j, c)])
            rd.after(last_write[(j, c)], WRITE_LAT + 1)
            reads[("x", c)] = rd

        scales = {}
        for i in range(j + 1, DIM):
            sc = add("scale", (j, i), ENTRY_OF[(i, j)])
            sc.after(recip, RECIP_LAT)
            sc.after(reads[("a", i)], 1)
            scales[i] = sc

        for k in range(j + 1, DIM):
            for i in range(k, DIM):
                tr = add("trail", (j, i, k), ENTRY_OF[(i, k)])
                tr.after(scales[i], WRITE_LAT + 1)
                tr.after(reads[("a", k)], 1)
                tr.after(last_write[(i, k)], WRITE_LAT - ACC_LAT + 1)
                writer[(i, k)] = tr

        for i in range(j + 1, DIM):
            writer[(i, j)] = scales[i]
            for c in range(j):
                xu = add("xupd", (j, i, c), ENTRY_OF[(i, c)])
                xu.after(scales[i], WRITE_LAT + 1)
                xu.after(reads[("x", c)], 1)
                xu.after(last_write[(i, c)], WRITE_LAT - ACC_LAT + 1)
                writer[(i, c)] = xu

        # the scale writes X over the column only after its last read
        for e, op in writer.items():
            last_write[e] = op
        writer = {}

    done = add("done", ())
    for op in ops.values():
        if op.kind in ("scale", "trail", "xupd"):
            done.after(op, WRITE_LAT + 1)
        elif op.kind == "recip":
            done.after(op, RECIP_LAT + 1)
    return ops


def product_count():
    count = [0] * NUM_ENTRY
    for (i, k) in ENTRIES:
        count[ENTRY_OF[(i, k)]] = i
    return count


# ----------------------------------------------------------------------------
# Entry ownership and list scheduling on a modulo reservation table
# ----------------------------------------------------------------------------


def owner_map(num_cmul, rng):
    count = product_count()
    order = sorted(range(NUM_ENTRY), key=lambda n: (-count[n], rng.random()))
    load  = [0] * num_cmul
    owner = [0] * NUM_ENTRY
    for n in order:
        best = min(range(num_cmul), key=lambda u: (load[u], rng.random()))
        owner[n] = best
        load[best] += count[n]
    return owner


def heights(ops):
    order  = topological(ops)
    height = {}
    for op in reversed(order):
        best = 0
        for user in op.users:
            for dep, distance in user.deps:
                if dep is op:
                    best = max(best, height[user] + distance)
        height[op] = best
    return height


def topological(ops):
    seen  = set()
    order = []

    def visit(op):
        if op in seen:
            return
        seen.add(op)
        for dep, _ in op.deps:
            visit(dep)
        order.append(op)

    for op in ops.values():
        visit(op)
    return order


def resource(op):
    if op.kind in ("scale", "trail", "xupd"):
        return ("cmul", op.unit)
    return (op.kind,)


def list_schedule(ops, ii, owner, height, rng, limit):
    for op in ops.values():
        op.time = None
        if op.entry is not None and op.kind != "read":
            op.unit = owner[op.entry]
    table   = {}
    pending = set(ops.values())
    jitter  = {op: rng.random() for op in pending}
    t = 0
    while pending:
        if t > limit:
            return None
        ready = []
        for op in pending:
            earliest = 0
            blocked  = False
            for dep, distance in op.deps:
                if dep.time is None:
                    blocked = True
                    break
                earliest = max(earliest, dep.time + distance)
            if not blocked and earliest <= t:
                ready.append(op)
        ready.sort(key=lambda op: (-height[op], jitter[op]))
        for op in ready:
            slot = (resource(op), t % ii)
            if slot in table:
                continue
            table[slot] = op
            op.time = t
            pending.discard(op)
        t += 1
    return ops["done",].time


def span(producer, user, ii):
    # longest distance that keeps a pooled value within one II
    if producer.kind == "scale" and user.kind in ("trail", "xupd"):
        return WRITE_LAT + ii
    if producer.kind == "read":
        return ii
    if producer.kind == "recip" and user.kind == "scale":
        return RECIP_LAT + ii
    return None


def modulo_schedule(ops, ii, owner, height, rng, deadline, budget, noise=0.0):
    # iterative modulo scheduling: place by height, evict on conflict
    for op in ops.values():
        op.time = None
        if op.entry is not None and op.kind != "read":
            op.unit = owner[op.entry]
    order = list(ops.values())
    succ  = {op: [] for op in order}
    for op in order:
        for dep, distance in op.deps:
            succ[dep].append((op, distance))
    jitter   = {op: rng.random() for op in order}
    table    = {}
    previous = {}
    pending  = set(order)

    def unplace(op):
        del table[(resource(op), op.time % ii)]
        op.time = None
        pending.add(op)

    while pending:
        budget -= 1
        if budget < 0:
            return None
        op = max(pending, key=lambda x: (height[x] + noise * jitter[x], jitter[x]))
        earliest = 0
        for dep, distance in op.deps:
            if dep.time is not None:
                earliest = max(earliest, dep.time + distance)
        latest = deadline - height[op]
        for dep, _ in op.deps:
            limit = span(dep, op, ii)
            if limit is not None and dep.time is not None:
                latest = min(latest, dep.time + limit)
        chosen = None
        for t in range(earliest, min(latest, earliest + ii - 1) + 1):
            if (resource(op), t % ii) not in table:
                chosen = t
                break
        if chosen is None:
            chosen = earliest
            if op in previous and previous[op] >= earliest:
                chosen = previous[op] + 1
            occupant = table.get((resource(op), chosen % ii))
            if occupant is not None:
                unplace(occupant)
        op.time = chosen
        previous[op] = chosen
        table[(resource(op), chosen % ii)] = op
        pending.discard(op)

        # evict neighbours that the new time breaks
        for user, distance in succ[op]:
            if user.time is not None and user.time < chosen + distance:
                unplace(user)
            limit = span(op, user, ii)
            if limit is not None and user.time is not None and user.time > chosen + limit:
                unplace(user)
        for dep, distance in op.deps:
            if dep.time is not None and dep.time + distance > chosen:
                unplace(dep)
    done = ops["done",].time
    return done if done <= deadline else None


def delay_reads(ops, ii):
    # A column operand read only takes the read port, so each read moves to
    # the latest free slot before its first use, which shortens the B pool
    # lifetimes.
    table = {op.time % ii: op for op in ops.values() if op.kind == "read"}
    reads = [op for op in ops.values() if op.kind == "read"]
    first = {op: min(u.time for u in op.users if u.kind != "done") for op in reads}
    for op in sorted(reads, key=lambda x: -first[x]):
        earliest = max([dep.time + distance for dep, distance in op.deps] + [0])
        del table[op.time % ii]
        for t in range(first[op] - 1, earliest - 1, -1):
            if t % ii not in table:
                op.time = t
                break
        table[op.time % ii] = op


# ----------------------------------------------------------------------------
# Register allocation on the modulo timeline
# ----------------------------------------------------------------------------


def allocate(values, ii):
    # values: list of (key, first cycle held, last cycle read)
    registers = []
    assign    = {}
    for key, first, last in sorted(values, key=lambda v: (v[1], v[2])):
        if last - first + 1 > ii:
            raise ValueError("value %s lives longer than II" % (key,))
        phases = {x % ii for x in range(first, last + 1)}
        for index, used in enumerate(registers):
            if not used & phases:
                used |= phases
                assign[key] = index
                break
        else:
            registers.append(set(phases))
            assign[key] = len(registers) - 1
    return assign, len(registers)


class Plan:
    pass


def make_plan(ops, ii, owner, num_cmul):
    plan = Plan()
    plan.ii       = ii
    plan.num_cmul = num_cmul
    plan.owner    = owner
    plan.ops      = ops
    plan.done     = ops["done",].time

    # L values, one sub-pool per multiplier
    plan.l_reg   = {}
    plan.l_count = []
    for u in range(num_cmul):
        values = []
        for op in ops.values():
            if op.kind == "scale" and op.unit == u:
                uses = [x.time for x in op.users if x.kind in ("trail", "xupd")]
                values.append((op.key, op.time + WRITE_LAT + 1, max(uses)))
        assign, count = allocate(values, ii)
        plan.l_reg.update(assign)
        plan.l_count.append(count)

    # reciprocals held for late scalings
    values = []
    for j in range(DIM):
        recip = ops["recip", j]
        uses  = [x.time for x in recip.users if x.kind == "scale"]
        late  = [x for x in uses if x > recip.time + RECIP_LAT]
        if late:
            values.append(((j,), recip.time + RECIP_LAT + 1, max(late)))
    plan.m_reg, plan.m_count = allocate(values, ii)

    # column operands
    values = []
    for op in ops.values():
        if op.kind == "read":
            values.append((op.key, op.time + 1, max(x.time for x in op.users
                                                     if x.kind != "done")))
    plan.b_reg, plan.b_count = allocate(values, ii)

    plan.local = [0] * NUM_ENTRY
    plan.owned = [[] for _ in range(num_cmul)]
    for n in range(NUM_ENTRY):
        u = owner[n]
        plan.local[n] = len(plan.owned[u])
        plan.owned[u].append(n)
    return plan


def critical_done():
    ops = build_ops()
    return heights(ops)[ops["recip", 0]]


def search(num_cmul, tries, seed, window):
    # A pool register costs a 32-bit register and a mux input per
    # multiplier. Among the intervals up to WINDOW cycles above the shortest
    # one found, one more cycle of interval is traded for one register.
    rng   = random.Random(seed)
    ii    = max(-(-168 // num_cmul), -(-(critical_done() + RELOAD) // 2))
    first = None
    best  = None
    while first is None or ii <= first + window:
        for attempt in range(tries):
            ops    = build_ops()
            height = heights(ops)
            owner  = owner_map(num_cmul, rng)
            if attempt % 4 == 3:
                done = list_schedule(ops, ii, owner, height, rng, 2 * ii)
            else:
                done = modulo_schedule(ops, ii, owner, height, rng,
                                       2 * ii - RELOAD, 20 * len(ops),
                                       4.0 * (attempt % 4))
            if done is None or done + RELOAD > 2 * ii:
                continue
            delay_reads(ops, ii)
            try:
                plan = make_plan(ops, ii, owner, num_cmul)
            except ValueError:
                continue
            if first is None:
                first = ii
            pools = sum(plan.l_count) + plan.m_count + plan.b_count
            score = (pools + ii - first, ii, plan.done)
            if best is None or score < best[0]:
                best = (score, plan)
        ii += 1
    return best[1]


# ----------------------------------------------------------------------------
# Microcode word layout (common to every NUM_CMUL)
# ----------------------------------------------------------------------------


class Layout:
    def __init__(self, plans):
        self.a_w = clog2(max(sum(p.l_count) + p.m_count + 1 for p in plans))
        self.b_w = clog2(max(p.b_count for p in plans))
        self.l_w = clog2(max(max(p.l_count) for p in plans))
        self.m_w = clog2(max(max(p.m_count, 1) for p in plans))
        self.s_w = clog2(max(max(len(o) for o in p.owned) for p in plans))
        self.fields = []
        self.offset = {}
        self.add("rd_valid", 1)
        self.add("rd_half", 1)
        self.add("rd_entry", 6)
        self.add("rd_dest", self.b_w)
        self.add("rc_valid", 1)
        self.add("rc_half", 1)
        self.add("rc_column", 3)
        self.add("rt_valid", 1)
        self.add("rt_half", 1)
        self.add("rt_column", 3)
        self.add("rt_mvalid", 1)
        self.add("rt_dest", self.m_w)
        self.add("dn_valid", 1)
        self.add("dn_half", 1)
        self.global_w = self.width
        self.add("is_conj", 1)
        self.add("is_scale", 1)
        self.add("is_a", self.a_w)
        self.add("is_b", self.b_w)
        self.add("ac_half", 1)
        self.add("ac_slot", self.s_w)
        self.add("wr_valid", 1)
        self.add("wr_half", 1)
        self.add("wr_slot", self.s_w)
        self.add("wr_lvalid", 1)
        self.add("wr_ldest", self.l_w)
        self.cmul_w = self.width - self.global_w
        self.word_w = self.global_w + FIELD_CMUL * self.cmul_w

    @property
    def width(self):
        return sum(w for _, w in self.fields)

    def add(self, name, width):
        self.offset[name] = self.width
        self.fields.append((name, width))

    def put(self, word, name, value, unit=None):
        width = dict(self.fields)[name]
        base  = self.offset[name]
        if unit is not None:
            base += unit * self.cmul_w
        assert 0 <= value < (1 << width), (name, value)
        mask = ((1 << width) - 1) << base
        assert not word & mask or (word & mask) == value << base, name
        return word | (value << base)

    def get(self, word, name, unit=None):
        width = dict(self.fields)[name]
        base  = self.offset[name]
        if unit is not None:
            base += unit * self.cmul_w
        return (word >> base) & ((1 << width) - 1)


def a_code(plan, kind, key, unit=None):
    if kind == "l":
        return sum(plan.l_count[:unit]) + plan.l_reg[key]
    if kind == "m":
        return sum(plan.l_count) + plan.m_reg[key]
    return sum(plan.l_count) + plan.m_count


def encode(plan, layout):
    ii    = plan.ii
    words = [0] * ii

    def put(offset, name, value, unit=None):
        phase = offset % ii
        words[phase] = layout.put(words[phase], name, value, unit)
        return offset // ii

    for op in plan.ops.values():
        t = op.time
        if op.kind == "read":
            half = put(t, "rd_valid", 1)
            put(t, "rd_half", half)
            put(t, "rd_entry", op.entry)
            put(t, "rd_dest", plan.b_reg[op.key])
        elif op.kind == "recip":
            j = op.key[0]
            half = put(t, "rc_valid", 1)
            put(t, "rc_half", half)
            put(t, "rc_column", j)
            half = put(t + RECIP_LAT, "rt_valid", 1)
            put(t + RECIP_LAT, "rt_half", half)
            put(t + RECIP_LAT, "rt_column", j)
            if (j,) in plan.m_reg:
                put(t + RECIP_LAT, "rt_mvalid", 1)
                put(t + RECIP_LAT, "rt_dest", plan.m_reg[(j,)])
        elif op.kind == "done":
            half = put(t, "dn_valid", 1)
            put(t, "dn_half", half)
        else:
            u    = op.unit
            slot = plan.local[op.entry]
            if op.kind == "scale":
                j, i = op.key
                recip = plan.ops["recip", j]
                if t == recip.time + RECIP_LAT:
                    a = a_code(plan, "bypass", None)
                else:
                    a = a_code(plan, "m", (j,))
                b = plan.b_reg[(j, i)]
                put(t, "is_scale", 1, u)
            elif op.kind == "trail":
                j, i, k = op.key
                a = a_code(plan, "l", (j, i), plan.ops["scale", j, i].unit)
                b = plan.b_reg[(j, k)]
                put(t, "is_conj", 1, u)
            else:
                j, i, c = op.key
                a = a_code(plan, "l", (j, i), plan.ops["scale", j, i].unit)
                b = plan.b_reg[(j, c)]
            put(t, "is_a", a, u)
            put(t, "is_b", b, u)
            if op.kind != "scale":
                acc_time = t + ACC_LAT
                put(acc_time, "ac_half", acc_time // ii, u)
                put(acc_time, "ac_slot", slot, u)
            w = t + WRITE_LAT
            put(w, "wr_valid", 1, u)
            put(w, "wr_half", w // ii, u)
            put(w, "wr_slot", slot, u)
            if op.kind == "scale":
                put(w, "wr_lvalid", 1, u)
                put(w, "wr_ldest", plan.l_reg[op.key], u)
    return words


# ----------------------------------------------------------------------------
# Cycle model of the engine playing the microcode
# ----------------------------------------------------------------------------


def sat(x, low=-32768, high=32767):
    return max(low, min(high, x))


def wrap(x, width):
    x &= (1 << width) - 1
    return x - (1 << width) if x >> (width - 1) else x


class Engine:
    """Register-level model of irc_ldl_engine around the microcode."""

    def __init__(self, plan, layout, words):
        self.plan   = plan
        self.layout = layout
        self.words  = words
        n = plan.num_cmul
        self.store  = [[(0, 0)] * NUM_ENTRY for _ in range(2)]
        self.flag   = [0, 0]
        self.a_pool = [(0, 0)] * (sum(plan.l_count) + plan.m_count)
        self.b_pool = [(0, 0)] * max(plan.b_count, 1)
        self.stage0 = [None] * n
        self.stage1 = [None] * n
        self.stage2 = [None] * n
        self.acc    = [(0, 0)] * n
        self.recip  = [None] * RECIP_LAT
        self.phase  = 0
        self.busy   = [0, 0]
        self.ctx    = [0, 0]
        self.word   = words[0]

    def field(self, name, unit=None):
        return self.layout.get(self.word, name, unit)

    def step(self, start, start_ctx):
        plan = self.plan
        ii   = plan.ii
        n    = plan.num_cmul
        writes = []
        events = []

        # multiplier issue
        recip_out = self.recip[RECIP_LAT - 1] or (0, 0, 0)
        for u in range(n):
            a_sel = self.field("is_a", u)
            if a_sel == len(self.a_pool):
                m, shift, _ = recip_out
                a = (m, shift)
            else:
                a = self.a_pool[a_sel]
            b     = self.b_pool[self.field("is_b", u) % len(self.b_pool)]
            scale = self.field("is_scale", u)
            conj  = self.field("is_conj", u)
            a_re  = a[0]
            a_im  = 0 if scale else a[1]
            shift = a[1] & 7
            new0  = (a_re, a_im, b[0], b[1], conj, scale, shift)

            # stage 1: sums of two products, split at bit 8 of b
            s1 = None
            if self.stage0[u] is not None:
                ar, ai, br, bi, cj, sc, nn = self.stage0[u]
                bs = bi if cj else -bi
                parts = (ar * (br & 0xFF) + ai * (bs & 0xFF),
                         ar * (br >> 8) + ai * (bs >> 8),
                         ai * (br & 0xFF) - ar * (bs & 0xFF),
                         ai * (br >> 8) - ar * (bs >> 8))
                assert all(wrap(x, 25) == x for x in parts)
                s1 = (parts, sc, nn)

            # stage 2: join the halves, round, drop the low eleven bits
            s2 = None
            if self.stage1[u] is not None:
                (re_low, re_high, im_low, im_high), sc, nn = self.stage1[u]
                half_lsb = 1 << (16 - nn) if sc else 1 << 11
                re_hi = ((re_high << 8) + re_low + half_lsb) >> 11
                im_hi = ((im_high << 8) + im_low + half_lsb) >> 11
                assert wrap(re_hi, 22) == re_hi and wrap(im_hi, 22) == im_hi
                s2 = (re_hi, im_hi, sc, nn)

            # stage 3: shift, subtract from the accumulator, saturate
            if self.stage2[u] is not None and self.field("wr_valid", u):
                re_hi, im_hi, sc, nn = self.stage2[u]
                sh   = 6 - nn if sc else 1
                v_re = re_hi >> sh
                v_im = im_hi >> sh
                acc  = (0, 0) if sc else self.acc[u]
                low  = -32767 if sc else -32768
                out  = (sat(acc[0] - v_re, low), sat(acc[1] - v_im, low))
                lval = (sat(v_re), sat(v_im))
                half = self.field("wr_half", u)
                if self.busy[half]:
                    entry = plan.owned[u][self.field("wr_slot", u)]
                    if ENTRIES[entry][0] == ENTRIES[entry][1]:
                        out = (out[0], 0)
                    writes.append(("store", self.ctx[half], entry, out))
                if self.field("wr_lvalid", u):
                    dest = sum(plan.l_count[:u]) + self.field("wr_ldest", u)
                    writes.append(("a", dest, lval))

            # accumulate operand
            half  = self.field("ac_half", u)
            slot  = self.field("ac_slot", u)
            if slot < len(plan.owned[u]):
                entry = plan.owned[u][slot]
                new_acc = self.store[self.ctx[half]][entry]
            else:
                new_acc = (0, 0)
            writes.append(("pipe", u, new0, s1, s2, new_acc))

        # column operand read
        if self.field("rd_valid"):
            half  = self.field("rd_half")
            value = self.store[self.ctx[half]][self.field("rd_entry")]
            writes.append(("b", self.field("rd_dest"), value))

        # reciprocal issue and return
        new_recip = None
        if self.field("rc_valid"):
            half  = self.field("rc_half")
            j     = self.field("rc_column")
            pivot = self.store[self.ctx[half]][ENTRY_OF[(j, j)]][0]
            new_recip = irc_model.recip(pivot)
        if self.field("rt_valid"):
            half = self.field("rt_half")
            m, shift, floored = recip_out
            if self.field("rt_mvalid"):
                writes.append(("a", sum(plan.l_count) + self.field("rt_dest"),
                               (m, shift)))
            if self.busy[half]:
                j = self.field("rt_column")
                inverse = irc_model.rnd(m << shift, 6)
                writes.append(("store", self.ctx[half], ENTRY_OF[(j, j)],
                               (inverse, 0)))
                writes.append(("flag", self.ctx[half], floored))

        # done event and sequencer
        busy = list(self.busy)
        if self.field("dn_valid") and busy[self.field("dn_half")]:
            half = self.field("dn_half")
            events.append(("done", self.ctx[half]))
            busy[half] = 0
        idle = not busy[0] and not busy[1]
        ctx  = list(self.ctx)
        if start and not idle and self.phase != ii - 1:
            raise ValueError("start off the period boundary")
        if start or (self.phase == ii - 1 and not idle):
            if not idle:
                busy[1], ctx[1] = busy[0], ctx[0]
            busy[0] = 1 if start else 0
            if start:
                ctx[0] = start_ctx
                self.flag[start_ctx] = 0
            next_phase = 0
        else:
            next_phase = (self.phase + 1) % ii

        # commit
        for w in writes:
            if w[0] == "store":
                self.store[w[1]][w[2]] = w[3]
            elif w[0] == "a":
                self.a_pool[w[1]] = w[2]
            elif w[0] == "b":
                self.b_pool[w[1]] = w[2]
            elif w[0] == "flag":
                self.flag[w[1]] |= w[2]
            else:
                _, u, new0, s1, s2, new_acc = w
                self.stage0[u] = new0
                self.stage1[u] = s1
                self.stage2[u] = s2
                self.acc[u]    = new_acc
        self.recip = [new_recip] + self.recip[:-1]
        self.busy  = busy
        self.ctx   = ctx
        self.phase = next_phase
        self.word  = self.words[next_phase]
        return events

    def can_start(self):
        idle = not self.busy[0] and not self.busy[1]
        return idle or self.phase == self.plan.ii - 1


def random_matrix(rng, kind):
    m = [[None] * (i + 1) for i in range(DIM)]
    for i in range(DIM):
        for j in range(i):
            if kind == "wide":
                m[i][j] = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
            else:
                m[i][j] = (rng.randint(-3000, 3000), rng.randint(-3000, 3000))
        if kind == "wide":
            m[i][i] = (rng.randint(-32768, 32767), 0)
        else:
            m[i][i] = (rng.randint(12000, 32767), 0)
    if kind == "zero":
        m[rng.randrange(DIM)][0] = (0, 0)
        col = rng.randrange(DIM)
        m[col][col] = (0, 0)
    return m


def check_plan(plan, layout, words, cases, seed):
    """Play the microcode on random matrices, back to back and with gaps."""
    rng    = random.Random(seed)
    engine = Engine(plan, layout, words)
    kinds  = ["normal", "wide", "zero"]
    queue  = [random_matrix(rng, kinds[n % 3]) for n in range(cases)]
    expect = [irc_model.eliminate(m) for m in queue]

    next_load  = 0
    next_start = 0
    free_at    = [0, 0]
    loaded     = {}
    done_at    = {}
    starts     = []
    cycle      = 0
    while len(done_at) < cases:
        if cycle > cases * 4 * plan.ii + 1000:
            raise RuntimeError("microcode check stalled")

        # load the next RB into its context once the context is free
        ctx = next_load % 2
        if next_load < cases and cycle >= free_at[ctx]:
            gap = rng.choice([0, 0, 0, 5, 60]) if next_load % 7 == 6 else 0
            for n, (i, j) in enumerate(ENTRIES):
                engine.store[ctx][n] = tuple(queue[next_load][i][j])
            loaded[next_load] = cycle + gap
            free_at[ctx] = 1 << 60
            next_load += 1

        start = (next_start in loaded and loaded[next_start] <= cycle and
                 engine.can_start())
        events = engine.step(start, next_start % 2)
        if start:
            starts.append(cycle)
            next_start += 1
        for _, ctx in events:
            rb = min(r for r in range(cases) if r % 2 == ctx and r not in done_at)
            done_at[rb] = cycle
            X, inv, flag = expect[rb]
            got_x   = engine.store[ctx]
            for (i, j) in irc_model.x_order():
                if got_x[ENTRY_OF[(i, j)]] != X[i][j]:
                    raise AssertionError("RB %d X[%d][%d] %s, model %s"
                                         % (rb, i, j, got_x[ENTRY_OF[(i, j)]], X[i][j]))
            for i in range(DIM):
                if got_x[ENTRY_OF[(i, i)]][0] != inv[i]:
                    raise AssertionError("RB %d inverse pivot %d" % (rb, i))
            if engine.flag[ctx] != flag:
                raise AssertionError("RB %d flag" % rb)
            free_at[ctx] = cycle + RELOAD - 1
        cycle += 1
    steady = [b - a for a, b in zip(starts, starts[1:])]
    return min(steady), done_at


# ----------------------------------------------------------------------------
# Package writer
# ----------------------------------------------------------------------------


def sv_list(values, per_line, width=None):
    items = []
    for v in values:
        items.append(("%d'h%0*x" % (width, (width + 3) // 4, v)) if width else str(v))
    lines = []
    for n in range(0, len(items), per_line):
        lines.append(", ".join(items[n:n + per_line]))
    return (",\n    ").join(lines)


def write_package(path, plans, layout, words):
    out = []
    w = out.append
    rule = "// " + "=" * 76
    w(rule)
    w("// irc_ldl_sched_pkg.sv  --  LDL engine microcode, generated by gen_ldl_schedule.py")
    w(rule)
    w("package irc_ldl_sched_pkg;")
    w("")
    w("  " + rule)
    w("  // Timing")
    w("  " + rule)
    w("")
    w("  localparam int WRITE_LAT = %d;" % WRITE_LAT)
    w("  localparam int ACC_LAT   = %d;" % ACC_LAT)
    w("  localparam int RECIP_LAT = %d;" % RECIP_LAT)
    w("")
    w("  " + rule)
    w("  // Sizes and entry ownership by NUM_CMUL")
    w("  " + rule)
    w("")
    w("  localparam int II_MAX = %d;" % max(p.ii for p in plans))
    w("")
    scalars = [
        ("ii",      lambda p: p.ii),
        ("done_at", lambda p: p.done),
        ("l_regs",  lambda p: sum(p.l_count)),
        ("m_regs",  lambda p: p.m_count),
        ("b_regs",  lambda p: p.b_count),
    ]
    for name, get in scalars:
        w("  function automatic int cmul_%s(input int num_cmul);" % name)
        w("    case (num_cmul)")
        for p in plans:
            w("      %d:       return %d;" % (p.num_cmul, get(p)))
        w("      default: return 0;")
        w("    endcase")
        w("  endfunction")
        w("")

    # tables as packed bytes, entry n at [8n+7:8n]
    tables = [
        ("l_base", "unit",  lambda p: [sum(p.l_count[:u]) for u in range(p.num_cmul)]),
        ("slots",  "unit",  lambda p: [len(o) for o in p.owned]),
        ("owner",  "entry", lambda p: p.owner),
        ("slot",   "entry", lambda p: p.local),
    ]
    for name, index, get in tables:
        for p in plans:
            values = get(p)
            packed = "_".join("%02x" % v for v in reversed(values))
            w("  localparam logic [%d:0] %s_%d =" % (8 * len(values) - 1, name.upper(), p.num_cmul))
            w("    %d'h%s;" % (8 * len(values), packed))
        w("")
        w("  function automatic int cmul_%s(input int num_cmul, input int %s);" % (name, index))
        w("    case (num_cmul)")
        for p in plans:
            w("      %d:       return int'(%s_%d[8 * %s +: 8]);" % (p.num_cmul, name.upper(), p.num_cmul, index))
        w("      default: return 0;")
        w("    endcase")
        w("  endfunction")
        w("")
    w("  " + rule)
    w("  // Microcode fields")
    w("  " + rule)
    w("")
    w("  localparam int A_W      = %d;" % layout.a_w)
    w("  localparam int B_W      = %d;" % layout.b_w)
    w("  localparam int L_W      = %d;" % layout.l_w)
    w("  localparam int M_W      = %d;" % layout.m_w)
    w("  localparam int SLOT_W   = %d;" % layout.s_w)
    w("  localparam int UNIT_W   = %d;" % layout.cmul_w)
    w("  localparam int WORD_W   = %d;" % layout.word_w)
    w("")
    for name, width in layout.fields:
        w("  localparam int F_%-10s = %3d;  // %d bit%s"
          % (name.upper(), layout.offset[name], width, "" if width == 1 else "s"))
    w("")
    for p, code in zip(plans, words):
        w("  " + rule)
        w("  // NUM_CMUL = %d: II %d, done at offset %d" % (p.num_cmul, p.ii, p.done))
        w("  " + rule)
        w("")
        w("  localparam logic [WORD_W-1:0] UCODE_%d [%d] = '{" % (p.num_cmul, p.ii))
        w("    " + sv_list(code, 3, layout.word_w))
        w("  };")
        w("")
    w("  function automatic logic [WORD_W-1:0] ucode(input int num_cmul, input int phase);")
    w("    case (num_cmul)")
    for p in plans:
        w("      %d:       return UCODE_%d[phase %% %d];" % (p.num_cmul, p.num_cmul, p.ii))
    w("      default: return '0;")
    w("    endcase")
    w("  endfunction")
    w("")
    w("endpackage")
    with open(path, "w") as f:
        f.write("\n".join(out) + "\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(HERE, "..", "rtl", "slice",
                                                      "irc_ldl_sched_pkg.sv"))
    parser.add_argument("--tries", type=int, default=60)
    parser.add_argument("--window", type=int, default=6)
    parser.add_argument("--cases", type=int, default=300)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--check-only", action="store_true")
    parser.add_argument("--cache", help="keep the searched schedules in this file")
    args = parser.parse_args()

    plans = None
    if args.cache and os.path.exists(args.cache):
        with open(args.cache, "rb") as f:
            plans = pickle.load(f)
    if plans is None:
        plans = [search(n, args.tries, args.seed + n, args.window)
                 for n in range(1, MAX_CMUL + 1)]
        if args.cache:
            with open(args.cache, "wb") as f:
                pickle.dump(plans, f)
    layout = Layout(plans)
    words  = [encode(p, layout) for p in plans]
    for p, code in zip(plans, words):
        interval, _ = check_plan(p, layout, code, args.cases, args.seed)
        print("NUM_CMUL %d: II %3d, done at %3d, pools L %s M %d B %d, "
              "slots %s, steady interval %d, %d RBs bit-exact"
              % (p.num_cmul, p.ii, p.done, p.l_count, p.m_count, p.b_count,
                 [len(o) for o in p.owned], interval, args.cases))
    if not args.check_only:
        write_package(args.out, plans, layout, words)
        print("wrote %s" % os.path.normpath(args.out))


if __name__ == "__main__":
    main()
