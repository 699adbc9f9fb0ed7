r16: closing run from a clean checkout
======================================

Run r16 is the closing run after release 1.0, and its build is release 1.1 (the tree of commit 6a77607; README, section Release 1.1). A clean clone of commit 0192917 was built into an empty build folder with one command, ``make -j3 signoff``, at 8 threads per OpenROAD run, the count that the Makefile pins for every level. It started at 14:06:57 UTC and ended at 18:25:25 UTC, after 4 hours 18 minutes, with the preview below and a CI run beside it at low priority. Two later commits were brought into the clone while it ran, before the stages that read them:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - read by
   * - 235ca76
     - ``make signoff`` runs each level's sign-off as a file target once its GDS and views exist
     - the sign-off runs; the running ``make`` had read the Makefile of 0192917, so ``make signoff-lane`` and ``make signoff-hub`` were started in the same clone once each partition's views existed, and ``make signoff`` found their reports up to date at its end
   * - 6a77607
     - signoff/pending without the rows ``bert_top:electrical`` and ``flat_timing``
     - the sign-off runs, all of which started after it

Neither commit changes an input of a flow stage, so every database of the run is the one that a clean checkout of 6a77607 builds. After the run, the text of the ``idle_power`` row took r16's figures; no level has a row, so no verdict depends on it.

The partitions' databases compare equal byte for byte with r15's (``cmp``; the SPEF files differ in their date line), and so do the top's tree, global route and detailed route, since their inputs did not change and routes repeat at the pinned thread count. The top changed from its balance stage onward, with the changes below. Before the run reached the top, the committed balance, ECO, reroute and final scripts were run by hand at 8 threads and low priority on r15's routed top, and flat timing on the result; that preview decided the removal of the two pending rows, and r16's balance and ECO databases compare equal to its.

Changes since r15
-----------------

Top slew (``bert_top:electrical``)
  In r15 the top's ECO read 304.7 ps at the first repeater of lane 2's ``scan_out[6]``, under the 320 ps limit, so it buffered only ``scan_out[5]`` (339.1 ps), and the whole reroute after the ECO left 347.1 ps at that repeater. The ECO now also puts a buffer beside each partition output whose loads read over 85% of the limit (272 ps). On r16's balanced top it buffered ``scan_out[4]``, ``[5]`` and ``[6]`` of lane 2::

    eco: repairing 1 slew, 3 partition outputs over 272 ps
    eco: BUFx12f at 29.63 106.54 um for u_lane2/scan_out[5] at wire5256/A
    eco: BUFx12f at 26.32 106.54 um for u_lane2/scan_out[4] at 297.0 ps, within the slew margin
    eco: BUFx12f at 32.89 106.54 um for u_lane2/scan_out[6] at 304.7 ps, within the slew margin

