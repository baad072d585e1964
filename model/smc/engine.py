"""Null-space engine: bit-accurate model, floating-point reference and cycle schedule."""

import math

import numpy as np

# ARITHMETIC
ITERATIONS = 15                  # micro-rotations per CORDIC section
FRACTION = 16                    # fraction bits inside the rotation CORDIC
WIDTH = 20                       # datapath width inside the rotation CORDIC
GAIN_TERMS = ((1, 2), (1, 3), (-1, 7), (1, 9), (-1, 11), (1, 13))
ONE = 1 << FRACTION

# PIPELINE (stages of the rotation CORDIC, input register to output register)
STAGES = 1 + 1 + ITERATIONS + ITERATIONS + 3 + 1

# GROUPS: clients served, then the client in each column pair of the group matrix
GROUPS = (
    {"perm": (2, 3, 0, 1)},
    {"perm": (0, 1, 2, 3)},
)

B_BASE = 0
Q_BASE = 32


def _wrap(value):
    limit = 1 << (WIDTH - 1)
    assert -limit <= value < limit, "rotation datapath overflow"
    return value


def _gain(value):
    t0 = (value >> 2) + (value >> 3)
    t1 = -(value >> 7) + (value >> 9)
    t2 = -(value >> 11) + (value >> 13)
    return (t0 + t1) + t2


def _store(value):
    value = (_gain(value) + 2) >> 2
    return max(-32768, min(32767, value))


def _sat16(value):
    return max(-32768, min(32767, value))


def _micro(x, y, shift, negative):
    """One micro-rotation: negative selects rotation by -atan(2^-shift)."""
    if negative:
        return _wrap(x + (y >> shift)), _wrap(y - (x >> shift))
    return _wrap(x - (y >> shift)), _wrap(y + (x >> shift))


# ROTATION CORDIC
def rotation_cordic(items, mode, direction=None):
    """Run one operation through the rotation CORDIC.

    items: list of ((ux, uy), (lx, ly)) in the internal format, head first.
    mode: "givens" (head sets phase and real directions), "phase" (real
    section turns by the direction pattern of (1.0, 0)), "steer" (real
    directions from the vector given in direction).
    Returns the stored Q1.14 outputs ((ux, uy), (lx, ly)) per item.
    """
    lanes = [[list(item[0]), list(item[1])] for item in items]

    # phase section, one slice per lane
    for lane in range(2):
        head = lanes[0][lane]
        flip = head[0] < 0
        for entry in lanes:
            if flip:
                entry[lane] = [_wrap(-entry[lane][0]), _wrap(-entry[lane][1])]
        for shift in range(ITERATIONS):
            negative = lanes[0][lane][1] >= 0
            for entry in lanes:
                entry[lane] = list(_micro(entry[lane][0], entry[lane][1], shift, negative))

    # direction lane of the real section
    if mode == "givens":
        dx, dy = lanes[0][0][0], lanes[0][1][0]
    elif mode == "phase":
        dx, dy = ONE, 0
    else:
        dx, dy = direction

    # real section, I slice and Q slice
    for shift in range(ITERATIONS):
        negative = dy >= 0
        dx, dy = _micro(dx, dy, shift, negative)
        for entry in lanes:
            (ux, uy), (lx, ly) = entry
            ux, lx = _micro(ux, lx, shift, negative)
            uy, ly = _micro(uy, ly, shift, negative)
            entry[0] = [ux, uy]
            entry[1] = [lx, ly]

    outputs = []
    for entry in lanes:
        outputs.append(((_store(entry[0][0]), _store(entry[0][1])),
                        (_store(entry[1][0]), _store(entry[1][1]))))
    if mode == "givens":
        outputs[0] = ((outputs[0][0][0], 0), (0, 0))
    return outputs


