# Tatting-BERT

Tatting-BERT is the four-lane DisplayPort 8b/10b compliance and bit-error-rate analyzer of a protocol analyzer ASIC, built in ASAP7 at 1.125 GHz. Each lane takes one 10-bit symbol per cycle from the PHY elastic buffer, finds symbol alignment blind, decodes 8b/10b with running disparity, runs PRBS7/9/15/23/31, DP-scrambler, D10.2 and 80-bit custom checkers until one locks, and counts errors in 48-bit counters with a burst-length histogram. The hub deskews the lanes, stripes a 64-bit four-lane capture word per cycle across a ring of sixteen SRAMs and timestamps error bursts into an event log. The top holds the AXI4-Lite register port, the AXI4-Stream readout, the timebase and the trigger pins. The design has three levels: the lane partition (placed four times), the hub partition and the top.

![top level after routing, run r21](doc/images/top_small.png)

Release 1.2 is signed off at every level: the lane, the hub and the top read SIGNOFF PASS in run r21, one `make signoff` from a clean checkout into an empty build folder (`runs/r21_closing_partition_input_margin.rst`), and each level also with `--release`. Flat timing across the levels meets setup and hold in both modes with the partition clock pins within 2.1 ps at SS, and idle power is 13.34% of full load against 15%. The figures below are those of release 1.2 and name the run of the run table (`runs/runs.rst`) that made them.

The head of main is not signed off. After release 1.2 the hub's deskew queues, the top's readout buffer and the partitions' `core_reset` budget were changed (section After release 1.2). The hub now meets its die-area goal at the floorplan. In the closing run of the head of main, r24, the lane reads SIGNOFF PASS, also with `--release`, and the hub reads SIGNOFF PASS, also with `--release`, after the final stage of commit 3ad1c33; the top's layout and sign-off and the own checks across the levels have no result yet.

## Targets and results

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

## After release 1.2

