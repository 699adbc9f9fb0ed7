r19: closing run of the small delay chains
==========================================

Run r19 is the closing run of the tree change of run r18 (``runs/r18_tree_small_delay_chains.rst``), in which every level builds the tree builder's delay chains again behind their first buffer of small SLVT stages. A clean clone of commit de6414e was built into an empty build folder with one command, ``make -j3 signoff``, at the 8 threads per OpenROAD run that the Makefile pins for every level. It started at 08:36 UTC and ended at 14:18 UTC, after 5 hours 42 minutes, with the exit status of a failed check. Beside it ran, at a lower priority and 4 threads, a preview of the top's stages on r18's partitions (below), and the clock power reports.

Result: idle power is met, 12.75% of full load, but the run is not a release. The lane reads SIGNOFF PASS; the hub and the top read SIGNOFF FAIL, and flat timing fails on the top's insertion. Release 1.1 stays the release.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level or check
     - verdict
     - figures and failed items, as the run printed them
   * - ``bert_lane``
     - SIGNOFF PASS, 28 passed
     - setup +2.1 ps at SS, hold +9.4 ps at FF, IR drop 0.31%; the final database equals r18's byte for byte (``cmp``)
   * - ``bert_hub``
     - SIGNOFF FAIL, 25 passed
     - setup -6.7 ps at SS (``timebase[9]`` to ``u_deskew.word_time[9]_reg/D``, 2 of 10,897 endpoints, -9.8 ps in all); slew 320.8 and 320.1 ps at ``_16693_/A`` and ``_16768_/A`` against 320 ps; record: power 11.651 mW against r12's 12.222 mW in ``runs/signoff.csv`` (within 0.244). Hold +8.8 ps at FF (release 1.1: +0.2 ps), 0 routing markers
   * - ``bert_top``
     - SIGNOFF FAIL, 27 passed
     - clocks: port registers of ``core_clk`` 59.9 ps from their mean at SS against 44.4 ps (``hub_trigger_reg`` at 490.2 ps, mean 550.1 ps; 5 of 95 over; 56.2 ps at TT, 55.0 ps at FF); levels: the hub's report says FAIL. Setup +27.0 ps, hold +19.2 ps, IR drop 1.88%, 0 routing markers, mutants 93.3%
   * - ``make idle-power``
     - PASS
     - idle 3.853 mW, full load 30.218 mW of standard-cell power, 12.75% against 15% (release 1.1: 5.44 of 32.04 mW, 17.0%); 377,791 of 377,791 pins annotated
   * - ``make flat-timing``
     - FAIL, func SS
     - the top's port registers 363.6 ps after the partition clock pins, against 350 +- 10 ps; setup +9.0 ps at SS, hold +8.8 ps at FF, partition clock pins within 1.3 ps at SS; the partitions reach their port registers 346.5 to 347.3 ps after their pins
   * - ``make view-compare``
     - FAIL
     - its flat timing session fails on the same insertion item
   * - reset-xsim, scan shift at every level, vt-share, bank-latency
     - PASS
     -

The sign-off runs read no lock (``lock`` not applicable): the clone lay where the lock's folder is not beside it. ``signoff lock`` passes in the project's own checkout.

Power by part
-------------

``make idle-power`` on the final netlists with extracted parasitics, in mW (idle / full load); release 1.1's figures are r16's.

.. list-table::
   :header-rows: 1

   * - part
     - r16 (release 1.1)
     - r19
   * - clock buffers under no gate, lanes (four)
     - 1.734
     - 0.903
   * - clock buffers under no gate, hub
     - 1.175
     - 0.634
   * - clock buffers under no gate, top
     - 1.077
     - 0.873
   * - standard cells, idle
     - 5.440
     - 3.853
   * - standard cells, full load
     - 32.041
     - 30.218

``make lane-clock-power STAGE=final`` on r19's lane: 0.245 mW under no gate (delay chains 0.102 mW: 4 BUFx16f, 19 BUFx2, one BUFx6f, one BUFx8), 5.989 mW for every clock buffer and gate.

Causes of the failures
----------------------

