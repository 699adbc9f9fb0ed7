# Tatting-BERT

Tatting-BERT is the four-lane DisplayPort 8b/10b compliance and bit-error-rate analyzer of a protocol analyzer ASIC, built in ASAP7 at 1.125 GHz. Each lane takes one 10-bit symbol per cycle from the PHY elastic buffer, finds symbol alignment blind, decodes 8b/10b with running disparity, runs PRBS7/9/15/23/31, DP-scrambler, D10.2 and 80-bit custom checkers until one locks, and counts errors in 48-bit counters with a burst-length histogram. The hub deskews the lanes, stripes a 64-bit four-lane capture word per cycle across a ring of sixteen SRAMs and timestamps error bursts into an event log. The top holds the AXI4-Lite register port, the AXI4-Stream readout, the timebase and the trigger pins. The design has three levels: the lane partition (placed four times), the hub partition and the top.

![top level after routing and ECO, run r10](doc/images/top_final.png)

The design is not signed off. The figures below name the run of the run table (`runs/runs.rst`) that made them.

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| core clock, lane | 1.125 GHz, SS 0.63 V 100 C, hold at FF | sign-off on the final database: setup met, hold -4.7 ps at FF on one endpoint (`phy_valid`), 0 routing markers | r11 |
| core clock, hub | as above | sign-off on the final database: +6.4 ps setup at SS, hold -5.9 ps at SS and -5.8 ps at FF (16 endpoints), 0 routing markers | r11 |
| core clock, top | as above | sign-off on the final database: setup met, hold -1.1 ps at SS and -1.2 ps at FF; 11 routing markers after the ECO | r10 |
| setup and hold with extracted parasitics, flat | met at SS and FF, both modes | -28.9 ps setup and -1.1 ps hold at SS, -12.6 ps hold at FF, on the final netlists of every level | `make flat-timing`, r10 |
| clock insertion at port registers | one common target, 350 ps | 332 ps lane, 365 ps hub at SS in sign-off; in flat timing the lanes reach their port registers 330 to 332 ps and the hub 361 ps after their pins, the pins spread over 23.0 ps | r10 |
| port registers from their mean | 44 ps (5% of the period) | 29 ps lane, 24 ps hub in sign-off; 55.5 ps top after its ECO (flow extraction) | r10 |
| readout throughput | 4,000 symbols per 1,000 cycles | 4,000 | bench `test=workload` |
| lane error to `trig_out` | at most 7 cycles | 4 | bench `test=trigger_latency` |
| bank read latency | at most 8 cycles, identical for every bank | 4, proved for every bank | `make bank-latency` |
| cells | lane 19,000, hub 19,000, top 9,000 | 16,492, 15,315, 5,077 after synthesis; 19,658 lane and 23,257 hub placed and routed | r10 |
| SLVT share | at most 35% | 16.9% lane, 13.6% hub, 14.4% top on the final netlists | `make vt-share`, r10 |
| starting utilization | lane 54%, hub 52% | 58.8% lane and 64.9% hub after routing | r10 |
| outline | about 1.3:1 | 288.4 x 215.2 um, 1.34:1 | r10 |
| channels between partitions | at most 12 um | 6.0 um, margins 10.0 um | `make check-floorplan-top` |
| scan chains | at most 250 flops | 172 lane, 219 hub, 161 top; every chain of lane and hub flushes on its final netlist | r02, r10, `make scan-shift-LEVEL` |
| static IR drop | 1% in each partition, 2% at the top | 0.31% lane, 0.55% hub; the top's was not computed (its bump sites miss the grid) | r10 |
| idle standard-cell power | at most 15% of full load | 17.8% (5.75 of 32.26 mW) on the final netlists with extracted parasitics, against 21.6% before the gating change | `make idle-power`, r10 |
| bench coverage | 90% of lines and branches | 100% of lines and 99.0% of branches of the top's code and of the lane's; 100% and 100% of the hub's | `make function-test`, r10 |
| mutants caught | 85%, and 70% in control logic | 28 of 30 and 18 of 20 at the top; 28 of 30 and 19 of 20 at the lane; 29 of 30 and 19 of 20 at the hub | `make function-test`, r10 |

## Status

