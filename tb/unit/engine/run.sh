#!/bin/sh
set -e
cd "$(dirname "$0")/../../.."
out=build/engine_dev/unit
mkdir -p "$out"
python3 tb/unit/engine/make_vectors.py

# rotation CORDIC alone
verilator --binary --timing -j 4 -Wno-fatal -Irtl --top-module tb_engine_rotator \
  --Mdir "$out/rotator" -o tb_engine_rotator \
  rtl/smc_pkg.sv rtl/engine/smc_engine_rotator.sv tb/unit/engine/tb_engine_rotator.sv
"$out/rotator/tb_engine_rotator"

# whole engine
verilator --binary --timing -j 4 -Wno-fatal -Irtl --top-module tb_engine \
  --Mdir "$out/engine" -o tb_engine \
  rtl/smc_pkg.sv rtl/lib/*.sv rtl/models/*.sv tb/models/ICGx1_ASAP7_75t_R.sv rtl/engine/*.sv \
  tb/unit/engine/tb_engine.sv
for run in "+latency=4" "+latency=3 +stall=60 +jobs=12 +seed=5" "+latency=9 +stall=95 +jobs=6 +seed=9" \
           "+latency=9 +jobs=3 +job_gap=1030" "+latency=4 +jobs=3 +job_gap=1060" \
           "+latency=4 +reset_at=2600 +seed=3"; do
  echo "RUN $run"
  "$out/engine/tb_engine" $run
done
PYTHONPATH=model python3 -c "from smc import engine; s = engine.schedule(1); print('FIGURE model_cycles_per_tone', s['cycles_per_tone'])"
