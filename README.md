# Sadalmelik-SMC

Sadalmelik-SMC is the MU-MIMO steering matrix computer of a Wi-Fi 7
access-point chip. It turns the MAC's compressed beamforming reports into
block-diagonalization precoders for four clients of two streams each, on
eight transmit antennas, over up to 256 tones. It is built for ASAP7 at
1.0625 GHz as four engines and one expander (two hardened partition types)
under a top that holds eight 256x256 banks, the read crossbar, the tone
scheduler, the output mux and the APB registers.

![Top after routing: engines at the corners, expander on the west edge, banks around the strip](runs/smc_top_routed.png)

The RTL is frozen (commit ba40153) and its coverage is in CI. The design is
**signed off** at release 1.0 (commit 183fb67, tag `v1.0`): one `make
signoff` from a clean clone with an empty build folder gave **SIGNOFF PASS**
at every level, and flat timing across both levels, flat insertion delay and
skew, the floorplan check, the netlist bench, the scan flush and the
four-state check passed on the same build (run record "Release 1.0").
`signoff/pending` is empty.

Since the release, the flow adds the spare cells of the specification's
section "ECO readiness" at every level and writes slew and load limits into
the partitions' timing views (run record "Spare cells"). `make signoff` at
commit 949bd74 rebuilt every level with them (run record "Sign-off with spare
cells"). Both partitions gave SIGNOFF PASS (engine setup +39.8 ps and hold
+3.6 ps, expander +56.7 ps and +3.3 ps, utilization 54.0% and 51.8%), and every
own check passed. The top passed every check but its record, since its cell
area grew by the spare cells (5,231.1 um2 against the release's 4,714.6),
with setup +18.7 ps and hold +0.46 ps (shift mode, FF). A second sign-off
run of the top on the same build, with `--record`, gave SIGNOFF PASS and wrote
its figures to `runs/signoff.csv` without comparing them. No `make signoff`
has yet compared the top against that record, so release 1.0 stays the
signed-off design. The table below gives the release's figures.

## Targets

The release run at 183fb67 measured every figure below again and gave the
same values, except the partitions' insertion delay, the channel width and the
outline, which it did not read out (its floorplan check passed). The last
column names the run that first gave each figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Tone interval x rotation CORDICs | at most 512 | 495.19 x 1, on RTL and on every level's routed netlist | bench `+test=workload`, netlist bench |
| Read latency, every bank | equal, at most 5 | 4 on every engine's register; 3 cycles pin to pin at all eight banks on the routed netlists | bench `+test=workload`, netlist bench |
| Setup at SS, partitions routed | 0 ps | engine +38.9, expander +48.8 | empty build folder |
| Hold at FF, partitions routed | 0 ps | engine +0.8, expander +1.8 (sign-off: +0.6 and +9.9) | empty build folder, sign-off |
| Setup at SS, top routed | 0 ps | +14.65 (sign-off), +17.4 (own report) | routed slew, sign-off |
| Hold at FF, top routed | 0 ps | +5.75 func and shift (sign-off), +5.8 func and +7.6 shift (own reports) | routed slew, sign-off |
| Flat setup and hold, both levels | 0 ps | setup +14.7 in the top, +55.9 across a boundary, +48.8 inside a partition (SS); hold +5.8 in the top, +7.3 across a boundary, +4.4 inside a partition (FF, both modes) | routed slew, `make flat` |
| Partition insertion delay at SS | equal for both types | engine 312.1, expander 309.0 | partition rebuild |
| Insertion delay, flat, at SS | 595 ps | 584.7 at engine 1's register file; top sinks at most 576.8 (TT 460.2, FF 389.8) | routed slew, `make flat` |
| Skew over all sinks, flat, at SS | 100 ps | 68.8 (TT 62.7, FF 56.9) | routed slew, `make flat` |
| Clock slew at TT | 60 ps | every level passes sign-off | empty build folder and routed slew, sign-off |
| Slew at SS, TT and FF | 0.32 ns | every level passes sign-off; top at most 0.279 ns at SS | empty build folder and routed slew, sign-off |
| Port skew at the top's port registers | 5% of the period (47.05 ps) | passes at SS, TT and FF | routed slew, sign-off |
| SLVT share | at most 35% | engine 15.65%, expander 10.68%, top 5.68% (final netlists, SLVT share check) | SLVT share; SLVT share of the released top |
| Utilization, square outlines | engine 54%, expander 52% | 53.4% and 51.2% (routed) | partition rebuild |
| Channels between partitions | at most 12 um | 11.7 um | top route |
| Top outline, aspect ratio | 1:1 to 1.3:1 | 414.18 x 368.82 um, 1.12:1 | RTL freeze |
| Static IR drop, partitions | 0.3% | engine 0.27% and 0.26%, expander 0.24% and 0.27% (VDD and VSS) | partition rebuild, sign-off |
| Static IR drop, top | 1.7% | VSS 1.01%, VDD 1.17% | routed slew, sign-off |
| DRC of the top's GDS | no class beyond a stock block's | passes | routed slew, sign-off |
| Coverage, lines and branches | 90% | top 99.7% and 97.4%, engine 99.9% and 98.6%, expander 99.1% and 92.4% | RTL freeze |
| Mutants caught | 26 of 30, 14 of 20 in control | top 29/18, engine 29/20, expander 30/19 | top rebuild, CI |

Figures come from the runs in [runs/](runs/index.rst): the release record
(every level built from an empty build folder at commit 183fb67 and signed
off, with every own check), the SLVT share record (`make signoff` from a clean
clone at commit 107c160, the first with the failing SLVT check) and the record
of the released top's SLVT share (the same `make signoff` finished at commit
294ba70, whose flow inputs are unchanged), the routed slew
record (the top rebuilt from its routed ECO with the flow of commit 5711f75,
signed off, and its `make flat`), the empty build folder record (both
partitions built from an empty build folder at commit da7314f and signed off),
the partition rebuild record at commit 02001fb, RTL freeze at ba40153 and the
trial netlist at f277476. The netlist bench, scan flush and four-state check
ran on the routed netlists of the routed slew record. Sizes synthesized at
RTL freeze are the planned sizes from then on (see the specification, section
"Sizes").

