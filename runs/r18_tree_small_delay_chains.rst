r18: idle power, attempt 1 of the tree work: delay chains of small cells
=========================================================================

Run r18 is the first attempt at the idle-power target that changes how the clock tree is built (specification, section Power). Release 1.1 missed the target at 17.0% of full load (5.44 of 32.04 mW, run r16), and the breakdown of r16 put 3.99 mW of the idle power in clock buffers under no clock gate (lanes 1.73, hub 1.18, top 1.08 mW). Taking x mW out of the ungated tree takes it out of full load too, so (5.44 - x) / (32.04 - x) <= 0.15 needs x >= 0.75 mW; the aim is about 1.0 mW or more, so that the later stages do not use the margin up.

The trials below were run on the lane's and the hub's placed databases of run r17 (the repeat build of release 1.1), copied into a build folder of their own, with the flow of this branch. Every figure at the tree stage is the flow's own estimate from placement at TT (power) or SS (insertion and skew), from ``make LEVEL-clock-power STAGE=cts``, which reports the clock network by part (``flow/clock_power.tcl``). A buffer under no gate switches every cycle, so its power is the same in the idle and the workload windows of the idle-power bench, and the clock's own activity stands in for a simulation there.

Breakdown at the tree stage, release 1.1
----------------------------------------

Lane, r17 tree database (clock buffers and gates under no clock gate; 5 registers under no gate, 2,744 gated):

.. list-table::
   :header-rows: 1

   * - part
     - count and cells
     - mW at TT
   * - delay chains
     - 28 BUFx16f
     - 0.352
   * - root and trunk
     - 6 BUFx16f
     - 0.094
   * - clock gates (clock input)
     - 6 ICGx1
     - 0.022
   * - clock input buffer
     - 1 BUFx8
     - 0.014
   * - register branch
     - 1 BUFx16f
     - 0.012
   * - port delay stages
     - 2 BUFx2
     - 0.004
   * - dummy load
     - 1 INVx2
     - 0.000
   * - total under no gate
     -
     - 0.498

Hub, r17 tree database (13 registers under no gate, 5,238 gated):

.. list-table::
   :header-rows: 1

   * - part
     - count and cells
     - mW at TT
   * - delay chains
     - 71 BUFx16f
     - 0.938
   * - root and trunk
     - 6 BUFx16f
     - 0.109
   * - leaf buffers
     - 9 BUFx8
     - 0.104
   * - clock gates (clock input)
     - 37 ICGx1
     - 0.103
   * - clock input buffer, register branch, port delay stages, dummy loads
     - 1 BUFx8, 1 BUFx16f, 2 BUFx2, 2 small
     - 0.035
   * - total under no gate
     -
     - 1.288

Skew at SS on the same databases: lane 41.9 ps (registers 322.4 to 364.3 ps, mean 345.0 ps), hub 39.5 ps (336.0 to 375.5 ps, mean 356.4 ps).

The delay chains are most of it, as r12 derived. The tree builder makes them of its root cell, BUFx16f, which draws about 13 uW at TT whatever it drives. In the lane, a chain of 13 sits between the clock input buffer and the tree of the 5 free registers (the input valid registers), and one of 10 between the root and three small gates; in the hub, a chain of 15 sits in front of the free registers' tree, and many short chains in front of the gates. Gated chains (16 in the hub, 31 in the lane) add to full load only.

The change
----------

``flow/cts.tcl``, after ``clock_tree_synthesis``: each chain of two or more delay buffers keeps its first buffer and is built again behind it of BUFx2 SLVT stages, placed where the old chain's buffers stood, to the mean arrival at SS that the registers below it had. The stage that drives the chain's loads takes the size (BUFx2, BUFx3, BUFx4, BUFx4f, BUFx5, BUFx6f or BUFx8) that brings the registers nearest, with one stage more where even BUFx2 leaves them early. Chains nearer the root are built first. A chain of one buffer is kept. The SRAMs' clock buffers no longer tap a small stage's net.

Each step of the change was judged on the tree stage's figures:

