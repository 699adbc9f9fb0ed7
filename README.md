# Tatting-BERT

Tatting-BERT is the four-lane DisplayPort 8b/10b compliance and bit-error-rate analyzer of a protocol analyzer ASIC, built in ASAP7 at 1.125 GHz. Each lane takes one 10-bit symbol per cycle from the PHY elastic buffer, finds symbol alignment blind, decodes 8b/10b with running disparity, runs PRBS7/9/15/23/31, DP-scrambler, D10.2 and 80-bit custom checkers until one locks, and counts errors in 48-bit counters with a burst-length histogram. The hub deskews the lanes, stripes a 64-bit four-lane capture word per cycle across a ring of sixteen SRAMs and timestamps error bursts into an event log. The top holds the AXI4-Lite register port, the AXI4-Stream readout, the timebase and the trigger pins. The design has three levels: the lane partition (placed four times), the hub partition and the top.

![top level after placement](doc/images/top_place.png)

The design is not signed off. The figures below come from commit 2e88cb1 (flow) and the commits named in the run table (`runs/runs.rst`).

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| core clock | 1.125 GHz, SS 0.63 V 100 C | placed WNS +17.2 ps (lane), +27.9 ps (hub), +22.4 ps (top), ideal clocks | r02 |
| core clock, propagated | as above | after global route: +4.7 ps lane, -4.6 ps hub; FF hold -19.8 ps lane, -6.8 ps hub | r03 |
| core clock, routed | as above | lane +18.1 ps at SS, hold -22.7 ps at FF, 2 DRC markers, no ECO | r04 |
| clock insertion at port registers | one common target, 350 ps | 366.4 ps lane, 362.0 ps hub at SS | r03 |
| setup and hold with extracted parasitics, flat | met at SS and FF, both modes | not yet run on routed levels | `make flat-timing` |
| readout throughput | 4,000 symbols per 1,000 cycles | 4,000 | bench `test=workload` |
| lane error to `trig_out` | at most 7 cycles | 4 | bench `test=trigger_latency` |
| bank read latency | at most 8 cycles, identical for every bank | 4, proved for every bank | `make bank-latency` |
| cells | lane 19,000, hub 19,000, top 9,000 | 16,422, 15,504, 5,058 after synthesis | r01, r02 |
| SLVT share | at most 35% | 13.9% lane, 13.2% hub, 16.4% top after synthesis | `make vt-share` |
| starting utilization | lane 54%, hub 52% | 54.5%, 52.5% | r02 |
| outline | about 1.3:1 | 279.8 x 207.1 um, 1.35:1 | r02 |
| channels between partitions | at most 12 um | 6.0 um | `make check-floorplan-top` |
| scan chains | at most 250 flops | 172 lane, 219 hub, 161 top | r02 |
| static IR drop | 1% in each partition, 2% at the top | not yet measured | |
| idle standard-cell power | at most 15% of full load | 31.3% on placed netlists with no top clock tree (estimate) | `make idle-power` |
| bench coverage | 90% of lines and branches | 100% of lines, 99.0% of branches | `make function-test` |
| mutants caught | 26 of 30, 14 of 20 in control logic | 26 of 30, 18 of 20 | `make function-test` |

## Status

Open items stand in `signoff/pending` with their figures. The flow has a script for every stage from synthesis to GDS and views. The lane has been routed once (r04: +18.1 ps setup at SS, -22.7 ps hold at FF, two M4 spacing markers at the SRAM abutment, since fixed in the floorplan but not yet rerouted), and the ECO stage crashed on that database, so no level has a final database, GDS or views yet. The layout, decks, timing and power checks of `signoff` have not run on any level, and `make signoff` has not been run. The twelve bench runs, coverage and mutants pass in `signoff`, and the early constraint checks pass at every level. The four-state reset simulation, the floorplan and scan check, the scan shift simulation and the bank-latency proof pass on the current build. The flat timing and idle-power checks run, and fail on placed databases that have no top-level clock tree.

## Building and testing

The project needs these tools on the path: `signoff` (the project's sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, SymbiYosys, Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts in `/opt/orfs/flow/platforms/asap7`.

The test command is `make test`. It runs the reference model's tests, the sign-off command's function checks on the top (bench, coverage and mutants), the lane flow through global placement with its checks, the floorplan and scan check with its self-test, and the early constraint checks of every level. CI runs it through `.ci/run`.

| command | what it does |
|---|---|
| `make all` | every level through placement, in `build/`; the top's placement needs the partitions' final views |
| `make LEVEL-STAGE` | one stage of one level (`lane`, `hub`, `top`; `synth`, `floorplan`, `pdn`, `global_place`, `place`, `cts`, `global_route`, `route`, `eco`, `final`, `views`) |
| `make signoff` | every level to GDS and views, `signoff run` on each, and the own checks |
| `make reset-xsim` | four-state reset simulation of the top |
| `make scan-shift-LEVEL` | scan shift simulation through every chain |
| `make bank-latency` | formal proof of the bank-read latency |
| `make selftest` | each own check on a bad input, which must fail |

Each stage writes a database in `build/LEVEL/` and reruns only when the content of its inputs changes. `THREADS` (default 4) pins the thread count of every OpenROAD run.

## Documents

The specification is in `doc/specification.rst`, the ports and registers in `doc/interface.rst`, the review of the plan in `doc/design_review.rst`, and the port budgets, pin orders and hand-off views in `doc/integration.rst`.