Open items stand in `signoff/pending` with their figures. Both partitions have routed databases, GDS and views from `make`, and full `signoff run`s on them are recorded in `runs/signoff.csv` (r10). The lane passes 26 of 27 checks and misses only hold, on its input ports (-30.6 ps at FF). The hub passes 25 and misses setup and hold by 3.7 and 2.0 ps and the slew limit at 16 pins. The ECO stage dropped its repair at both partitions, since the repair left DRC markers (1 and 28), so their final databases are their detailed routes. The top has a routed database, ECO, GDS and views from `make` on the partitions' final views. Its ECO repaired hold to -1.2 ps at FF. Its full `signoff run` passes 20 checks, among them equivalence, crossings, clocks' insertion, gate-level simulation, coverage and mutants. It fails on routing (11 markers that the held-wire ECO left), on LVS and DRC because flipped lanes are streamed at the wrong origin in the GDS, on IR drop because the configured bump sites miss the present grid, and on slack, slew and clock slew (r10, `signoff/pending`). The structure check failed on two constant response bits and four ignored address bits of the AXI port, which now stand under `[[allow]]` in its configuration. Flat timing across the final netlists misses setup by 28.9 ps at SS on the register bus to lane 2 and hold by 12.6 ps at FF. `make signoff` has not been run from a clean checkout.

## RTL freeze

The RTL is frozen at commit af6f86a. A later RTL change needs a reason from a report, a review or a failing test. At the freeze the levels measure:

| level | die (um) | core (um) | utilization | source |
|---|---|---|---|---|
| lane | 101.628 x 94.500 | 101.088 x 93.960 | 58.8% after routing | sign-off, r10 |
| hub | 42.768 x 195.000 | 42.228 x 194.400 | 64.9% after routing | sign-off, r10 |
| top | 288.414 x 215.190 (1.34:1) | 287.874 x 214.650 | 78.5% with the partitions counted as macros, on the final database | r10 |

## Building and testing

The project needs these tools on the path: `signoff` (the project's sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, SymbiYosys, Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts in `/opt/orfs/flow/platforms/asap7`.

The test command is `make test`. It runs the reference model's tests, the sign-off command's function checks on the lane, the hub and the top (bench, coverage and mutants), the lane flow through global placement with its checks, the floorplan and scan check with its self-test, and the early constraint checks of every level. CI runs it through `.ci/run`.

| command | what it does |
|---|---|
| `make all` | every level through placement, in `build/`; the top is placed on the partitions' placed abstracts |
| `make LEVEL-STAGE` | one stage of one level (`lane`, `hub`, `top`; `synth`, `floorplan`, `pdn`, `global_place`, `place`, `cts`, `global_route`, `route`, `eco`, `final`, `views`) |
| `make signoff` | every level to GDS and views, `signoff run` on each, and the own checks |
| `make reset-xsim` | four-state reset simulation of the top |
| `make scan-shift-LEVEL` | scan shift simulation through every chain |
| `make bank-latency` | formal proof of the bank-read latency |
| `make selftest` | each own check on a bad input, which must fail |
| `make flat-timing`, `make idle-power`, `make vt-share`, `make check-floorplan-LEVEL` | flat timing across the levels, idle against full-load power, the SLVT share and the floorplan targets |

Each stage writes a database in `build/LEVEL/` and reruns only when the content of its inputs changes. The thread count of every OpenROAD run is pinned for each level in the Makefile (8 at every level), since routes repeat exactly only at a fixed count.

The ECO stage repairs the routed database and routes only the nets that it changed, with their neighbours, while every other net is held as obstructions. A repair that leaves DRC markers is dropped, and the routed database then passes unchanged with its misses.

No constraint file sets a transition limit on clock paths alone. The top's design-wide 320 ps limit also covers its clock pins, and the sign-off command's electrical check measures it there, so the project has no clock-slew script of its own.

## Documents

The specification is in `doc/specification.rst`, the ports and registers in `doc/interface.rst`, the review of the plan in `doc/design_review.rst`, and the port budgets, pin orders and hand-off views in `doc/integration.rst`.

Layout pictures of each level are in `doc/images/`: the lane and the hub after routing and fill (`lane_final.png`, `hub_final.png`, r10), the top after routing (`top_final.png`, r10), the top after placement (`top_place.png`, r06) and the top's trial route (`top_route_trial.png`, r09).
