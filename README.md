# Tatting-BERT

Tatting-BERT is the four-lane DisplayPort 8b/10b compliance and bit-error-rate analyzer of a protocol analyzer ASIC, built in ASAP7 at 1.125 GHz. Each lane takes one 10-bit symbol per cycle from the PHY elastic buffer, finds symbol alignment blind, decodes 8b/10b with running disparity, runs PRBS7/9/15/23/31, DP-scrambler, D10.2 and 80-bit custom checkers until one locks, and counts errors in 48-bit counters with a burst-length histogram. The hub deskews the lanes, stripes a 64-bit four-lane capture word per cycle across a ring of sixteen SRAMs and timestamps error bursts into an event log. The top holds the AXI4-Lite register port, the AXI4-Stream readout, the timebase and the trigger pins. The design has three levels: the lane partition (placed four times), the hub partition and the top.

![top level after routing, release 1.2, run r21](doc/images/top_small.png)

The head of main is not signed off. Release 1.2 (commit 4f1cf5b, run r21) is the last finished, signed-off layout, and it has the faults that section Repairs since release 1.2 lists: gaps in the readout stream after short `m_axis_tready` stalls, two deskew faults, and a `core_reset` budget of 460 ps that the partitions' boundary flops do not have. The head repairs them in the RTL and the constraints. In run r27 (`runs/r27_closing_head_route_repair.rst`), one `make -j3 signoff` of the head (commit 3c7ec32) in the build folder of run r26, which started empty and was resumed with that commit, the lane and the hub read SIGNOFF PASS, 29 passed each, also with `--release`. The top passed its balance stage and its ECO on the partitions' final views with no repair dropped, and was in its whole reroute when this was written, so the top has no sign-off on the head, and flat timing, idle power and the other own checks have no result on it (section The head's layout).

## Targets and results of release 1.2

Every figure below was measured on release 1.2 (run r21, or the run named in the last column), not on the head.

| target | specification | measured | from |
|---|---|---|---|
| core clock, lane | 1.125 GHz, SS 0.63 V 100 C, hold at FF | SIGNOFF PASS: setup +2.1 ps at SS, hold +9.4 ps at FF, 0 routing markers | r21 |
| core clock, hub | as above | SIGNOFF PASS: setup +4.3 ps at SS, hold +9.0 ps at FF, 0 routing markers | r21 |
| core clock, top | as above | SIGNOFF PASS: setup +17.8 ps at SS, hold +10.4 ps at FF, 0 routing markers, every clock pin under 60 ps at TT (worst 18.5 ps), every pin under the 320 ps slew limit at SS (worst 287.3 ps) | r21 |
| setup and hold with extracted parasitics, flat | met at SS and FF, both modes | met: setup +14.5 ps at SS (reset into lane 2), hold +5.4 ps at FF, on the final netlists of every level | `make flat-timing`, r21 |
| clock insertion at port registers | one common target, 350 ps | in flat timing the lanes reach their port registers 346.3 to 347.1 ps and the hub 347.2 ps after their pins, and the top's port registers sit 343.1 ps after the pins' mean; the pins lie within 2.1 ps at SS against 5 | `make flat-timing`, r21 |
| port registers from their mean | 44 ps (5% of the period) | 18.8 ps lane, 24.1 ps hub, 21.1 ps top at SS in sign-off | r21 |
| readout throughput | 4,000 symbols per 1,000 cycles | 4,000 | bench `test=workload` |
| lane error to `trig_out` | at most 7 cycles | 4 | bench `test=trigger_latency` |
| bank read latency | at most 8 cycles, identical for every bank | 4, proved for every bank | `make bank-latency` |
| cells | lane 19,000, hub 19,000, top 9,000 | 16,492, 15,315, 5,077 after synthesis | r11 |
| SLVT share | at most 35% | 17.5% lane, 14.9% hub, 13.7% top on the final netlists | `make vt-share`, r21 |
| starting utilization | lane 54%, hub 52% | 58.7% lane and 64.7% hub after routing | r21 |
| outline | about 1.3:1 | 288.4 x 215.2 um, 1.34:1 | `make check-floorplan-top`, r11 |
| channels between partitions | at most 12 um | 6.0 um, margins 10.0 um | `make check-floorplan-top` |
| scan chains | at most 250 flops | 172 lane, 219 hub, 161 top; every chain of every level flushes on its final netlist (16, 24 and 100 chains, the top's with the partitions' chains brought to its ports) | r02, r11, `make scan-shift-LEVEL` |
| static IR drop | 1% in each partition, 2% at the top | 0.31% lane, 0.54% hub, 1.88% top in sign-off, the top on the bump sites over its M9 straps | r21 |
| idle standard-cell power | at most 15% of full load | met: 13.34% (4.054 of 30.401 mW) on the final netlists with extracted parasitics | `make idle-power`, r21 |
| bench coverage | 90% of lines and branches | 100% of lines at every level; 99.0% of branches at the lane (311 of 314), 100% at the hub, 99.0% at the top | sign-off, r21 |
| mutants caught | 85%, and 70% in control logic | 93.3% and 90% at the top, 93.3% and 95% at the lane, 96.7% and 100% at the hub; the survivors (lane 15, 26 and 96, hub 30, top 9, 28, 102 and 106) are those of r12, and `runs/mutant_tests.rst` gives for each why no test through the ports catches it (hub 95 is caught by the bench of the hub's register port) | sign-off, r21 |

## Repairs since release 1.2

Three faults of release 1.2 against the interface chapter and one port budget are repaired in the RTL and the constraints of the head. The top-level testbench has a test for each fault, which fails on release 1.2 and passes on the head:

| fault | repair | test (run `test=...`) |
|---|---|---|
| an overflow emptied only the overflowing lane's queue (interface chapter, Deskew) | a symbol that meets a full queue empties every queue; only that lane's sticky flag is set | `deskew`: lane 3 stopped for 40 to 360 cycles at skews 0, 10, 20 and 30; `DESKEW_STICKY` reads 5 and alignment comes on the first marker set after lane 3 resumes |
| a queue's backlog survived a restart of alignment and delayed the next marker by its length | while aligning, a queue whose head is no marker drops every entry ahead of its first marker in one cycle, or every entry if it holds none | `deskew`: lane set changed from 15h to 13h at leads of 39, 2 and 12 symbols, a realignment at the largest skew, and restarts by `DESKEW_CMD.align` at many points of the marker period with markers held behind older entries |
| the readout stream had gaps after short `m_axis_tready` stalls | the top's readout buffer holds 28 words and asks for new words while at least 12 are free | `capture`: 3-cycle stalls every 60 cycles and 90% random ready with more than two banks waiting; no cycle with `m_axis_tready` high lacks a word |

`core_reset` has the register bus's 610 ps input delay in both partitions' constraints and sign-off budgets, since both register it at the boundary into one flop and the top's reset registers stand in the east strip, about 310 um from lane 2's reset pin (integration notes, section Paths between levels). Each deskew queue holds at most one marker and keeps that marker's slot (interface chapter, Deskew); the readout buffer holds 28 words, so that the top's `core_clk` flops fit its 11 scan chains of 250. On the head's RTL the bench passes (16 of 16 at the hub), the hub's mutants are caught at 96.7% (100% in control logic) and the top's at 93.3% (85.0% in control logic); `runs/mutant_tests.rst` gives each survivor and why it survives. After synthesis the head has 16,492 cells in the lane, 15,771 in the hub and 6,407 in the top (run r25).

## The head's layout

Run r27 (`runs/r27_closing_head_route_repair.rst`), at the stage each level had reached when this was written:

| level | stage reached | figures |
|---|---|---|
| `bert_lane` | sign-off: SIGNOFF PASS, 29 passed, and with `--release`; its record item passed against release 1.2's rows | setup +2.1 ps at SS, hold +9.4 ps at FF, IR drop 0.31%, 0 routing markers, 58.7% utilization after routing, mutants 93.3% (95% in control logic), branches 99.0% |
| `bert_hub` | sign-off: SIGNOFF PASS, 29 passed, and with `--release`; its record item passed against its rows of `runs/signoff.csv` from run r24 | setup +7.7 ps at SS, hold +9.3 ps at FF, IR drop 0.52%, 0 routing markers, 64.4% utilization after routing, mutants 96.7% (100% in control logic), branches 100%; the ECO's setup repair ran to its end (13 threshold-voltage swaps) |
| `bert_top` | whole reroute after the ECO, on the partitions' final views | 6,407 cells after synthesis; detailed route 0 violations; balance: partition clock pins within 3.1 ps (226.0 to 229.1 ps) after its last round, whose setup repair of the paths into the partitions ran to its end (one threshold-voltage swap, -5.7 to +15.5 ps with 45 ps more uncertainty); ECO: no repair dropped, setup +12.9 ps at SS and hold +16.2 ps at FF by its estimate |

Not run on the head: the top's whole reroute to its end, final stage, GDS, views and sign-off, flat timing, view-compare, idle power, vt-share, scan shift, reset-xsim and bank-latency.

## Release 1.2

Release 1.2 is the tree of commit 4f1cf5b, built by run r21 (`runs/r21_closing_partition_input_margin.rst`): one `make -j3 signoff` from a clean clone into an empty build folder, at the Makefile's pinned threads.

| level | `make signoff` | `signoff run --release` | main figures |
|---|---|---|---|
| `bert_lane` | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 29 passed | setup +2.1 ps at SS, hold +9.4 ps at FF, IR drop 0.31% |
| `bert_hub` | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 29 passed | setup +4.3 ps, hold +9.0 ps, IR drop 0.54% |
| `bert_top` | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 30 passed | setup +17.8 ps, hold +10.4 ps, worst slew 287.3 ps at SS, worst clock pin 18.5 ps at TT, mutants 93.3% (90% in control logic) |

Own checks in r21: flat timing met in all four sessions (setup +14.5 ps at SS, hold +5.4 ps at FF, partition clock pins within 2.1 ps at SS), view-compare, idle power at 13.34% of full load (4.054 of 30.401 mW against 15%), vt-share, scan shift at every level, reset-xsim and bank-latency, each PASS. The lane's rows and the top's rows of `runs/signoff.csv` are r21's; the hub's are run r24's, of the head's hub.

Earlier releases: release 1.1 (commit 6a77607, run r16) failed idle power at 17.0% of full load; release 1.0 (commit ebe5ba6, run r13) read SIGNOFF OPEN at every level. Their records are in `runs/`, and the run table (`runs/runs.rst`) lists every run.

## RTL freeze

The RTL is frozen at commit af6f86a. A later RTL change needs a reason from a report, a review or a failing test; each change after release 1.2 has a failing test as its reason (section Repairs since release 1.2). The head's floorplans measure:

| level | die (um) | core area | starting utilization | source |
|---|---|---|---|---|
| lane | 101.628 x 94.500 | 9,498.2 um2 | 54.5% | floorplan, r25 |
| hub | 42.552 x 195.000 (8,297.6 um2 against the goal of 8,420) | 8,167.1 um2 | 52.4% | floorplan, r25 |
| top | 293.598 x 215.190 (1.36:1) | 62,904.9 um2 | 76.7% with the partitions counted as macros | floorplan, r25 |

## Building and testing

The project needs these tools on the path: `signoff` (the project's sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, SymbiYosys, Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts in `/opt/orfs/flow/platforms/asap7`.

The test command is `make test`. It runs the reference model's tests, the sign-off command's function checks on the lane, the hub and the top (bench, coverage and mutants), the lane flow through global placement with its checks, the floorplan and scan check with its self-test, and the early constraint checks of every level. CI runs it through `.ci/run`.

| command | what it does |
|---|---|
| `make all` | every level through placement, in `build/`; the top is placed on the partitions' placed abstracts |
| `make LEVEL-STAGE` | one stage of one level (`lane`, `hub`, `top`; `synth`, `floorplan`, `pdn`, `global_place`, `place`, `cts`, `global_route`, `route`, `trim` (lane), `balance` (top), `eco`, `reroute`, `final`, `views`) |
| `make signoff` | every level to GDS and views, `signoff run` on each (the partitions' beside the top's build), and the own checks with `make view-compare`; it names every dropped repair and each level's verdict, and fails if an own check fails or a level reads FAIL |
| `make views` | the hand-off views of every level, with the constraints of each mode |
| `make pin-tables` | the pin tables of every level from its final DEF, into `doc/pin_orders.rst` |
| `make handoff-figures RUN=NAME` | the hand-off figures of run NAME from the files of `make signoff` in `build/`, into `doc/handoff_figures.rst` |
| `make pictures` | the layout pictures of the documents, from the final databases |
| `make view-compare` | the worst slack of each interface between the levels, on the partitions' timing views and flat |
| `make reset-xsim` | four-state reset simulation of the top |
| `make scan-shift-LEVEL` | scan shift simulation through every chain |
| `make bank-latency` | formal proof of the bank-read latency |
| `make selftest` | each own check on a bad input, which must fail |
| `make LEVEL-clock-power STAGE=NAME` | power of the level's clock network by part (root and trunk, delay chains, leaf buffers, dummy loads, gates), under a gate or not, at TT on the database of stage NAME (`cts` by default), with that stage's extraction where it has one |
| `make flat-timing`, `make idle-power`, `make vt-share`, `make check-floorplan-LEVEL` | flat timing across the levels, idle against full-load power, the SLVT share and the floorplan targets |

Each stage writes a database in `build/LEVEL/` and reruns only when the content of its inputs changes. The thread count of every OpenROAD run is pinned for each level in the Makefile (8 for the lane, 14 for the hub and the top), since routes repeat exactly only at a fixed count.

At the tree stage every level builds the tree builder's delay chains again behind their first buffer, of small SLVT stages, to the arrival that the registers below them had, since the chains of BUFx16f under no clock gate drew most of the idle power (`runs/r18_tree_small_delay_chains.rst`). After the top's clock tree, its clock leaf buffers that stand far from their registers move to them, with delay stages that keep their arrival, and M7 is blocked over a 1 um band along the partitions' M6 pins, so that the top reaches every partition pin in its own layer from outside. After detailed routing the lane's delay chains above late port registers are trimmed on the extracted clock (`trim`). The top's partition clock pins are balanced in five sessions that route only the changed nets (`balance`): the first four put delay stages between each leaf buffer and its partition pin, as many as the target arrival at which the pins would spread least needs, and the last resizes those stages on the extraction and repairs setup on the paths into the partitions with 45 ps more uncertainty at their clock pins, since the partitions' timing views read those paths about 35 ps better than flat timing does. That repair swaps threshold voltages, sizes cells and swaps pins, and neither buffers nor clones (`flow/route_repair.tcl`): on a routed database a buffering move builds its tree from the global routes that the incremental router restores from the guides, and a route that misses a load stops the whole repair with RSZ-0074. A repair that stops all the same is dropped and named in `build/top/balance_dropped`. The ECO stage then repairs the routed database: it adds delay stages at a partition's clock pin while its port registers sit more than 5 ps before the 350 ps target, upsizes drivers over the slew limit, puts a buffer beside each partition output at the top whose loads read over 85% of the 320 ps limit, and repairs setup, by sizing and swapping cells and pins only (`flow/route_repair.tcl`), and hold, with 25 ps of hold kept on paths from the inputs. A setup repair that stops all the same is dropped and named in `build/LEVEL/eco_dropped`. A whole detailed route from the guides follows at every level (`reroute`), so the ECO routes nothing itself, and the final stage, on the routed database and without new wires, gives cells on paths with under 5 ps of setup the SLVT flavour, gives the driver of a net over 97% of the slew limit the same flavour, and deletes a cell that a stopped repair left with no signal pin on a net. A balance round whose route leaves markers is dropped; the stage prints it, the file `build/top/balance_dropped` names it with any dropped repair, and `make signoff` prints that file at its end.

No constraint file sets a transition limit on clock paths alone. The top's design-wide 320 ps limit also covers its clock pins, and the sign-off command's electrical check measures it there, so the project has no clock-slew script of its own.

## ECO scripts and patches

No level of the head needs an ECO script or a metal patch: every repair is built from the RTL and the constraints by the flow's stages. The one patch in the tree, `runs/r07_idle_power_gating.patch`, is an RTL trial of run r07 that applies to commit 10a6833; it is outside the build and CI.

## Documents

The specification is in `doc/specification.rst`, the ports and registers in `doc/interface.rst`, the review of the plan in `doc/design_review.rst`, and the port budgets, pin orders, hand-off views and hand-off figures in `doc/integration.rst`. The hand-off figures (`doc/handoff_figures.rst`) and the clock network power in the integration notes are release 1.2's, from run r21.

Layout pictures of each level are in `doc/images/`, drawn by `make pictures` from the final databases without fillers and the power mesh: the lane, the hub and the top of release 1.2 after routing (`lane_final.png`, `hub_final.png`, `top_final.png` and the small `top_small.png`, r21), the top after placement (`top_place.png`, r06) and the top's trial route (`top_route_trial.png`, r09).
