import math

import numpy as np

# REPORT FORMAT
CODEBOOK_BITS = {0: (5, 7), 1: (7, 9)}      # codebook -> (bpsi, bphi)
BEATS_PER_TONE = {0: 3, 1: 4}
ANGLES = 26

# Report order: phi11..phi71, psi21..psi81, phi22..phi72, psi32..psi82.
ANGLE_NAMES = (
    [f"phi{l}1" for l in range(1, 8)]
    + [f"psi{l}1" for l in range(2, 9)]
    + [f"phi{l}2" for l in range(2, 8)]
    + [f"psi{l}2" for l in range(3, 9)]
)
ANGLE_INDEX = {name: j for j, name in enumerate(ANGLE_NAMES)}

# ERROR BITS
TRUNCATED = 0
OVERLONG = 1
CLIENT_MISSING = 2
CLIENT_REPEAT = 3
STALE = 4
COUNT = 5

# ARITHMETIC
WIDTH = 20                  # datapath word, two's complement
FRAC = 18                   # fraction bits, so 1.0 = 2**18
ONE = 1 << FRAC
ITERATIONS = 16
ZBITS = 20                  # a full turn is 2**20 units of z
ATAN = [round(math.atan(2.0 ** -i) / (2 * math.pi) * 2 ** ZBITS) for i in range(ITERATIONS)]
# Gain compensation: v/2 times (1 + s 2**-k) for each (k, s), 1/K within 1.7e-6.
SCALE = ((3, 1), (4, 1), (6, 1), (11, 1), (14, -1))
OUT_SHIFT = FRAC - 14       # Q1.14 output


def angle_widths(codebook):
    bpsi, bphi = CODEBOOK_BITS[codebook]
    return [bphi if name.startswith("phi") else bpsi for name in ANGLE_NAMES]


def wrap(value, bits=WIDTH):
    mask = (1 << bits) - 1
    value &= mask
    return value - (1 << bits) if value >> (bits - 1) else value


# ENCODING

def _quantize_phi(phi, bphi):
    k = int(round(phi * 2 ** bphi / (2 * math.pi) - 0.5))
    return k % (1 << bphi)


def _quantize_psi(psi, bpsi):
    k = int(round(psi * 2 ** (bpsi + 1) / math.pi - 0.5))
    return min(max(k, 0), (1 << bpsi) - 1)


def encode_v(v, codebook):
    bpsi, bphi = CODEBOOK_BITS[codebook]
    work = np.array(v, dtype=complex).reshape(8, 2).copy()
    work = work * np.exp(-1j * np.angle(work[7, :]))[None, :]
    found = {}
    for i in range(2):
        for r in range(i, 7):
            phi = float(np.angle(work[r, i])) % (2 * math.pi)
            found[f"phi{r + 1}{i + 1}"] = _quantize_phi(phi, bphi)
            work[r, :] *= np.exp(-1j * phi)
        for l in range(i + 1, 8):
            psi = math.atan2(abs(work[l, i]), abs(work[i, i]))
            found[f"psi{l + 1}{i + 1}"] = _quantize_psi(psi, bpsi)
            c, s = math.cos(psi), math.sin(psi)
            row_i = work[i, :].copy()
            row_l = work[l, :].copy()
            work[i, :] = c * row_i + s * row_l
            work[l, :] = -s * row_i + c * row_l
    return [found[name] for name in ANGLE_NAMES]


def pack_report(token, client, codebook, tones_field, tone_angles):
    header = (token & 0xFF) | (client & 3) << 8 | (codebook & 1) << 12 | (tones_field & 0x1FF) << 16
    beats = [header]
    widths = angle_widths(codebook)
    per_tone = BEATS_PER_TONE[codebook]
    for indices in tone_angles:
        word = 0
        offset = 0
        for index, width in zip(indices, widths):
            word |= (index & ((1 << width) - 1)) << offset
            offset += width
        beats += [(word >> (64 * b)) & ((1 << 64) - 1) for b in range(per_tone)]
    return beats