def _rotation_float(items, mode, direction=None):
    def value(entry):
        return complex(*entry) if isinstance(entry, tuple) else complex(entry)

    items = [[value(item[0]), value(item[1])] for item in items]
    alpha = np.angle(items[0][0])
    beta = np.angle(items[0][1])
    for entry in items:
        entry[0] *= np.exp(-1j * alpha)
        entry[1] *= np.exp(-1j * beta)
    if mode == "givens":
        theta = math.atan2(items[0][1].real, items[0][0].real)
    elif mode == "phase":
        theta = 0.0
    else:
        theta = math.atan2(direction[1], direction[0])
    c, s = math.cos(theta), math.sin(theta)
    outputs = []
    for u, l in items:
        outputs.append((c * u + s * l, -s * u + c * l))
    if mode == "givens":
        outputs[0] = (complex(outputs[0][0].real, 0.0), 0j)
    return outputs


# PROGRAM
def _structure():
    b = [[True] * 8 for _ in range(8)]
    q = [[r == c for c in range(8)] for r in range(8)]
    return b, q


def _mask(pattern_rows, pairs=range(4)):
    mask = 0
    for m in pairs:
        if any(row[2 * m] or row[2 * m + 1] for row in pattern_rows):
            mask |= 1 << m
    return mask


def _givens(b, q, upper, lower, head, store_upper, store_lower, client=None):
    union_b = [x or y for x, y in zip(b[upper], b[lower])]
    union_q = [x or y for x, y in zip(q[upper], q[lower])]
    bmask = _mask([union_b])
    qmask = _mask([union_q])
    b[upper] = list(union_b)
    b[lower] = list(union_b)
    b[lower][head] = False
    q[upper] = list(union_q)
    q[lower] = list(union_q)
    return {"op": "givens", "upper": store_upper, "lower": store_lower, "head": head,
            "bmask": bmask, "qmask": qmask, "client": client}


def program():
    """Operation list of one tone, in issue order."""
    ops = []
    for group, setup in enumerate(GROUPS):
        perm = setup["perm"]
        ops.append({"op": "transpose", "perm": perm})
        if group == 1:
            for slot, client in ((0, GROUPS[0]["perm"][3]), (1, GROUPS[0]["perm"][2])):
                ops.append({"op": "wout", "client": client, "rows": (6, 7) if slot == 0 else (2, 3)})
        ops.append({"op": "fill"})
        b, q = _structure()

        # shared prefix: eliminate column pairs 0 and 1 in eight rows
        steps = {}
        for j in range(4):
            for i in range(7, j, -1):
                steps.setdefault((7 - i) + 2 * j, []).append((j, i))
        for s in sorted(steps):
            for j, i in steps[s]:
                ops.append(_givens(b, q, i - 1, i, j, i - 1, i))

        # copy rows 4..7 for the second client of the group
        ops.append({"op": "copy", "source": B_BASE + 16, "target": B_BASE, "count": 16})
        ops.append({"op": "copy", "source": Q_BASE + 16, "target": Q_BASE, "count": 16})

        # suffix, both clients interleaved
        clients = []
        for own, offset in ((3, 0), (2, 4)):
            other = 5 - own
            bc = [list(r) for r in b]
            qc = [list(r) for r in q]
            seq = []
            for head, pairs in ((2 * other, ((6, 7), (5, 6), (4, 5))), (2 * other + 1, ((6, 7), (5, 6)))):
                for upper, lower in pairs:
                    seq.append(_givens(bc, qc, upper, lower, head, upper - offset, lower - offset,
                                       perm[own]))
            seq.append(_givens(bc, qc, 6, 7, 2 * own, 6 - offset, 7 - offset, perm[own]))
            rows = (4 - offset, 5 - offset, 6 - offset, 7 - offset)
            seq.append({"op": "magnitude", "own": own, "rows": rows, "client": perm[own]})
            seq.append({"op": "halfangle", "own": own, "rows": rows, "client": perm[own]})
            seq.append({"op": "steer", "own": own, "rows": rows, "client": perm[own]})
            clients.append(seq)
        for first, second in zip(*clients):
            ops.append(first)
            ops.append(second)
    for slot, client in ((0, GROUPS[1]["perm"][3]), (1, GROUPS[1]["perm"][2])):
        ops.append({"op": "wout", "client": client, "rows": (6, 7) if slot == 0 else (2, 3)})
    return ops