Three faults of release 1.2 against the interface chapter and one port budget were repaired in the RTL and constraints (commits 6f3a449 to a869e22; the hub's queue took its present form in 749c165 and 1f9adb8). The top-level testbench has a test for each fault, which fails on release 1.2 and passes on the repair:

| fault | repair | test (run `test=...`) |
|---|---|---|
| an overflow emptied only the overflowing lane's queue (interface chapter, Deskew) | a symbol that meets a full queue empties every queue; only that lane's sticky flag is set | `deskew`: lane 3 stopped for 40 to 360 cycles at skews 0, 10, 20 and 30; `DESKEW_STICKY` reads 5 and alignment comes on the first marker set after lane 3 resumes |
| a queue's backlog survived a restart of alignment and delayed the next marker by its length | while aligning, a queue whose head is no marker drops every entry ahead of its first marker in one cycle, or every entry if it holds none | `deskew`: lane set changed from 15h to 13h at leads of 39, 2 and 12 symbols, a realignment at the largest skew, and restarts by `DESKEW_CMD.align` at many points of the marker period with markers held behind older entries |
| the readout stream had gaps after short `m_axis_tready` stalls | the top's readout buffer holds 28 words and asks for new words while at least 12 are free | `capture`: 3-cycle stalls every 60 cycles and 90% random ready with more than two banks waiting; no cycle with `m_axis_tready` high lacks a word |

On release 1.2 the deskew run stops at the first of its new checks, where `DESKEW_CMD.align` leaves taps of 39, 29, 19 and 9 against 31, 21, 11 and 1 (the backlog), so the overflow check itself was not reached there; the capture run stops on a gap 15 cycles after a stall. The check of restarts with markers held was written for the hub's mutants (on the earlier queue that searched every slot for the marker, 28 of 30 were caught with it and 22 without; on the present queue 29 of 30 with it) and was not run on release 1.2. The readout buffer holds 28 words rather than 32 because the top's `core_clk` flops must fit its 11 scan chains of 250 (2,557 flops at 28 words). `core_reset` now has the register bus's 610 ps input delay in both partitions' constraints and sign-off budgets, since both register it at the boundary into one flop and the top's reset registers stand in the east strip, about 310 um from lane 2's reset pin (integration notes, section Paths between levels).

Each queue holds at most one marker, since markers on a lane come more than `DESKEW_DEPTH` plus the skew apart (interface chapter, Deskew). The queue keeps that marker's slot: a skip moves the read pointer to it, and after a pop the new head is the marker exactly when it sits in that slot, so no entry holds a marker bit. On the RTL of commit 1f9adb8 the hub has 15,771 cells and 5,087 flops after synthesis (release 1.2: 15,315 and 5,251) and floorplans to 42.552 x 195.000 um, 8,297.6 um2 against the die-area goal of 8,420 um2, at the required 52% starting utilization. The bench passes (16 of 16); the hub's mutants are caught at 96.7% (100% in control logic, survivor hub 30 as before) and the top's at 93.3% (85.0% in control logic), whose survivors `runs/mutant_tests.rst` gives with the reason why each survives.

Run r24 (`runs/r24_closing_compact_deskew.rst`), one `make -j3 signoff` from a clean clone of 1f9adb8 into an empty build folder, resumed in the same folder with the ECO of fb79154 and the final stage of 3ad1c33, gave:

| level | result |
|---|---|
| `bert_lane` | SIGNOFF PASS, 29 passed, also with `--release`; setup +2.1 ps at SS, hold +9.4 ps at FF; final database equal to release 1.2's |
| `bert_hub` | SIGNOFF PASS, 29 passed, and with `--release` SIGNOFF PASS, 29 passed, on its rows of `runs/signoff.csv` that `--record` wrote; setup +2.6 ps at SS, hold +4.7 ps at FF, die 8,297.6 um2; `make signoff`'s own run, before those rows, failed on the record item alone, against release 1.2's rows |
| `bert_top` | being built when this was written; not signed off |

The hub's ECO stopped with GRT-0703 in its setup repair, on 13 endpoints within its 5 ps margin; the ECO now drops such a repair, names it in `build/LEVEL/eco_dropped`, which `make signoff` prints, and goes on with the hold repair and the reroute (`flow/eco.tcl`). The stopped repair had left the hold buffer hold3056 with no pin on a net, and the rerouted hub read 320.5 ps of slew at one pin against 320; the final stage now deletes a cell with no signal pin on a net and gives the driver of a net over 97% of the slew limit the SLVT flavour unless its hold slack is under 15 ps (`flow/finish.tcl`). The cause of the router's error was not found. Flat timing, idle power and the other own checks were not run on the repaired RTL. Release 1.2 stays the signed-off release. No ECO script or patch was written for the repairs: the next run builds them from the RTL.

## Release 1.2

Release 1.2 is the tree of commit 4f1cf5b, which run r21 built (`runs/r21_closing_partition_input_margin.rst`). Run r21 was one `make -j3 signoff` from a clean clone of 8a4a5be into an empty build folder, at the Makefile's pinned threads (8 for the lane, 14 for the hub and the top), from 21:31 to 01:15 UTC (3 hours 44 minutes); commit 65d2e16, which changes only `flow/top_balance.tcl`, was brought into the clone at 22:00, before the top's balance stage, the only stage that reads it. The commits between 65d2e16 and 4f1cf5b change only the README, the integration notes and the pending list, which no flow stage reads; 4f1cf5b removes the pending list, whose one row was idle power, which r21 meets. The commits after 4f1cf5b change only the Makefile's clock-power report, which `make signoff` does not run, and the records, `runs/signoff.csv` (written by `--record` on r21's build), the documents and the pictures. The lane's and the hub's final databases equal r20's byte for byte, and the top's equals the preview of the change on r20's databases.

