# Sadalmelik-SMC

Sadalmelik-SMC is the MU-MIMO steering matrix computer of a Wi-Fi 7
access-point chip. It turns the MAC's compressed beamforming reports into
block-diagonalization precoders for four clients of two streams each, on
eight transmit antennas, over up to 256 tones. It is built for ASAP7 at
1.0625 GHz as four engines and one expander (two hardened partition types)
under a top that holds eight 256x256 banks, the read crossbar, the tone
scheduler, the output mux and the APB registers.

![Top after routing: engines at the corners, expander on the west edge, banks around the strip](runs/smc_top_routed.png)

The design is **not signed off**. The RTL is frozen (commit ba40153) and its
coverage is in CI. Both partition types give **SIGNOFF PASS** in their own
sign-off runs, drc included, rebuilt from an empty build folder (run record
"Empty build folder"). The top was rebuilt from its power grid (run record
"Clock legs on fixed layers") with its partition clock legs on M6 and M7, its
core straps kept one rail pitch inside the banks' halo, slew buffers along
long wires in its routed ECO, and a last stage that mends hold by threshold
voltage without touching a wire. Setup and hold pass in both modes in the
top's own reports, in its sign-off run and in flat timing across both levels,
and flat insertion delay (584.6 ps) and skew (70.7 ps) now meet their limits.
One item is open:

- slew at the top, 5 pins up to 0.352 ns against 0.32 ns at SS, on nets that
  the ECO's routing made slower after its slew step had passed them

The top's sign-off run gives SIGNOFF OPEN with 29 groups passed, among them
slack, IR drop (VSS 1.01%, VDD 1.17%), drc, LVS, routing, clocks and
crossings. It stands open on slew alone, which stands in `signoff/pending`
with its figure and cause.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Tone interval x rotation CORDICs | at most 512 | 495.19 x 1, on RTL and on every level's routed netlist | bench `+test=workload`, netlist bench |
| Read latency, every bank | equal, at most 5 | 4 on every engine's register; 3 cycles pin to pin at all eight banks on the routed netlists | bench `+test=workload`, netlist bench |
| Setup at SS, partitions routed | 0 ps | engine +38.9, expander +48.8 | empty build folder |
| Hold at FF, partitions routed | 0 ps | engine +0.8, expander +1.8 (sign-off: +0.6 and +9.9) | empty build folder, sign-off |
| Setup at SS, top routed | 0 ps | +12.9 (sign-off), +14.8 (own report) | clock legs, sign-off |
| Hold at FF, top routed | 0 ps | +6.91 func and shift (sign-off), +6.9 (own reports) | clock legs, sign-off |
| Flat setup and hold, both levels | 0 ps | setup +12.9 in the top, +65.1 across a boundary, +48.8 inside a partition (SS); hold +6.9 in the top, +3.0 across a boundary, +4.4 inside a partition (FF, both modes) | clock legs, `make flat` |
| Partition insertion delay at SS | equal for both types | engine 312.1, expander 309.0 | partition rebuild |
| Insertion delay, flat, at SS | 595 ps | 584.6 at engine 1's register file; top sinks at most 571.4 (TT 460.2, FF 389.8) | clock legs, `make flat` |
| Skew over all sinks, flat, at SS | 100 ps | 70.7 (TT 64.8, FF 59.2) | clock legs, `make flat` |
| Clock slew at TT | 60 ps | every level passes sign-off | empty build folder and clock legs, sign-off |
| Port skew at the top's port registers | 5% of the period (47.05 ps) | passes at SS, TT and FF | clock legs, sign-off |
| SLVT share | at most 35% | engine 15.6%, expander 10.7%, top 5.7% (routed) | empty build folder, clock legs |
| Utilization, square outlines | engine 54%, expander 52% | 53.4% and 51.2% (routed) | partition rebuild |
| Channels between partitions | at most 12 um | 11.7 um | top route |
| Top outline, aspect ratio | 1:1 to 1.3:1 | 414.18 x 368.82 um, 1.12:1 | RTL freeze |
| Static IR drop, partitions | 0.3% | engine 0.27% and 0.26%, expander 0.24% and 0.27% (VDD and VSS) | partition rebuild, sign-off |
| Static IR drop, top | 1.7% | VSS 1.01%, VDD 1.17% | clock legs, sign-off |
| DRC of the top's GDS | no class beyond a stock block's | passes | clock legs, sign-off |
| Coverage, lines and branches | 90% | top 99.7% and 97.4%, engine 99.9% and 98.6%, expander 99.1% and 92.4% | RTL freeze |
| Mutants caught | 26 of 30, 14 of 20 in control | top 29/18, engine 29/20, expander 30/19 | top rebuild, CI |

Figures come from the runs in [runs/](runs/index.rst): the clock legs
record (the top rebuilt from its grid with the flow of commit 559de9d,
signed off, and its `make flat`), the empty build folder record (both
partitions built from an empty build folder at commit da7314f and signed off),
the partition rebuild record at commit 02001fb, RTL freeze at ba40153 and the
trial netlist at f277476. The netlist bench, scan flush and four-state check
ran on the routed netlists of the clock legs record. Sizes synthesized at
RTL freeze are the planned sizes from then on (see the specification, section
"Sizes").

## Release 1.0

Not released. The release needs one `make signoff` and one `make handoff`
from a clean clone with an empty build folder, at the release commit, and a
record of that run. `make handoff` has been run on the routed databases of
the clock legs record (27 files, 721.0 MB, every view written, manifest at
commit 7dd2e65), and the full clean run has not been made.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `smc_pkg`, `engine/`, `expander/`, `top/`, wrappers in `lib/`, SRAM models in `models/` |
| `model/` | Python reference model (`smc.report`, `smc.engine`, `smc.slotmap`) and the vector generator |
| `tb/` | Top testbench, unit benches, four-state and scan flush benches |
| `tests/cases/` | Generated vectors and the planted bad inputs of our checks |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | OpenROAD and Yosys stages, OpenDB scripts, settings by level |
| `scripts/` | Floorplan check, four-state check, scan flush, flat timing, netlist bench |
| `signoff/` | Sign-off configurations and the locked limits |
| `doc/` | Specification, interface, unit chapters, integration notes, partition budgets, design review |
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
  `make flat-fault-spef`, `make flat-fault-slack` and
  `make flat-fault-reference` show it failing on a missing extraction, on a
  400 ps uncertainty and on a port-budget reference inside a partition.
- `make netlist-bench` runs the top bench's workload on every level's routed
  netlist together and checks the tone rate and the read latency at each
  bank; `make netlist-bench-fault` shows it failing on a bank one cycle late.
- `make handoff` writes the hand-off views of every level (GDS, LEF, Liberty
  at SS, TT and FF, Verilog, SPEF, SDC) from the routed databases into
  `build/handoff`, with a manifest. It never rebuilds a database.
- `make signoff` rebuilds every level from a clean checkout to GDS and runs
  `signoff` at every level, the floorplan check, flat timing, the scan flush,
  the four-state check and the netlist bench on the routed netlists. It takes
  hours and stays out of CI.

Where a check is not met, `signoff/pending` holds its row with the figure and
the cause. Rows for the project's own checks have keys without a colon.