# FOOTPRINTS: (reads, writes, unit items) relative to the issue cycle
def _pairs(op):
    head_pair = op["head"] // 2
    order = [(B_BASE, head_pair)]
    order += [(B_BASE, m) for m in range(4) if op["bmask"] >> m & 1 and m != head_pair]
    order += [(Q_BASE, m) for m in range(4) if op["qmask"] >> m & 1]
    return order


def footprint(op):
    """Memory accesses of an operation: lists of (offset, memory, word)."""
    reads, writes = [], []
    last = STAGES - 1
    kind = op["op"]
    if kind == "givens":
        for k, (base, m) in enumerate(_pairs(op)):
            reads.append((2 * k, "qacc", base + 4 * op["upper"] + m))
            reads.append((2 * k + 1, "qacc", base + 4 * op["lower"] + m))
            done = 3 + 2 * k + 1 + last
            writes.append((done + 1, "qacc", base + 4 * op["upper"] + m))
            writes.append((done + 2, "qacc", base + 4 * op["lower"] + m))
    elif kind == "magnitude":
        r4, r5, r6, r7 = op["rows"]
        o = op["own"]
        reads += [(0, "qacc", 4 * r6 + o), (1, "qacc", 4 * r7 + o)]
        done = 4 + last
        writes += [(done + 1, "qacc", 4 * r4 + o), (done + 2, "qacc", 4 * r5 + o)]
    elif kind == "halfangle":
        r4, r5, r6, r7 = op["rows"]
        o = op["own"]
        reads += [(0, "qacc", 4 * r6 + o), (1, "qacc", 4 * r4 + o), (2, "qacc", 4 * r5 + o)]
        done = 5 + last
        writes += [(done + 1, "qacc", 4 * r4 + o)]
    elif kind == "steer":
        r4, r5, r6, r7 = op["rows"]
        o = op["own"]
        reads += [(0, "qacc", 4 * r6 + o), (1, "qacc", 4 * r7 + o), (2, "qacc", 4 * r4 + o)]
        for m in range(4):
            reads.append((3 + 2 * m, "qacc", Q_BASE + 4 * r6 + m))
            reads.append((4 + 2 * m, "qacc", Q_BASE + 4 * r7 + m))
            done = 7 + 2 * m + last
            writes.append((done + 1, "qacc", Q_BASE + 4 * r6 + m))
            writes.append((done + 2, "qacc", Q_BASE + 4 * r7 + m))
    elif kind == "transpose":
        n = 0
        for m, client in enumerate(op["perm"]):
            for k in range(4):
                reads.append((2 * n, "vbuf", 8 * client + k))
                reads.append((2 * n + 1, "vbuf", 8 * client + 4 + k))
                writes.append((2 * n + 3, "qacc", B_BASE + 4 * (2 * k) + m))
                writes.append((2 * n + 4, "qacc", B_BASE + 4 * (2 * k + 1) + m))
                n += 1
    elif kind == "fill":
        for k in range(32):
            writes.append((k, "qacc", Q_BASE + k))
    elif kind == "copy":
        for k in range(op["count"]):
            reads.append((k, "qacc", op["source"] + k))
            writes.append((k + 2, "qacc", op["target"] + k))
    elif kind == "wout":
        r6, r7 = op["rows"]
        for m in range(4):
            reads.append((2 * m, "qacc", Q_BASE + 4 * r6 + m))
            reads.append((2 * m + 1, "qacc", Q_BASE + 4 * r7 + m))
            writes.append((2 * m + 3, "vbuf", 8 * op["client"] + 2 * m))
            writes.append((2 * m + 4, "vbuf", 8 * op["client"] + 2 * m + 1))
    return reads, writes


