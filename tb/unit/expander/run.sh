#!/bin/sh
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/expander_dev/unit}
CASES=${CASES:-$ROOT/tests/cases/expander}
mkdir -p "$BUILD/out"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_expander -Mdir "$BUILD/obj" \
  "$ROOT/rtl/smc_pkg.sv" "$ROOT"/rtl/lib/*.sv "$ROOT/rtl/models/fakeregfile_64x64.sv" \
  "$ROOT/tb/models/ICGx1_ASAP7_75t_R.sv" "$ROOT"/rtl/expander/*.sv "$ROOT/tb/unit/expander/tb_expander.sv" \
  > "$BUILD/build.log" 2>&1 || { tail -30 "$BUILD/build.log"; exit 1; }

fail=0
while read -r name args; do
  [ -n "$name" ] || continue
  "$BUILD/obj/Vtb_expander" +in="$CASES/$name.rpt" +out="$BUILD/out/$name" $args > "$BUILD/out/$name.log"
  if cmp -s "$BUILD/out/$name.wr" "$CASES/$name.wr" && cmp -s "$BUILD/out/$name.err" "$CASES/$name.err"; then
    echo "PASS $name $(grep cycles_per_client_tone "$BUILD/out/$name.log" || true)"
  else
    echo "FAIL $name"
    fail=1
  fi
done < "$CASES/cases.txt"
exit $fail