| level | `make signoff` | `signoff run --release` | main figures |
|---|---|---|---|
| `bert_lane` | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 29 passed | setup +2.1 ps at SS, hold +9.4 ps at FF, IR drop 0.31% |
| `bert_hub` | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 29 passed | setup +4.3 ps, hold +9.0 ps, IR drop 0.54% |
| `bert_top` | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 30 passed | setup +17.8 ps, hold +10.4 ps, worst slew 287.3 ps at SS, worst clock pin 18.5 ps at TT, mutants 93.3% (90% in control logic) |

Own checks in r21: flat timing PASS in all four sessions (setup +14.5 ps at SS, hold +5.4 ps at FF, partition clock pins within 2.1 ps at SS), view-compare PASS, idle power PASS at 13.34% of full load (4.054 of 30.401 mW against 15%; release 1.1: 17.0%), vt-share, scan shift at every level, reset-xsim and bank-latency PASS. The clock buffers under no gate, which drew 3.99 mW of release 1.1's idle power, are rebuilt in the partitions as small SLVT delay chains to the arrival that they must give (run r18); the top keeps the tree builder's chains, 0.46 mW at TT with the clock toggling (integration notes, section Clock network power).

`runs/signoff.csv` holds r21's figures for every level, written by `signoff run ... --record` on r21's build. The lane's and the hub's rows equal those that r20 wrote, since their databases are the same. The lane's and the hub's first `--release` runs read the pending list before 4f1cf5b removed it; both ran again on the tree of 4f1cf5b with r21's `runs/signoff.csv` and read SIGNOFF PASS, 29 passed, as the top's did. The partitions' timing views read up to 51.0 ps more setup slack than flat timing (`make view-compare`), which is why the top repairs its paths into the partitions with a margin (integration notes, section Timing views against flat timing).

## Release 1.1

Release 1.1 is the tree of commit 6a77607, which run r16 built (`runs/r16_closing_clean_checkout.rst`). The commits after it up to the release notes (cf41390, cad4b60 and the one that adds this section) change only records, documents, pictures and the figure in the reason of the idle-power row of `signoff/pending`, and no input of a flow stage. Run r16 was one `make -j3 signoff` from a clean clone into an empty build folder, at 8 threads per OpenROAD run, in 4 hours 18 minutes; it built commit 0192917, and the Makefile's sign-off rules (235ca76) and the pending list (6a77607) were brought into the clone before the sign-off runs read them. The partitions' databases equal r15's byte for byte.

| level | `make signoff` | `signoff run --release` | main figures |
|---|---|---|---|
| `bert_lane` | SIGNOFF PASS, 29 passed | SIGNOFF PASS | setup +1.4 ps at SS, hold +3.5 ps at FF, IR drop 0.31% |
| `bert_hub` | SIGNOFF PASS, 29 passed | SIGNOFF PASS | setup +6.4 ps, hold +0.2 ps, IR drop 0.53% |
| `bert_top` | SIGNOFF PASS, 30 passed | SIGNOFF PASS | setup +16.7 ps, hold +17.1 ps, worst slew 281.6 ps at SS, worst clock pin 20.9 ps at TT, mutants 93.3% (90% in control logic) |

Own checks in r16: flat timing PASS in all four sessions (setup +12.3 ps at SS, hold +6.4 ps at FF, partition clock pins within 1.4 ps at SS), view-compare PASS, vt-share, scan shift at every level, reset-xsim and bank-latency PASS. Idle power FAILS: 17.0% of full load (5.44 of 32.04 mW) against 15%. The tree buffers under no clock gate draw 3.99 of the 5.44 mW (lanes 1.73, hub 1.18, top 1.08 mW), most of them the BUFx16f cells of the tree builder's delay chains; three attempts (r07, r10, r12) missed it, and it is the one row of `signoff/pending`.

