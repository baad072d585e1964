# Sadalmelik-SMC

Sadalmelik-SMC is the MU-MIMO steering matrix computer of a Wi-Fi 7
access-point chip. It turns the MAC's compressed beamforming reports into
block-diagonalization precoders for four clients of two streams each, on
eight transmit antennas, over up to 256 tones. It is built for ASAP7 at
1.0625 GHz as four engines and one expander (two hardened partition types)
under a top that holds eight 256x256 banks, the read crossbar, the tone
scheduler, the output mux and the APB registers.

![Engine after routing](runs/smc_engine_routed.png)

The design is **not signed off**. The RTL is frozen (commit ba40153) and its
coverage is in CI. Both partition types give **SIGNOFF PASS** in their own
sign-off runs, drc included. The top is routed to GDS on them with no router
violation, and its sign-off run gives SIGNOFF OPEN: it passes drc, LVS,
routing, the grid, IR drop, the levels check and the goals, and leaves data
slew, setup (-22.7 ps on 7 endpoints), output setup on functional-mode scan
outputs, hold at the banks' write data (-19.4 ps), clock port skew (47.4 ps
against 47.05 ps at SS) and clock slew on 20 pins open. Flat insertion delay
and skew are over their caps. All open items stand in `signoff/pending` with
their figures.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Tone interval x rotation CORDICs | at most 512 | 495.19 x 1 | bench `+test=workload` |
| Read latency, every bank | equal, at most 5 | 4 on every engine | bench `+test=workload` |
| Setup at SS, partitions routed | 0 ps | engine +38.9, expander +48.8 | partition rebuild |
| Hold at FF, partitions routed | 0 ps | engine +0.8, expander +1.8 (sign-off: +0.6 and +9.9) | partition rebuild, sign-off |
| Setup at SS, top routed | 0 ps | -22.7 on 7 endpoints, scan outputs -102.7 in functional mode (own report -91.0) | top rebuild, sign-off |
| Hold at FF, top routed | 0 ps | -19.4 | top rebuild, sign-off |
| Flat setup and hold, both levels | 0 ps | setup -50.5 in the top and -110.5 across a boundary (SS), hold -19.4 in the top and -10.9 across a boundary (FF) | top rebuild, flat timing |
| Partition insertion delay at SS | plan 180 ps, equal for both types | engine 312.1, expander 309.0 | partition rebuild |
| Insertion delay, flat, at SS | 595 ps | 623.0 | top rebuild, flat timing |
| Skew over all sinks, flat, at SS | 100 ps | 148.6 | top rebuild, flat timing |
| Clock slew at TT | 60 ps | both partitions pass sign-off, top 88.5 on 20 pins | partition rebuild, top rebuild sign-off |
| SLVT share | at most 35% | engine 15.6%, expander 10.7%, top 5.7% (routed) | partition rebuild, top rebuild |
| Utilization, square outlines | engine 54%, expander 52% | 53.4% and 51.2% (routed) | partition rebuild |
| Channels between partitions | at most 12 um | 11.7 um | top route |
| Top outline, aspect ratio | 1:1 to 1.3:1 | 414.18 x 368.82 um, 1.12:1 | RTL freeze |
| Static IR drop, partitions | 0.3% | engine 0.27% and 0.27%, expander 0.22% and 0.27% (VDD and VSS) | partition rebuild, sign-off |
| Static IR drop, top | 1.7% | 1.17% VDD, 1.66% VSS | top rebuild sign-off |
| Port skew at the top's port registers | 5% of the period (47.05 ps) | 47.4 ps at SS, TT and FF within | top rebuild sign-off |
| DRC of the top's GDS | no class beyond a stock block's | no marker in a judged rule, 311 of 1,554 windows | top rebuild sign-off |
| Coverage, lines and branches | 90% | top 99.7% and 97.4%, engine 99.9% and 98.6%, expander 99.1% and 92.4% | RTL freeze |
| Mutants caught | 26 of 30, 14 of 20 in control | top 29/18, engine 29/20, expander 30/19 | top rebuild |

Figures come from the runs in [runs/](runs/index.rst): the partition rebuild
record at commit 02001fb (its partitions refilled with the via pad patch at
ccdfac6 and signed off again at the same figures), the top rebuild record at
commit 2fa17b1 and its sign-off run, RTL freeze at ba40153, the trial netlist
at f277476. The engine has 38,621 cells routed against the plan's 21,000, and
the expander 34,263 against 18,000, within the locked limits.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `smc_pkg`, `engine/`, `expander/`, `top/`, wrappers in `lib/`, SRAM models in `models/` |
| `model/` | Python reference model (`smc.report`, `smc.engine`, `smc.slotmap`) and the vector generator |
| `tb/` | Top testbench, unit benches, four-state and scan flush benches |
| `tests/cases/` | Generated vectors and the planted bad inputs of our checks |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | OpenROAD and Yosys stages, OpenDB scripts, settings by level |
| `scripts/` | Floorplan check, four-state check, scan flush |
| `signoff/` | Sign-off configurations and the locked limits |
| `doc/` | Specification, interface, unit chapters, design review |
| `runs/` | Run table, run records, layout pictures |

## Tools

The project needs the `signoff` command (the project's sign-off), OpenROAD
with the ASAP7 platform of OpenROAD-flow-scripts, Yosys with `read_slang`,
Verilator 5, Icarus Verilog 12 or later, KLayout and Python 3 with NumPy.

## Commands

- `make ci` is the test command (`.ci/run` calls it): the model checks, the
  sign-off function groups with mutants and coverage at every level, the engine through
  placement, the early constraint checks of every level, the floorplan check
  and the four-state check, each with its planted fault.
- `make model` runs the slot-map proof, the engine schedule and the rebuild
  error bound.
- `make` builds every level through placement with the partition views and
  pictures; `make place LEVEL=smc_engine` builds one level.
- `make scan-flush LEVEL=...` flushes every chain of a placed level.
- `make route gds views LEVEL=...` takes a level through the clock tree,
  global and detailed routing (each saved, so a change to the second reruns
  only it), the timing ECO (where `ROUTE_ECO` is on), fill, GDS and, for a
  partition, its timing views, one corner a session.
- `make flat` times the whole block flat from every level's routed netlist and
  parasitics and measures insertion delay and skew at every sink;
  `make flat-fault-spef` and `make flat-fault-slack` show it failing on a
  missing extraction and on a 400 ps uncertainty.
- `make signoff` rebuilds every level from a clean checkout to GDS and runs
  `signoff` at every level, the floorplan check, flat timing, the scan flush
  and the four-state check on the routed netlists. It takes hours and stays
  out of CI.

Where a check is not met, `signoff/pending` holds its row with the figure and
the cause. Rows for the project's own checks have keys without a colon.