def unpack_tone(beats, codebook):
    word = 0
    for b, beat in enumerate(beats):
        word |= beat << (64 * b)
    indices = []
    offset = 0
    for width in angle_widths(codebook):
        indices.append((word >> offset) & ((1 << width) - 1))
        offset += width
    return indices


# DEQUANTIZATION

def angle_word(name, index, codebook):
    """Ten-bit binary angle (a full turn is 1024) of one index."""
    bpsi, bphi = CODEBOOK_BITS[codebook]
    bits = bphi if name.startswith("phi") else bpsi
    shift = (9 - bphi) if name.startswith("phi") else (7 - bpsi)
    return ((2 * index + 1) << shift) & 0x3FF if bits else 0


# CORDIC

def rotate(angle, x, y):
    """One lane: rotate (x, y) by a ten-bit angle, gain compensated."""
    quadrant = ((angle >> 8) + ((angle >> 7) & 1)) & 3
    z = wrap(angle & 0xFF, 8) << (ZBITS - 10)
    for _ in range(quadrant):
        x, y = wrap(-y), x
    for i in range(ITERATIONS):
        if z >= 0:
            x, y, z = wrap(x - (y >> i)), wrap(y + (x >> i)), z - ATAN[i]
        else:
            x, y, z = wrap(x + (y >> i)), wrap(y - (x >> i)), z + ATAN[i]
    out = []
    for value in (x, y):
        value >>= 1
        for k, sign in SCALE:
            value = wrap(value + sign * (value >> k))
        out.append(value)
    return out[0], out[1]


def round_out(value):
    return wrap((value + (1 << (OUT_SHIFT - 1))) >> OUT_SHIFT, 16)


# REBUILD

def lane_ops():
    """The 46 lane rotations of one client-tone in dependency order.

    Each entry is (name, angle name, x source, y source); a source is a
    constant 0 or 1, or (op name, 0 for the x result or 1 for the y result).
    """
    ops = [("A8", "psi82", 1, 0)]
    for l in range(7, 2, -1):
        ops.append((f"A{l}", f"psi{l}2", (f"A{l + 1}", 0), 0))
    for l in range(7, 2, -1):
        ops.append((f"D{l}", f"phi{l}2", (f"A{l}", 1), 0))
    ops.append(("D2", "phi22", ("A3", 0), 0))
    ops.append(("P8", "psi81", 1, 0))
    ops.append(("R8", "psi81", 0, ("A8", 1)))
    for l in range(7, 1, -1):
        ops.append((f"P{l}", f"psi{l}1", (f"P{l + 1}", 0), 0))
        ops.append((f"R{l}", f"psi{l}1", (f"R{l + 1}", 0), (f"D{l}", 0)))
        ops.append((f"I{l}", f"psi{l}1", (f"I{l + 1}", 0) if l < 7 else 0, (f"D{l}", 1)))
    for l in range(7, 1, -1):
        ops.append((f"E{l}", f"phi{l}1", (f"P{l}", 1), 0))
        ops.append((f"F{l}", f"phi{l}1", (f"R{l}", 1), (f"I{l}", 1)))
    ops.append(("E1", "phi11", ("P2", 0), 0))
    ops.append(("F1", "phi11", ("R2", 0), ("I2", 0)))
    return ops


def _run_ops(indices, codebook, rot, one):
    values = {}

    def source(src):
        if src == 0:
            return 0
        if src == 1:
            return one
        return values[src[0]][src[1]]

    for name, angle_name, xs, ys in lane_ops():
        index = indices[ANGLE_INDEX[angle_name]]
        values[name] = rot(angle_word(angle_name, index, codebook), source(xs), source(ys))
    return values