The partitions' timing views read up to 43.6 ps more setup slack and 61.3 ps more hold slack than flat timing (`make view-compare`, which passes, since flat timing misses nothing), since they leave out the partitions' derate, early output delays and pin slew. The hub's hold passes by 0.2 ps and the lane's PHY setup by 1.4 ps, which leaves no room for a later change of the ports.

`runs/signoff.csv` holds the figures of run r12, against which every level's record check passed in r16. It was not renewed from r16, whose build folder was on a machine that has since been replaced. A repeat build of release 1.1 on the present machine (run r17, `runs/r17_release_1_1_repeat.rst`) gave the lane SIGNOFF PASS with r16's figures and the stage times in the run table, and was stopped in the hub's whole reroute, so the file was not renewed from it either. Run r20, after release 1.1, renewed the rows of the lane and the hub.

Release 1.0, commit ebe5ba6, built by run r13 (`runs/r13_closing_release.rst`), was signed off at no level: every level read SIGNOFF OPEN, on hold at the lane and the hub, routing, slew and clock slew at the top, flat timing and idle power.

## From release 1.1 to release 1.2

After release 1.1 the tree stage changed: every level builds the tree builder's delay chains again behind their first buffer of small SLVT stages, to the arrival of the registers below them (run r18, `runs/r18_tree_small_delay_chains.rst`). Its closing run, r19 (`runs/r19_closing_small_delay_chains.rst`), one `make -j3 signoff` from a clean clone of de6414e into an empty build folder in 5 hours 42 minutes, measured idle power at 12.75% of full load (3.853 of 30.218 mW, `make idle-power`), against 15% and release 1.1's 17.0%. The clock buffers under no gate fell from 1.734 to 0.903 mW in the four lanes, from 1.175 to 0.634 mW in the hub and from 1.077 to 0.873 mW in the top.

r19 was not a release. The lane read SIGNOFF PASS (setup +2.1 ps, hold +9.4 ps). The hub read SIGNOFF FAIL: setup -6.7 ps at SS on two `timebase` inputs into the deskew's word time, two pins 0.1 and 0.8 ps over the 320 ps slew limit, and the record item against the r12 power figure of `runs/signoff.csv`; its hold rose from +0.2 to +8.8 ps. The top read SIGNOFF FAIL: five of its `core_clk` port registers, behind the top's longest rebuilt chain, sit up to 59.9 ps before their mean at SS against 44.4 ps, and flat timing reads the top's port registers 363.6 ps after the partition clock pins against 350 +- 10 ps. The record gives the causes as far as the figures show them and the next steps. Release 1.1 stayed the release, and the idle-power row of `signoff/pending` stayed open with release 1.1's figure.

The second closing run, r20 (`runs/r20_closing_port_register_balance.rst`), built a clean clone of 7557109 with one `make -j3 signoff`, with 967b236 brought in before the top's balance stage, the only stage that reads the file it changes. Its fixes: the ECO asks a delay cell for more setup slack behind a slow edge and repairs slew 3% under the limit; the top's balance stage measures the top's port registers on the extraction, gives the ungated register subtree delay stages and raises the partition pins so that the port registers stand 350 ps after them; the hub and the top route at 14 threads (the hub's route 91 min against 122, with the same database). The lane reads SIGNOFF PASS, also with `--release`; the hub reads SIGNOFF PASS once `runs/signoff.csv` holds r20's figures (setup +4.3 ps, hold +9.0 ps); the top reads SIGNOFF PASS on a run after that renewal, also with `--release` (setup +17.1 ps, hold +9.4 ps, port registers 20.6 ps from their mean against 44.4); in `make signoff` itself it failed only on `levels`, which read the hub's report before the renewal. Idle power stays under the limit: 13.34% of full load (4.054 of 30.401 mW, `make idle-power`), 0.2 mW over r19 with the top's chains of the tree builder kept. Flat timing fails at SS by 3.8 ps on a register bus path and a reset path from the top into lane 2, which the partitions' views pass by about 30 ps, so r20 was not a release either. `runs/signoff.csv` holds r20's figures for the lane and the hub, and r12's for the top.