Top's port registers. The flow's own report of the top's ``core_clk`` registers at SS (mean, port registers from their mean) reads, stage by stage::

  cts (after the chains)   502.3 ps, 44.3 ps
  post_cts                 559.8 ps, 38.8 ps   (3 delay stages at the clock port, toward 370 ps after the pins)
  global_route             629.4 ps, 89.7 ps
  route                    551.2 ps, 83.4 ps
  final                    550.1 ps, 82.5 ps

The flow's report gives the registers' range too: from the tree stage after ``post_cts`` to the detailed route the earliest register moved from 521.0 to 467.8 ps, the latest from 572.6 to 565.6 ps and the mean from 559.8 to 551.2 ps. ``hub_trigger_reg``, the earliest, hangs behind the top's chain 6, which the tree stage rebuilt from 11 BUFx16f into its first buffer, 7 BUFx2 and a last BUFx4 (walked on the final database), then the register branch ``clkbuf_regs_0_core_clk`` and a net of about 130 um to a BUFx12f at the east edge (x 278 um). The chain was sized to its registers' mean on the placement estimate (366.3 ps against 366.6 ps), and on routed wires that branch arrives over 50 ps earlier than the estimate gave, while the latest register moved by 7 ps and the mean by 8.6 ps. The partitions, whose chains are short, kept their port registers within limits (lane 18.8 ps, hub 24.1 ps from the mean). The reading is from these figures; no trial has tested it. ``flow/top_post_cts.tcl`` aims the top's registers at 370 ps after the pins on placement estimates, from r13's experience that routing moved them earlier, and flat timing reads 363.6 ps against 350 +- 10 ps.

Hub. The ECO read setup -5.9 ps at SS on the two ``timebase`` inputs into ``u_deskew.word_time`` and could not repair it; the final stage read -4.7 ps and sign-off -6.7 ps. In flat timing, where the top's real input path stands in for the budget, the hub's paths meet setup (+9.0 ps worst over the whole block). The two slew pins lie 0.1 and 0.8 ps over the limit in sign-off's extraction; the ECO had upsized two other drivers (``_16732_``, ``_16826_``) for slew, and read these two under the limit. The record item fails because ``runs/signoff.csv`` still holds r12's figures (see README, section Release 1.1).

Preview of the top
------------------

Before the hub's views existed, the top's tree, global route, detailed route, balance, ECO, reroute and final stage were run by hand from the committed scripts on r19's placed top, with r18's lane views (equal to r19's lane) and views written from r18's routed hub before its ECO. It showed the same pattern (port registers 38.8 ps from their mean after the tree stage, 75.4 ps at FF on its final database) but was read only after the closing run had ended, so it changed nothing in the run. It also stopped ``make top-clock-power`` on two ``load_slew`` buffers of the top's clock nets that matched no role: ``flow/clock_power.tcl`` now counts them as clock net repair (commit 4b19243). At the tree stage the top's clock buffers and gates under no gate drew 1.014 mW (placement estimate; delay chains 0.249 mW).

Stage times
-----------

Hub: detailed route 7,300 s (122 min, with the lane's stages and sign-off beside it), ECO 56 s (91 hold cells in six rounds, 365 nets for the reroute), whole reroute 6,368 s (106 min). Top: detailed route 1,809 s, whole reroute 1,350 s. Lane: detailed route 1,846 s, reroute 1,919 s. The hub's views were written at 12:39, the top's final database at 13:55, and its sign-off ended at 14:12.

Not run
-------

- Any fix of the three failures: the run ended after the six hours in which a session's work must land, so no later stage was run. ``runs/signoff.csv`` was not renewed, since no level but the lane passed.
- A release run (``--release``) of any level.

Next steps
----------

- The top: keep its chains of BUFx16f (the chain rebuild only in the partitions), or size the top's chain stages against the global route's extraction rather than the placement estimate. With the top's chains as in release 1.1 the idle figure would rise by about the top's share of chain power (0.249 mW at the tree stage, an estimate), to about 13.5%.
- The hub: setup margin on the ``timebase`` input paths into ``u_deskew.word_time`` in the ECO, and a slew margin in the ECO's repair so that pins within about 1% of the limit in its extraction are repaired too.
- Then one more closing run, started first thing in a session.