def schedule(rot_cordics=1):
    """Issue cycle of every operation of a tone, in order, on one read sequencer.

    An operation issues when its reads follow the writes they need, its writes
    follow the reads and writes before them, and no port is used twice in a cycle.
    """
    assert rot_cordics == 1, "the schedule is built for one rotation CORDIC"
    ops = program()
    last_write = {}
    last_read = {}
    busy = set()
    sequencer_free = 0
    issued = []
    unit_cycles = 0
    for op in ops:
        reads, writes = footprint(op)
        start = sequencer_free
        while True:
            ok = True
            for offset, memory, word in reads:
                if start + offset <= last_write.get((memory, word), -1):
                    ok = False
                if (memory, "read", start + offset) in busy:
                    ok = False
            for offset, memory, word in writes:
                if start + offset <= max(last_read.get((memory, word), -1),
                                         last_write.get((memory, word), -1)):
                    ok = False
                if (memory, "write", start + offset) in busy:
                    ok = False
            if ok:
                break
            start += 1
        for offset, memory, word in reads:
            busy.add((memory, "read", start + offset))
            last_read[(memory, word)] = max(last_read.get((memory, word), -1), start + offset)
        for offset, memory, word in writes:
            busy.add((memory, "write", start + offset))
            last_write[(memory, word)] = start + offset
        span = max([o for o, _, _ in reads] + [0]) + 1
        if op["op"] == "fill":
            span = 32
        sequencer_free = start + span
        if op["op"] == "givens":
            unit_cycles += 2 * len(_pairs(op))
        elif op["op"] in ("magnitude", "halfangle"):
            unit_cycles += 2
        elif op["op"] == "steer":
            unit_cycles += 9
        issued.append((start, op))
    end = max(c for (memory, port, c) in busy) + 1
    return {
        "rot_cordics": rot_cordics,
        "cycles_per_tone": end,
        "budget": 2048 // rot_cordics,
        "pipeline_stages": STAGES,
        "operations": len(ops),
        "unit_busy_cycles": unit_cycles,
        "issue": issued,
    }


# FUNCTION
def _read(memory, word):
    return memory[word]


def _internal(entry):
    return (entry[0] << 2, entry[1] << 2)