The third closing run, r21 (`runs/r21_closing_partition_input_margin.rst`), is release 1.2. Its one change against r20 is in the top's balance stage: the last round reads the paths into the partitions with 45 ps more setup uncertainty at the partition clock pins and repairs those that miss, on the round before's extraction. Two repeaters in SLVT took the register bus and the reset into lane 2 from -3.8 ps to +14.5 ps in flat timing.

`make LEVEL-clock-power STAGE=NAME` reports the clock network by part on any stage's database. The ECO and the top's setup repair read the transition limit and the setup uncertainty from the constraints.

## RTL freeze

The RTL is frozen at commit af6f86a. A later RTL change needs a reason from a report, a review or a failing test. The changes after release 1.2 (section After release 1.2) each have a failing test as their reason. At the freeze the levels measure:

| level | die (um) | core (um) | utilization | source |
|---|---|---|---|---|
| lane | 101.628 x 94.500 | 101.088 x 93.960 | 58.8% after routing | sign-off, r12 |
| hub | 42.768 x 195.000 | 42.228 x 194.400 | 64.7% after routing | sign-off, r12 |
| top | 288.414 x 215.190 (1.34:1) | 287.874 x 214.650 | 79% with the partitions counted as macros, on the final database | flow report, r11 |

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

At the tree stage every level builds the tree builder's delay chains again behind their first buffer, of small SLVT stages, to the arrival that the registers below them had, since the chains of BUFx16f under no clock gate drew most of the idle power (`runs/r18_tree_small_delay_chains.rst`). After the top's clock tree, its clock leaf buffers that stand far from their registers move to them, with delay stages that keep their arrival, and M7 is blocked over a 1 um band along the partitions' M6 pins, so that the top reaches every partition pin in its own layer from outside. After detailed routing the lane's delay chains above late port registers are trimmed on the extracted clock (`trim`). The top's partition clock pins are balanced in five sessions that route only the changed nets (`balance`): the first four put delay stages between each leaf buffer and its partition pin, as many as the target arrival at which the pins would spread least needs, and the last resizes those stages on the extraction and repairs setup on the paths into the partitions with 45 ps more uncertainty at their clock pins, since the partitions' timing views read those paths about 35 ps better than flat timing does. The ECO stage then repairs the routed database: it adds delay stages at a partition's clock pin while its port registers sit more than 5 ps before the 350 ps target, upsizes drivers over the slew limit, puts a buffer beside each partition output at the top whose loads read over 85% of the 320 ps limit, and repairs setup and hold, with 25 ps of hold kept on paths from the inputs. A whole detailed route from the guides follows at every level (`reroute`), so the ECO routes nothing itself, and the final stage, on the routed database and without new wires, gives cells on paths with under 5 ps of setup the SLVT flavour, gives the driver of a net over 97% of the slew limit the same flavour, and deletes a cell that a stopped repair left with no signal pin on a net. A balance round whose route leaves markers is dropped; the stage prints it, the file `build/top/balance_dropped` names it, and `make signoff` prints it at its end.

No constraint file sets a transition limit on clock paths alone. The top's design-wide 320 ps limit also covers its clock pins, and the sign-off command's electrical check measures it there, so the project has no clock-slew script of its own.

## Documents

The specification is in `doc/specification.rst`, the ports and registers in `doc/interface.rst`, the review of the plan in `doc/design_review.rst`, and the port budgets, pin orders, hand-off views and hand-off figures in `doc/integration.rst`.

Layout pictures of each level are in `doc/images/`, drawn by `make pictures` from the final databases without fillers and the power mesh: the lane, the hub and the top after routing (`lane_final.png` and `hub_final.png`, r15 and r16, whose databases are equal; `top_final.png` and the small `top_small.png`, r16), the top after placement (`top_place.png`, r06) and the top's trial route (`top_route_trial.png`, r09).
