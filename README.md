# Tatting-BERT

Tatting-BERT is the four-lane DisplayPort 8b/10b compliance and bit-error-rate analyzer of a protocol analyzer ASIC, built in ASAP7 at 1.125 GHz. Each lane takes one 10-bit symbol per cycle from the PHY elastic buffer, finds symbol alignment blind, decodes 8b/10b with running disparity, runs PRBS7/9/15/23/31, DP-scrambler, D10.2 and 80-bit custom checkers until one locks, and counts errors in 48-bit counters with a burst-length histogram. The hub deskews the lanes, stripes a 64-bit four-lane capture word per cycle across a ring of sixteen SRAMs and timestamps error bursts into an event log. The top holds the AXI4-Lite register port, the AXI4-Stream readout, the timebase and the trigger pins. The design has three levels: the lane partition (placed four times), the hub partition and the top.

![top level after placement, run r06](doc/images/top_place.png)

The design is not signed off. The figures below name the run of the run table (`runs/runs.rst`) that made them.

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| core clock, lane | 1.125 GHz, SS 0.63 V 100 C, hold at FF | routed: +10.6 ps setup at SS, -30.7 ps hold at FF; after ECO and sign-off extraction -23.8 ps setup, -10.9 ps hold, 0 DRC markers | r08 |
| core clock, hub | as above | routed: -18.8 ps setup at SS, -13.1 ps hold at FF in sign-off, 0 DRC markers; the ECO left 1,294 markers | r08 |
| core clock, top | as above | trial route on the partitions' routed views: +5.7 ps setup and -10.1 ps hold at SS, -2.5 ps hold at FF, 0 DRC markers | r09 |
| setup and hold with extracted parasitics, flat | met at SS and FF, both modes | -116.9 ps setup and -9.0 ps hold at SS, -2.5 ps hold at FF, on the top's trial route and the hub before its ECO | r09 |
| clock insertion at port registers | one common target, 350 ps | 349 ps lane, 356 ps hub at SS after routing; top registers built to 514 ps after 164 ps at the partition pins | r08, r09 |
| port registers from their mean | 44 ps (5% of the period) | 29 ps lane, 28 ps hub, 21 ps top (trial) | r08, r09 |
| readout throughput | 4,000 symbols per 1,000 cycles | 4,000 | bench `test=workload` |
| lane error to `trig_out` | at most 7 cycles | 4 | bench `test=trigger_latency` |
| bank read latency | at most 8 cycles, identical for every bank | 4, proved for every bank | `make bank-latency` |
| cells | lane 19,000, hub 19,000, top 9,000 | 16,422, 15,504, 5,058 after synthesis; 17,022, 16,762, 6,028 placed | r02, r08, r06 |
| SLVT share | at most 35% | 15.6% lane (final netlist); 13.2% hub, 16.4% top after synthesis | `make vt-share` |
| starting utilization | lane 54%, hub 52% | 54.5%, 52.5%; lane 59.2% after routing | r02, r08 |
| outline | about 1.3:1 | 288.1 x 215.2 um, 1.34:1 | r06 |
| channels between partitions | at most 12 um | 6.0 um, margins 10.0 um | `make check-floorplan-top` |
| scan chains | at most 250 flops | 172 lane, 219 hub, 161 top; the lane's 16 and the hub's 24 chains flush on their routed netlists | r02, `make scan-shift-lane` |
| static IR drop | 1% in each partition, 2% at the top | 0.33% lane, 0.44% hub | r08 |
| idle standard-cell power | at most 15% of full load | 21.6% on the routed partitions and the top's trial clock tree (estimate); 8.1% on placed netlists with a gating change held back | r07, r09 |
| bench coverage | 90% of lines and branches | 100% of lines, 99.0% of branches of the top's code; 89.6% and 84.0% of the lane's; 87.3% and 80.1% of the hub's | `make function-test`, r08 |
| mutants caught | 85%, and 70% in control logic | 26 of 30 and 18 of 20 at the top; 9 of 30 and 3 of 20 at the lane; 19 of 30 and 9 of 20 at the hub | `make function-test`, r08 |

## Status

Open items stand in `signoff/pending` with their figures. The lane has a routed database, ECO, GDS and views from `make`, and its full `signoff run` passes 23 checks (equivalence, LVS, DRC, routing, clocks, electrical, crossings, power and IR drop among them) and fails slack, gate-level simulation, coverage and mutants (r08). The hub is routed with no DRC markers, but its ECO stage ended with 1,294 spacing markers, so it has no final database from `make`; its routed database, finished without ECO in a scratch folder, passes 20 sign-off checks and fails slack and slew (r08). The top is placed with its logic in the east strip (r06) and was routed once as a trial outside `make` on the partitions' routed views, with no DRC markers (r09); it has no routed database, GDS or sign-off run from `make` yet. `make signoff` has not been run from a clean checkout. RTL freeze is not declared: the idle-power gating change of r07 and the fix of the `bank_read_latency` assertion must go in first.

## Building and testing

The project needs these tools on the path: `signoff` (the project's sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, SymbiYosys, Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts in `/opt/orfs/flow/platforms/asap7`.

The test command is `make test`. It runs the reference model's tests, the sign-off command's function checks on the top (bench, coverage and mutants), the lane flow through global placement with its checks, the floorplan and scan check with its self-test, and the early constraint checks of every level. CI runs it through `.ci/run`.

| command | what it does |
|---|---|
| `make all` | every level through placement, in `build/`; the top is placed on the partitions' placed abstracts |
| `make LEVEL-STAGE` | one stage of one level (`lane`, `hub`, `top`; `synth`, `floorplan`, `pdn`, `global_place`, `place`, `cts`, `global_route`, `route`, `eco`, `final`, `views`) |
| `make signoff` | every level to GDS and views, `signoff run` on each, and the own checks |
| `make reset-xsim` | four-state reset simulation of the top |
| `make scan-shift-LEVEL` | scan shift simulation through every chain |
| `make bank-latency` | formal proof of the bank-read latency |
| `make selftest` | each own check on a bad input, which must fail |

Each stage writes a database in `build/LEVEL/` and reruns only when the content of its inputs changes. The thread count of every OpenROAD run is pinned for each level in the Makefile (lane 4, hub 8, top 4), since routes repeat exactly only at a fixed count.

## Documents

The specification is in `doc/specification.rst`, the ports and registers in `doc/interface.rst`, the review of the plan in `doc/design_review.rst`, and the port budgets, pin orders and hand-off views in `doc/integration.rst`.

Layout pictures of each level are in `doc/images/`: the lane after ECO and fill (`lane_final.png`, r08), the hub after detailed routing (`hub_route.png`, r08), the top after placement (`top_place.png`, r06) and the top's trial route (`top_route_trial.png`, r09).