def _execute(vs, arithmetic):
    """Run the tone program on V and return W per client (8 x 2)."""
    fixed = arithmetic == "fixed"
    zero = (0, 0) if fixed else 0j
    vbuf = {}
    for c in range(4):
        for s in range(2):
            for k in range(4):
                vbuf[8 * c + 4 * s + k] = (vs[c][2 * k][s], vs[c][2 * k + 1][s])
    qacc = {w: (zero, zero) for w in range(64)}
    result = [None] * 4

    def cordic(items, mode, direction=None):
        if fixed:
            items = [(_internal(u), _internal(l)) for u, l in items]
            return rotation_cordic(items, mode, direction)
        return _rotation_float(items, mode, direction)

    for op in program():
        kind = op["op"]
        if kind == "transpose":
            for m, client in enumerate(op["perm"]):
                for k in range(4):
                    s0 = vbuf[8 * client + k]
                    s1 = vbuf[8 * client + 4 + k]
                    qacc[B_BASE + 4 * (2 * k) + m] = (s0[0], s1[0])
                    qacc[B_BASE + 4 * (2 * k + 1) + m] = (s0[1], s1[1])
        elif kind == "fill":
            one = (16384, 0) if fixed else 1 + 0j
            for r in range(8):
                for m in range(4):
                    qacc[Q_BASE + 4 * r + m] = (one if 2 * m == r else zero,
                                                one if 2 * m + 1 == r else zero)
        elif kind == "copy":
            for k in range(op["count"]):
                qacc[op["target"] + k] = qacc[op["source"] + k]
        elif kind == "givens":
            items, where = [], []
            for n, (base, m) in enumerate(_pairs(op)):
                upper = qacc[base + 4 * op["upper"] + m]
                lower = qacc[base + 4 * op["lower"] + m]
                columns = (0, 1)
                if n == 0 and op["head"] % 2 == 1:
                    columns = (1, 0)
                for h in columns:
                    items.append((upper[h], lower[h]))
                    where.append((base, m, h))
            outputs = cordic(items, "givens")
            words = {}
            for (base, m, h), (u, l) in zip(where, outputs):
                words.setdefault((base, m), [[None, None], [None, None]])
                words[(base, m)][0][h] = u
                words[(base, m)][1][h] = l
            for (base, m), (uw, lw) in words.items():
                qacc[base + 4 * op["upper"] + m] = tuple(uw)
                qacc[base + 4 * op["lower"] + m] = tuple(lw)
        elif kind == "magnitude":
            r4, r5, r6, r7 = op["rows"]
            o = op["own"]
            upper = qacc[4 * r6 + o]
            lower = qacc[4 * r7 + o]
            outputs = cordic([(upper[1], lower[1]), (upper[0], lower[0])], "phase")
            qacc[4 * r4 + o] = (outputs[1][0], outputs[0][0])
            qacc[4 * r5 + o] = (outputs[1][1], outputs[0][1])
        elif kind == "halfangle":
            r4, r5, r6, r7 = op["rows"]
            o = op["own"]
            a = qacc[4 * r6 + o][0]
            c = qacc[4 * r4 + o][1]
            e = qacc[4 * r5 + o][1]
            if fixed:
                a, c, e = a[0] << 2, c[0] << 2, e[0] << 2
                head = ((a + e, c), (a - e, c))
                body = ((a - e, c), (0, 0))
                outputs = rotation_cordic([head, body], "phase")
            else:
                a, c, e = a.real, c.real, e.real
                outputs = _rotation_float([((a + e, c), (a - e, c)), ((a - e, c), (0, 0))], "phase")
            qacc[4 * r4 + o] = (outputs[0][1], outputs[1][0])
        elif kind == "steer":
            r4, r5, r6, r7 = op["rows"]
            o = op["own"]
            b = qacc[4 * r6 + o][1]
            d = qacc[4 * r7 + o][1]
            m1, v = qacc[4 * r4 + o]
            if fixed:
                m1x = m1[0] << 2
                vx, vy = v[0] << 2, v[1] << 2
            else:
                m1x, vx, vy = m1.real, v.real, v.imag
            direction = (m1x + vx, vy) if vx >= 0 else (vy, m1x - vx)
            items, where = [(b, d)], [None]
            for m in range(4):
                upper = qacc[Q_BASE + 4 * r6 + m]
                lower = qacc[Q_BASE + 4 * r7 + m]
                for h in (0, 1):
                    items.append((upper[h], lower[h]))
                    where.append((m, h))
            outputs = cordic(items, "steer", direction)
            for m in range(4):
                uw = (outputs[1 + 2 * m][0], outputs[2 + 2 * m][0])
                lw = (outputs[1 + 2 * m][1], outputs[2 + 2 * m][1])
                qacc[Q_BASE + 4 * r6 + m] = uw
                qacc[Q_BASE + 4 * r7 + m] = lw
        elif kind == "wout":
            r6, r7 = op["rows"]
            w = []
            for i in range(8):
                e6 = qacc[Q_BASE + 4 * r6 + i // 2][i % 2]
                e7 = qacc[Q_BASE + 4 * r7 + i // 2][i % 2]
                if fixed:
                    w.append(((e6[0], _sat16(-e6[1])), (e7[0], _sat16(-e7[1]))))
                else:
                    w.append((e6.conjugate(), e7.conjugate()))
            result[op["client"]] = w
    return result


def precoders(vs):
    """Bit-exact precoders: vs is four int arrays (8, 2, 2), Q1.14."""
    vs = [[[tuple(int(x) for x in np.asarray(v)[r][s]) for s in range(2)] for r in range(8)]
          for v in vs]
    out = []
    for w in _execute(vs, "fixed"):
        array = np.zeros((8, 2, 2), dtype=np.int64)
        for r in range(8):
            for s in range(2):
                array[r][s] = w[r][s]
        out.append(array)
    return out


def precoders_float(vs):
    """Same algorithm in floating point, exact rotations; vs complex (8, 2) or int (8, 2, 2)."""
    converted = []
    for v in vs:
        v = np.asarray(v)
        if v.ndim == 3:
            v = (v[..., 0] + 1j * v[..., 1]) / 16384.0
        converted.append([[complex(v[r][s]) for s in range(2)] for r in range(8)])
    return [np.array(w, dtype=complex) for w in _execute(converted, "float")]


def to_complex(w):
    w = np.asarray(w)
    return (w[..., 0] + 1j * w[..., 1]) / 16384.0


def leakage_db(vs, ws):
    """Per client, energy of W_k seen by the other clients' V, over the energy of W_k."""
    vc = [to_complex(v) if np.asarray(v).ndim == 3 else np.asarray(v) for v in vs]
    wc = [to_complex(w) if np.asarray(w).ndim == 3 else np.asarray(w) for w in ws]
    out = []
    for k in range(4):
        a = np.hstack([vc[j] for j in range(4) if j != k])
        leak = np.linalg.norm(a.conj().T @ wc[k]) ** 2 / np.linalg.norm(wc[k]) ** 2
        out.append(10 * math.log10(max(leak, 1e-30)))
    return out


def random_v(rng):
    """Random client V with orthonormal columns, quantized to Q1.14."""
    z = rng.standard_normal((8, 2)) + 1j * rng.standard_normal((8, 2))
    q, r = np.linalg.qr(z)
    q = q * np.exp(-1j * np.angle(q[7]))
    v = np.zeros((8, 2, 2), dtype=np.int64)
    v[..., 0] = np.clip(np.round(q.real * 16384), -32768, 32767)
    v[..., 1] = np.clip(np.round(q.imag * 16384), -32768, 32767)
    return v


def leakage_report(tones=64, seed=11):
    """Leakage of the fixed-point and floating-point precoders over random tones."""
    rng = np.random.default_rng(seed)
    fixed, floating, error = [], [], 0.0
    for _ in range(tones):
        vs = [random_v(rng) for _ in range(4)]
        wf = precoders(vs)
        wl = precoders_float(vs)
        fixed += leakage_db(vs, wf)
        floating += leakage_db(vs, wl)
        error = max(error, max(np.abs(to_complex(a) - b).max() for a, b in zip(wf, wl)))
    return {
        "tones": tones,
        "fixed_mean_db": float(np.mean(fixed)),
        "fixed_worst_db": float(np.max(fixed)),
        "float_worst_db": float(np.max(floating)),
        "largest_entry_error": float(error),
    }


if __name__ == "__main__":
    import argparse
    import sys

    parser = argparse.ArgumentParser()
    parser.add_argument("--budget", type=int, default=None, help="cycles per tone allowed (default 2,048/R)")
    parser.add_argument("--leakage-db", type=float, default=-55.0, help="worst fixed-point leakage allowed")
    options = parser.parse_args()

    result = schedule(1)
    budget = result["budget"] if options.budget is None else options.budget
    print("cycles_per_tone", result["cycles_per_tone"], "of", budget)
    print("rotation_cordic_busy", result["unit_busy_cycles"])
    report = leakage_report()
    for key, value in report.items():
        print(key, round(value, 5) if isinstance(value, float) else value)

    failures = []
    if result["cycles_per_tone"] > budget:
        failures.append(f"schedule takes {result['cycles_per_tone']} cycles per tone, over {budget}")
    if report["fixed_worst_db"] > options.leakage_db:
        failures.append(f"worst leakage {report['fixed_worst_db']:.1f} dB, over {options.leakage_db} dB")
    for failure in failures:
        print("FAIL", failure)
    print("FAIL" if failures else "PASS")
    sys.exit(1 if failures else 0)