## Release 1.0

Released at commit 183fb67, tagged `v1.0`, and signed off. From a clean
clone with an empty build folder, `make signoff` took 4 h 31 min and passed
(SIGNOFF PASS at `smc_engine`, `smc_expander` and `smc_top`, every own check
passed), and `make handoff` wrote the 27 hand-off views (721.1 MB, manifest
at 183fb67 with a clean tree). The lock group was not applicable in the
clone, which has no locked copy of the limits beside it, and passed at every
level when run on its own in the working checkout of the same commit. Power
at the workload is 245.7 mW at TT. The run record "Release 1.0" lists what it
did not check. The SLVT share check that fails above 35% came after the
release; the run records "SLVT share check" and "SLVT share of the released
top" ran it on netlists of every level rebuilt with the release's flow
inputs.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `smc_pkg`, `engine/`, `expander/`, `top/`, wrappers in `lib/`, SRAM models in `models/` |
| `model/` | Python reference model (`smc.report`, `smc.engine`, `smc.slotmap`) and the vector generator |
| `tb/` | Top testbench, unit benches, four-state and scan flush benches |
| `tests/cases/` | Generated vectors and the planted bad inputs of our checks |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | OpenROAD and Yosys stages, OpenDB scripts, settings by level |
| `scripts/` | Floorplan check, four-state check, scan flush, flat timing, netlist bench, port slack report |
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
  (with the spare cells) and the four-state check, each with a planted fault, and the SLVT share
  check on a planted netlist. Synthesis of every level fails when SLVT is over
  35% of its cells.
- `make model` runs the slot-map proof, the engine schedule and the rebuild
  error bound.
- `make` builds every level through placement with the partition views and
  pictures; `make place LEVEL=smc_engine` builds one level.
- `make scan-flush LEVEL=...` flushes every chain of a placed level. The
  spare flops, which are on no chain, are counted apart and must have every
  input on a tie cell. `make scan-flush-cut`, `make scan-flush-bypass` and
  `make scan-flush-spare` show it failing on a cut chain, a skipped flop and a
  clocked spare flop.
- `make route gds views LEVEL=...` takes a level through the clock tree,
  global and detailed routing (each saved, so a change to the second reruns
  only it), the timing ECO (where `ROUTE_ECO` is on), fill, GDS and, for a
  partition, its timing views, one corner a session.
- `make flat` times the whole block flat from every level's routed netlist and
  parasitics, measures insertion delay and skew at every sink, and reports
  the worst setup and hold slack through each partition port group with the
  time that the top takes outside the partition (`*_ports.rpt`);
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
  the four-state check, the netlist bench and the SLVT share check on the
  routed netlists. The two
  partitions are built side by side, their sign-off runs beside the top's
  flow, and the own checks beside the top's sign-off. It ends with a
  `SIGNOFF` line for each level and `OWN CHECKS PASS`, or `OWN CHECKS FAIL`
  with the names of the failed checks. The planted-fault targets in it print
  their check's lines behind `planted fault |`, since the check must fail
  there. It takes about four and a half hours and stays out of CI.
- `make vt-share` holds every level's final netlist to the 35% SLVT limit;
  `make vt-share-fault` shows it failing on a planted netlist.
- `make port-slack` reports the worst setup and hold slack at each port group
  of the routed top, in both modes at SS and FF, for the integration notes.

Where a check is not met, `signoff/pending` holds its row with the figure and
the cause. Rows for the project's own checks have keys without a colon.