Partition clock pins (``flat_timing``)
  The balance put its delay stages in front of the leaf buffers, on the partition trunk, so each round rerouted the trunk and moved every pin again (r15: 6.6 ps apart in the flow's extraction, 7.9 ps in flat timing). The stages now go between each leaf buffer and its partition pin, and each round chooses the target arrival at which the pins, with whole stages of about 17 ps and the last round's sizes (about -3 to +2.5 ps for a resized stage), would spread least. A trial round with the first version of the change (stages rounded to the latest pin) on r15's routed top showed that the pins without a stage moved by 1.3 ps at most and that a stage adds 16 to 21 ps there. By the same rule the next rounds would have swung between about 10 and 14 ps (worked out from those delays, not run), which led to the target search. In r16 the first round put 10 stages, the next three had nothing to add, and the last resized five stages::

    balance: round 1: partition clock pins routed at 150.9 158.8 129.8 158.9 132.5 ps, spread 29.1 ps
    balance: round 1: target 178.3 ps, 10 delay stages, pins within 3.6 ps after the last round's sizes
    balance: round 1: partition clock pins extracted at 184.2 179.4 178.5 178.9 181.7 ps, spread 5.7 ps
    balance: round 2: no pin takes a delay stage, the routed database passes unchanged
    balance: round 5: partition clock pins resized at 183.1 182.7 181.5 182.0 182.8 ps, spread 1.7 ps
    balance: round 5: partition clock pins extracted at 183.2 182.7 181.4 182.0 182.9 ps, spread 1.7 ps

Sign-off runs
  ``make signoff`` went on to the own checks only when every level's sign-off passed or was open; a stale pending row stopped it in r15. Every sign-off run and own check now runs, and ``make signoff`` reads each level's verdict at its end and fails when one reads FAIL or an own check fails. ``make view-compare`` is one of its own checks.

Lane
----

Every database of the lane, from its detailed route to its final database, DEF and netlist, compares equal byte for byte with r15's (``cmp``); the SPEF files differ only in their date line. Its sign-off (``make signoff-lane``) and a release run in a separate folder give the same figures::

  SIGNOFF PASS bert_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: Lane, sign-off on the final database
   :header-rows: 1

   * - figure
     - r15
     - r16
   * - setup at SS (ps)
     - +1.4
     - +1.4
   * - hold at FF (ps)
     - +3.5
     - +3.5
   * - verdict
     - PASS, 29 passed, and PASS with ``--release``
     - PASS, 29 passed, and PASS with ``--release``

Hub
---

The hub's detailed route, ECO, whole reroute and final databases compare equal byte for byte with r15's. The final stage gave the same five cells the SLVT flavour (flow: setup +6.0 ps at SS, hold +9.1 ps at FF)::

  SIGNOFF PASS bert_hub: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: Hub, sign-off on the final database
   :header-rows: 1

   * - figure
     - r15
     - r16
   * - setup at SS (ps)
     - +6.4
     - +6.4
   * - hold at FF (ps)
     - +0.2
     - +0.2
   * - verdict
     - PASS, 29 passed, and PASS with ``--release``
     - PASS, 29 passed, and PASS with ``--release``

Top
---

The top's tree, global route and detailed route compare equal byte for byte with r15's, and the balance and ECO databases with those of the preview that decided the two pending rows. The balance left the pins 1.7 ps apart (above), the ECO put the three buffers beside lane 2's scan outputs and 16 hold cells, and the whole reroute took 20 minutes and ended with 0 markers. The flow read setup +29.4 ps at SS and hold +17.1 ps at FF on the final database, and no cell needed the SLVT flavour.

Sign-off passed every check, and a release run of the same commit in a separate folder read the same::

  PASS  electrical   13 of 13 items passed
  PASS  clocks       13 of 13 items passed
  PASS  drc          3 of 3 items passed
  SIGNOFF PASS bert_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The slowest slew at SS is now 281.6 ps at ``_7718__copy_2/SE`` (scan enable), under the 320 ps limit, and the repeater of ``scan_out[6]`` that read 347.1 ps in r15 is no longer the worst pin. The worst clock pin at TT reads 20.9 ps against 60.

.. list-table:: Top, sign-off on the final database
   :header-rows: 1

   * - figure
     - r15
     - r16
   * - setup at SS (ps)
     - +14.0
     - +16.7 (``m_axis_tready`` to ``u_readout_buffer.nonempty_reg``)
   * - hold at FF (ps)
     - +16.6
     - +17.1
   * - routing markers
     - 0
     - 0
   * - pins over the 320 ps slew limit at SS
     - 1 (347.1 ps)
     - 0 (worst 281.6 ps)
   * - clock pins over 60 ps at TT
     - 0
     - 0 (worst 20.9 ps)
   * - mutants caught, all and control logic
     - 93.3%, 85% (mutant 93 undecided)
     - 93.3%, 90% (28 of 30 and 18 of 20; the other two of each proved equivalent)
   * - verdict
     - OPEN, 29 passed (electrical)
     - PASS, 30 passed, and PASS with ``--release``

Own checks
----------

The own checks ran inside ``make signoff`` on the final databases of every level, with ``make view-compare`` among them for the first time.

.. list-table::
   :header-rows: 1

   * - check
     - r15
     - r16
   * - ``make flat-timing``, func SS
     - FAIL: pins spread 7.9 ps against 5; setup +2.5 ps, top's port registers 346.1 ps after the pins
     - PASS: pins within 1.4 ps; setup +12.3 ps (``reg_addr[6]_reg`` to ``u_lane2/u_regs.request_addr[6]_reg``), hold +26.4 ps; the lanes' port registers 344.1 to 344.9 ps and the hub's 344.9 ps after their pins, the top's 345.1 ps after the pins' mean
   * - ``make flat-timing``, func FF, shift SS and FF
     - PASS, hold +8.1 ps at FF
     - PASS, hold +6.4 ps at FF (``scan_in[87]`` to ``u_hub/bank3_wdata[19]_reg/SI``)
   * - ``make view-compare``
     - PASS, views at most 44.4 ps more setup and 60.9 ps more hold slack than flat
     - PASS, views at most 43.6 ps more setup and 61.3 ps more hold slack than flat, and flat timing misses nothing
   * - ``make idle-power``
     - FAIL, 16.9% (5.42 of 32.03 mW)
     - FAIL, 17.0% (5.44 of 32.04 mW); the clock buffers under no gate draw 3.99 mW (lanes 1.73, hub 1.18, top 1.08)
   * - ``make vt-share``
     - PASS, SLVT 17.7%, 14.9%, 13.7%
     - PASS, SLVT 17.7%, 14.9%, 13.7%
   * - ``make scan-shift-LEVEL``
     - PASS at every level
     - PASS at every level (16, 24 and 100 chains)
   * - ``make reset-xsim``
     - PASS
     - PASS, 11 outputs over 537 ``core_clk`` cycles
   * - ``make bank-latency``
     - PASS
     - PASS, four edges for every bank

At FF the partition clock pins stand 14.3 ps apart (r15: 10.0 ps). The window of 5 ps is a slow-corner figure, and the three delay stages in front of lanes 1 and 3 scale from SS to FF otherwise than the tree. Flat hold at FF passes with 6.4 ps, on a scan input of the hub.

``make signoff`` ended with ``make signoff: an own check failed or a level's sign-off reads FAIL``, from idle power alone, and printed each verdict::

  bert_lane: SIGNOFF PASS
  bert_hub: SIGNOFF PASS
  bert_top: SIGNOFF PASS

Not run or not met
------------------

- Idle power: 17.0% of full load against 15%, the one own check that fails. The tree was not changed in this run. Three attempts of earlier runs missed it for the reasons given in their records (``runs/r07_idle_power.rst``, ``runs/r10_gated_rtl_routed_eco.rst``, ``runs/r12_routed_clock_fixes.rst``): the clock buffers under no gate, most of them the tree builder's delay chains, draw 3.99 of the 5.44 mW. The row stays in signoff/pending with this figure and the best one, 16.8% in r12 and r13.
- The hub's hold passes by 0.2 ps and the lane's PHY paths keep 1.4 ps of setup, so neither has room for a later change at its ports.
- ``runs/signoff.csv`` still holds r12's figures; the ``record`` check of every level found r16's within its tolerance, and the file was not renewed with ``--record``.
- The partitions were not rebuilt with new inputs: their stage inputs are those of r15, whose databases they equal.

Stage times
-----------

The build folder of r16, with each stage's ``.time`` file, was on a machine that has since been replaced, and the record did not copy the stage times; only the top's whole reroute (20 minutes) is named above. Run r17 repeats the build of release 1.1 on the present machine and gives each level's stage times in the run table's section Stage times of the closing runs.