.. list-table::
   :header-rows: 1

   * - version
     - lane: under no gate, skew at SS
     - hub: under no gate, skew at SS
     - what the figures showed
   * - release 1.1
     - 0.498 mW, 41.9 ps
     - 1.288 mW, 39.5 ps
     -
   * - every chain rebuilt of BUFx2 beside its far end, stage by stage to its loads' arrival
     - 0.204 mW, 32.8 ps
     - stopped (EST-0104), then 73.9 ps
     - one estimate and timing update per stage took over ten minutes; a stage removed by the database alone left the estimator inconsistent before the next insertion. Chains of one BUFx16f came back with no stage and their loads up to 31 ps early, since a BUFx2 stage into a large load is 15 to 30 ps
   * - counts per round from each chain's own measured stage delay, removals before insertions; stages along the old chain's path; last stage sized
     - 52.5 ps to 88 ps
     - 55 to 69 ps
     - every chain met its loads' arrival within 3 ps, yet whole gate groups came 10 to 38 ps early: the register gate of the lane, under no chain, sped up once its driver lost the BUFx16f input of the chain beside it; in the lane the SRAMs' clock buffers had moved onto a small stage and slowed the bank's registers by up to 71 ps
   * - the chains judged at the registers below them, the SRAMs kept off the small stages, the first buffer of each chain kept
     - 0.256 mW, 36.5 ps
     - 0.748 mW, 40.8 ps
     - the flow of this run

After the change the lane's chains under no gate are 4 BUFx16f (the kept first buffers) and 23 small stages (0.109 mW), and the hub's 17 BUFx16f (kept first buffers and chains of one) and 45 small stages (0.390 mW). The saving at the tree stage is 0.242 mW a lane and 0.540 mW in the hub, 1.51 mW for the two partition types as the top holds them (four lanes, one hub), against the 0.75 mW needed. The gated chains fall from 0.420 to 0.233 mW in the lane and from 0.213 to 0.113 mW in the hub, which lowers full load as well.

Timing at the tree stage and after global route (SS setup, FF hold, before and after repair as the stage reports them):

.. list-table::
   :header-rows: 1

   * - level, stage
     - release 1.1 (r17)
     - r18
   * - lane, tree, after repair
     - setup +1.8 ps, hold at FF -16.0 ps before repair
     - setup +4.0 ps, hold at FF -5.2 ps before repair
   * - hub, tree, after repair
     - setup -1.4 ps, hold at FF -16.3 ps before repair
     - setup +1.5 ps, hold at FF -8.7 ps before repair
   * - lane, global route
     - setup +2.5 ps, skew 45.7 ps, 0 overflow
     - setup +6.9 ps, skew 40.4 ps, 0 overflow
   * - hub, global route
     - setup +10.2 ps, skew 37.8 ps, 0 overflow
     - setup -4.0 ps (TNS -5.2 ps), skew 42.9 ps, 0 overflow

The lane through its final database
-----------------------------------

The lane ran on through every later stage of the flow (detailed route 1,902 s, trim 515 s, ECO 73 s, whole reroute 1,717 s with 0 markers, final, views), beside the repeat build of r17. The trim took out two small stages and one kept BUFx16f above late port registers (10.7, 7.0 and 8.9 ps after the mean). The ECO added two delay stages at the clock pin (port registers at 359.5 ps against 350) and mended hold on the PHY inputs, where ``in_valid_reg`` keeps 4.5 ps of setup and ``in_word`` 7.5 to 10.5 ps, too little for another delay cell.

.. list-table::
   :header-rows: 1

   * - lane, final database (extracted)
     - release 1.1 (r17)
     - r18
   * - flow's setup at SS, hold at FF
     - +1.8 ps, +2.2 ps
     - +17.3 ps, +4.9 ps
   * - registers at SS: mean, skew
     - 354.9 ps, 37.4 ps
     - 351.3 ps, 34.9 ps
   * - port registers from their mean at SS
     - 15.8 ps
     - 18.8 ps
   * - clock buffers and gates under no gate, TT
     - 0.454 mW (25 BUFx16f in chains, 0.312 mW)
     - 0.245 mW (4 BUFx16f and 21 small stages in chains, 0.102 mW)

