#!/usr/bin/env python3
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
from smc.report import BEATS_PER_TONE, encode_v, pack_report, run_expander  # noqa: E402

rng = np.random.default_rng(2024)


def random_v():
    a = rng.normal(size=(8, 2)) + 1j * rng.normal(size=(8, 2))
    q, _ = np.linalg.qr(a)
    return q


def report(token, client, codebook, tones, field=None, cut=None, extra=0):
    angles = [encode_v(random_v(), codebook) for _ in range(tones)]
    beats = pack_report(token, client, codebook, tones if field is None else field, angles)
    if cut is not None:
        beats = beats[:cut]
    beats += [int(rng.integers(0, 2 ** 63)) for _ in range(extra)]
    return beats


def sounding(token, tones, codebooks=(0, 1, 0, 1), order=(0, 1, 2, 3)):
    return [report(token, c, codebooks[c], tones) for c in order]


def random_case(count, tones):
    packets = []
    token = 10
    for _ in range(count):
        kind = rng.integers(0, 10)
        if kind < 5:
            packets += sounding(token, tones, codebooks=tuple(rng.integers(0, 2, 4)))
        else:
            order = [c for c in range(4) if rng.random() > 0.2]
            if rng.random() < 0.3:
                rng.shuffle(order)
            for c in order:
                cb = int(rng.integers(0, 2))
                mode = rng.integers(0, 6)
                n = tones
                per = BEATS_PER_TONE[cb]
                if mode == 0:
                    packets.append(report(token, c, cb, n, cut=int(rng.integers(1, n * per + 1))))
                elif mode == 1:
                    packets.append(report(token, c, cb, n, extra=int(rng.integers(1, 6))))
                elif mode == 2:
                    packets.append(report(token, c, cb, n, field=int(rng.integers(1, 300))))
                elif mode == 3:
                    packets.append(report(token - 1, c, cb, n))
                else:
                    packets.append(report(token, c, cb, n))
        token = (token + 1) % 256
    return packets


def reset_case():
    before = sounding(22, 8)
    after = sounding(23, 8, codebooks=(1, 1, 1, 1)) + sounding(24, 8)
    return before, after


CASES = {
    "normal": (lambda: sounding(1, 5) + sounding(2, 5, codebooks=(1, 1, 0, 0)), 5, ""),
    "full": (lambda: sounding(7, 256, codebooks=(1, 0, 1, 0)), 256, ""),
    "truncated": (lambda: [report(1, 0, 1, 6, cut=9), report(1, 1, 0, 6, cut=10),
                           report(1, 2, 1, 6, cut=1), report(1, 3, 0, 6, cut=18)] + sounding(2, 6), 6, ""),
    "overlong": (lambda: [report(3, 0, 0, 4, extra=3), report(3, 1, 1, 4, extra=1),
                          report(3, 2, 0, 4), report(3, 3, 1, 4, extra=7)] + sounding(4, 4), 4, ""),
    "missing": (lambda: [report(5, 0, 0, 3), report(5, 1, 1, 3), report(5, 3, 0, 3)]
                + [report(6, 2, 1, 3), report(6, 3, 1, 3)] + sounding(7, 3), 3, ""),
    "out_of_order": (lambda: sounding(8, 4, order=(0, 1, 3, 2)) + sounding(9, 4), 4, ""),
    "repeat": (lambda: [report(11, 0, 0, 3), report(11, 1, 0, 3), report(11, 1, 1, 3),
                        report(11, 2, 1, 3), report(11, 3, 0, 3)] + sounding(12, 3), 3, ""),
    "new_token": (lambda: [report(13, 0, 1, 3), report(13, 1, 1, 3)] + sounding(14, 3)
                  + [report(13, 2, 0, 3)] + sounding(15, 3), 3, ""),
    "stale": (lambda: sounding(16, 2) + [report(16, 1, 0, 2, extra=2), report(16, 3, 1, 2, cut=1)]
              + sounding(17, 2), 2, ""),
    "count": (lambda: [report(18, 0, 0, 3, field=4), report(18, 1, 1, 3, field=0),
                       report(18, 2, 0, 3, field=256), report(18, 3, 1, 3)], 3, ""),
    "enable": (lambda: sounding(19, 2), 2, "+enable_delay=3000"),
    "random": (lambda: random_case(14, 3), 3, "+gap=40 +stall=60 +seed=7"),
    "reset": (reset_case, 8, "+gap=20 +stall=20 +seed=5"),
    "backpressure": (lambda: sounding(20, 9) + sounding(21, 9), 9, "+gap=70 +stall=120 +seed=3"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "..", "..",
                                                      "tests", "cases", "expander"))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    manifest = []
    for name, (make, tones, plusargs) in CASES.items():
        packets = make()
        checked = packets
        if isinstance(packets, tuple):
            before, checked = packets
            packets = before + checked
            plusargs += f" +reset_beat={sum(len(p) for p in before)}"
        writes, errors = run_expander(checked, tones)
        with open(os.path.join(args.out, name + ".rpt"), "w") as f:
            for beats in packets:
                for i, beat in enumerate(beats):
                    f.write(f"{int(i == len(beats) - 1)} {beat:016x}\n")
        with open(os.path.join(args.out, name + ".wr"), "w") as f:
            for w in writes:
                f.write(f"{w['sounding']} {w['tones']} {w['client']} {w['tone']} {w['column']} {w['data']:064x}\n")
        with open(os.path.join(args.out, name + ".err"), "w") as f:
            for e in errors:
                f.write(f"{e}\n")
        manifest.append(f"{name} +tones={tones} {plusargs}".strip())
    with open(os.path.join(args.out, "cases.txt"), "w") as f:
        f.write("\n".join(manifest) + "\n")


if __name__ == "__main__":
    main()
