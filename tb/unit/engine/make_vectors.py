"""Writes the engine unit vectors from model/smc/engine.py (generated files under tests/cases/engine/)."""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
from smc import engine  # noqa: E402

TONES = 8
SEED = 7
CASES = os.path.join(os.path.dirname(__file__), "..", "..", "..", "tests", "cases", "engine")
MODES = {"givens": 0, "phase": 1, "steer": 2}


def main():
    os.makedirs(CASES, exist_ok=True)
    rng = np.random.default_rng(SEED)
    calls = []
    original = engine.rotation_cordic

    def recorder(items, mode, direction=None):
        outputs = original(items, mode, direction)
        calls.append((items, mode, direction, outputs))
        return outputs

    engine.rotation_cordic = recorder
    tones = []
    for _ in range(TONES):
        vs = [engine.random_v(rng) for _ in range(4)]
        tones.append((vs, engine.precoders(vs)))
    engine.rotation_cordic = original

    mask = (1 << 20) - 1
    with open(os.path.join(CASES, "rotator.txt"), "w") as out:
        for items, mode, direction, outputs in calls:
            steer = direction if direction is not None else (0, 0)
            for n, (item, result) in enumerate(zip(items, outputs)):
                fields = [int(n == 0), MODES[mode]]
                fields += [item[0][0] & mask, item[0][1] & mask, item[1][0] & mask, item[1][1] & mask]
                fields += [steer[0] & mask, steer[1] & mask]
                fields += [v & 0xFFFF for v in (result[0][0], result[0][1], result[1][0], result[1][1])]
                out.write(" ".join(f"{v:x}" for v in fields) + "\n")

    with open(os.path.join(CASES, "tones.txt"), "w") as out:
        for vs, ws in tones:
            for c in range(4):
                for s in range(2):
                    column = 0
                    for r in range(8):
                        i, q = (int(x) & 0xFFFF for x in vs[c][r][s])
                        column |= (q << 16 | i) << (32 * r)
                    out.write(f"v {column:064x}\n")
            for c in range(4):
                for r in range(8):
                    beat = 0
                    for s in range(2):
                        i, q = (int(x) & 0xFFFF for x in ws[c][r][s])
                        beat |= (q << 16 | i) << (32 * s)
                    out.write(f"w {beat:016x}\n")
    print(f"{len(calls)} operations, {sum(len(c[0]) for c in calls)} items, {TONES} tones")


if __name__ == "__main__":
    main()