So the routed lane keeps 0.209 mW of the 0.242 mW that the tree stage showed, 0.84 mW for the four lanes.

``signoff run signoff/bert_lane.toml`` on this final database (its own ``--out``): SIGNOFF PASS, 29 passed, setup +2.1 ps at SS, hold +9.4 ps at FF, power 27.358 mW (release 1.1: +1.4 ps, +3.5 ps, 27.624 mW), and its record check passed against ``runs/signoff.csv``. The lane's PHY setup margin stays thin: the capture registers of the PHY inputs keep 4.5 to 10.5 ps of setup in the ECO, which limits the hold cells there.

The hub's detailed route took 7,970 s (133 minutes, beside the lane's later stages, the lane's sign-off run and r17) and ended with 0 markers. On its extraction the flow read setup -2.6 ps at SS (TNS -4.6 ps) and hold +2.6 ps at FF, registers at SS 351.9 ps on the mean with 47.7 ps of skew (r17's routed hub: -1.2 ps, -1.1 ps, 348.7 ps, 44.8 ps), and the clock buffers and gates under no gate drew 0.742 mW at TT against 1.278 mW on r17's routed hub. The ECO and the whole reroute, which repair setup and hold, were not run on it in the flow.

A preview of the hub's ECO was started by hand on this routed database with the ECO routing its own nets (``ECO_REROUTE=0``, the way the flow ran before the whole reroute), to see the hub's hold before the next closing run. The ECO upsized two drivers for slew, put 95 delay cells or SLVT hold buffers on hold endpoints in six rounds (the register port's ``wdata_q`` and ``addr_q`` registers keep 17 to 19 ps of setup, too little for a delay cell), and routed 5,579 nets with their neighbours while 17,922 held their wires, in about 50 minutes, ending with 28 markers. Its second round, 2,229 nets at the markers, was still running when the session ended, so the preview gave no final database and no sign-off figure. For the closing run this says that the hub's ECO routed incrementally does not end clean, so the whole reroute stays.

Projected idle power
--------------------

From r16's figures (5.44 mW idle, 32.04 mW full load), with the lanes' saving on their final databases (0.84 mW) and the hub's on its routed database (0.54 mW), x is about 1.37 mW, and idle power about (5.44 - 1.37) / (32.04 - 1.37) = 13.3% of full load; with the gated chains' saving also taken out of full load (about 0.85 mW at the tree stage), about 13.7%. This is a projection from parts of the design, not a run of ``make idle-power``, and the top's tree is release 1.1's in it.

Not run
-------

- The top's tree with this change: it needs the partitions' routed views of this flow, which this run did not reach before the session's end. ``flow/cts.tcl`` builds the top's chains again in the same way, untried.
- The hub's ECO, whole reroute, final stage and views, and its sign-off run; the hub's hold margin (+0.2 ps in release 1.1) is therefore not known for this flow.
- The idle-power check itself (``make idle-power``), flat timing and the other own checks, which need every level's final netlist and extraction.
- A closing run: one ``make signoff`` from a clean checkout of the merged commit is the next step. From r17's times, the hub's detailed route and whole reroute (each up to 109 minutes with other runs beside it) set its length, with the top's stages after them; r16 took 4 hours 18 minutes on its machine, so the run fits in six hours only when it starts early in a session with the machine to itself.

Noticed
-------

- The tree builder builds a tree of BUFx16f for each gate's registers (853 BUFx16f and 126 BUFx12f under gates in the hub, 310 and 20 in the lane): no idle power, but most of the clock network's power at full load.
- The lane's five free registers (the input valid registers) hang on a tree of four BUFx16f, and the hub's thirteen on nine BUFx8 leaf buffers: about 0.1 mW in each level under no gate that a smaller tree would save.
- The kept first buffer of each chain is 13 uW a chain under no gate (4 in the lane, 17 in the hub).
- A stage's hash names its input files by path, so the same build folder reached as ``build`` instead of by its full path reran every stage. One such make call, made to stream the lane's GDS, reran the lane's stages up to its detailed route before it was stopped; the lane's trim, ECO, reroute and final databases, and the figures above, are from before it, and the GDS was then streamed by the Makefile's own command.
