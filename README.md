# Sadalmelik-SMC

Sadalmelik-SMC is the MU-MIMO steering matrix computer of a Wi-Fi 7
access-point chip. It turns the MAC's compressed beamforming reports into
block-diagonalization precoders for four clients of two streams each, on
eight transmit antennas, over up to 256 tones. It is built for ASAP7 at
1.0625 GHz as four engines and one expander (two hardened partition types)
under a top that holds eight 256x256 banks, the read crossbar, the tone
scheduler, the output mux and the APB registers.

![Top level after placement](runs/smc_top_place.png)

The design is **not signed off**. Full-size RTL passes its bench and mutants at
every level, every level is placed on its floorplan, both partitions have
clock trees and a global route with no overflow, and the engine is detailed
routed with no router violations. Routed timing, GDS, the expander's route,
the top's tree and route, and the whole sign-off run are next.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Tone interval x rotation CORDICs | at most 512 | 495.19 x 1 | bench `+test=workload`, trial netlist |
| Read latency, every bank | equal, at most 5 | 4 on every engine | bench `+test=workload`, trial netlist |
| Setup at SS, after placement | 0 ps | engine +75.0, expander +29.3, top +21.1 | trial netlist |
| Setup at SS, after global route | 0 ps | engine +0.3, expander +9.9 | partition tree |
| Hold at FF, after the tree | 0 ps | engine +7.6, expander -1.4 | partition tree |
| Partition insertion delay at SS | plan 180 ps, equal for both types | engine 298.3, expander 307.6 | partition tree |
| SLVT share | at most 35% | engine 20.5%, expander 16.1%, top 10.3% (synthesis) | trial netlist |
| Utilization, square outlines | engine 54%, expander 52% | 48.7% and 47.7% at placement, before tree and repair | trial netlist |
| Channels between partitions | at most 12 um | 11.9 um | trial netlist |
| Top aspect ratio | 1:1 to 1.3:1 | 1.13:1 (419.58 x 371.52 um) | trial netlist |
| Insertion delay, skew, flat | 595 ps, 100 ps | not run | |
| Static IR drop, top | 1.7% | 1.22% VDD, 1.21% VSS, estimated loads, placed top | early IR run |
| Static IR drop, partitions | 0.3% | not run | |
| Mutants caught | 26 of 30, 14 of 20 in control | top 29/17, engine 27/20, expander 30/19 | trial netlist |

Figures come from the runs in [runs/](runs/index.rst), each of which names
its commit (f277476 for placement, 4690932 for the partition trees). The cell counts are above the plan (engine 37,839
against 21,000, expander 28,478 against 18,000), within the locked limits.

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
  sign-off function groups with mutants at every level, the engine through
  placement, the early constraint checks of every level, the floorplan check
  and the four-state check, each with its planted fault.
- `make model` runs the slot-map proof, the engine schedule and the rebuild
  error bound.
- `make` builds every level through placement with the partition views and
  pictures; `make place LEVEL=smc_engine` builds one level.
- `make scan-flush LEVEL=...` flushes every chain of a placed level.
