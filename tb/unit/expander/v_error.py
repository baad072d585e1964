#!/usr/bin/env python3
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
from smc.report import encode_v, rebuild_v, rebuild_v_float  # noqa: E402

# Allowed error of a rebuilt entry, in LSB of Q1.14.
LIMIT_LSB = float(sys.argv[1]) if len(sys.argv) > 1 else 4.0

rng = np.random.default_rng(11)
worst = 0.0
print("codebook  entries  rms_lsb  max_lsb")
for codebook in (0, 1):
    errors = []
    for _ in range(2000):
        q, _ = np.linalg.qr(rng.normal(size=(8, 2)) + 1j * rng.normal(size=(8, 2)))
        indices = encode_v(q, codebook)
        fixed = rebuild_v(indices, codebook)
        exact = rebuild_v_float(indices, codebook) * 2 ** 14
        errors.append(np.abs(fixed[:, :, 0] + 1j * fixed[:, :, 1] - exact).ravel())
    e = np.concatenate(errors)
    print(f"{codebook:8d}  {e.size:7d}  {np.sqrt(np.mean(e ** 2)):7.3f}  {e.max():7.3f}")
    worst = max(worst, e.max())

if worst > LIMIT_LSB:
    print(f"FAIL largest error {worst:.3f} LSB, over {LIMIT_LSB} LSB")
    sys.exit(1)
print("PASS")