def _entries(values):
    """[row][stream] -> (I, Q) raw results."""
    out = [[None, None] for _ in range(8)]
    out[7][0] = (values["P8"][1], 0)
    out[7][1] = (values["R8"][1], 0)
    for l in range(1, 8):
        out[l - 1][0] = values[f"E{l}"]
        out[l - 1][1] = values[f"F{l}"]
    return out


def rebuild_v(indices, codebook):
    values = _run_ops(indices, codebook, rotate, ONE)
    v = np.zeros((8, 2, 2), dtype=np.int64)
    for r, row in enumerate(_entries(values)):
        for s, (re, im) in enumerate(row):
            v[r, s, 0] = round_out(re)
            v[r, s, 1] = round_out(im)
    return v


def _rotate_float(angle, x, y):
    theta = angle * 2 * math.pi / 1024
    c, s = math.cos(theta), math.sin(theta)
    return c * x - s * y, s * x + c * y


def rebuild_v_float(indices, codebook):
    values = _run_ops(indices, codebook, _rotate_float, 1.0)
    v = np.zeros((8, 2), dtype=complex)
    for r, row in enumerate(_entries(values)):
        for s, (re, im) in enumerate(row):
            v[r, s] = complex(re, im)
    return v


def column_word(v, stream):
    word = 0
    for r in range(8):
        i = int(v[r, stream, 0]) & 0xFFFF
        q = int(v[r, stream, 1]) & 0xFFFF
        word |= (i | q << 16) << (32 * r)
    return word


# SOUNDING GROUPING

class Expander:
    """Report parser and sounding grouping, one report at a time."""

    def __init__(self, cfg_tones):
        self.cfg_tones = cfg_tones
        self.writes = []
        self.errors = []
        self.open = False
        self.token = 0
        self.tones = 0
        self.next_client = 0
        self.closed = 0
        self.last_valid = False
        self.last_token = 0

    def _emit(self, client, tone, indices, codebook):
        v = rebuild_v(indices, codebook)
        for stream in range(2):
            self.writes.append({
                "sounding": self.closed % 5,
                "tones": self.tones,
                "client": client,
                "tone": tone,
                "column": stream,
                "data": column_word(v, stream),
            })

    def _client_done(self):
        self.next_client += 1
        if self.next_client == 4:
            self.open = False
            self.closed += 1
            self.last_valid = True
            self.last_token = self.token

    def _fill_client(self):
        self.errors.append(CLIENT_MISSING)
        for tone in range(self.tones):
            self._emit(self.next_client, tone, [0] * ANGLES, 0)
        self._client_done()

    def report(self, beats):
        header = beats[0]
        token = header & 0xFF
        client = (header >> 8) & 3
        codebook = (header >> 12) & 1
        field = (header >> 16) & 0x1FF

        # grouping
        while True:
            if self.open and token == self.token:
                if client < self.next_client:
                    self.errors.append(CLIENT_REPEAT)
                    return
                break
            if self.last_valid and token == self.last_token:
                self.errors.append(STALE)
                return
            if self.open:
                while self.open:
                    self._fill_client()
                continue
            self.open = True
            self.token = token
            self.tones = self.cfg_tones
            self.next_client = 0
            break

        if field != self.tones:
            self.errors.append(COUNT)
        while self.next_client < client:
            self._fill_client()

        # body
        per_tone = BEATS_PER_TONE[codebook]
        body = beats[1:]
        whole = len(body) // per_tone
        if len(body) < self.tones * per_tone:
            self.errors.append(TRUNCATED)
        elif len(body) > self.tones * per_tone:
            self.errors.append(OVERLONG)
        for tone in range(self.tones):
            if tone < whole:
                indices = unpack_tone(body[tone * per_tone:(tone + 1) * per_tone], codebook)
                self._emit(client, tone, indices, codebook)
            else:
                self._emit(client, tone, [0] * ANGLES, 0)
        self._client_done()


def run_expander(packets, cfg_tones):
    model = Expander(cfg_tones)
    for beats in packets:
        model.report(list(beats))
    return model.writes, model.errors
