r14: ECO trials on the closing run's databases
===============================================

Run r13 left the lane open on one hold endpoint, the hub on four, and the top on clock slew, two slew pins, one corner-spacing marker and the partitions' verdicts. The changes below were tried on copies of the r12 databases, which equal r13's byte for byte, by running the changed stage and the stages after it by hand at 8 threads and then ``signoff run --only`` on the result. None has been through a full ``make signoff``, so the figures of the release remain those of r13. The commits that carry them (932950c, d2c4337 and 188e413) follow the release commit.

Lane: a smaller delay cell for the PHY paths
--------------------------------------------

The ECO refused a delay cell at ``in_valid_reg``, whose setup slack of 22.8 ps at SS was under the 24 ps that ``HB1xp67`` in SLVT needed. The sign-off reports of r12 show why that cell fits the PHY paths badly. It adds 27 ps at SS for 10 ps at FF, while ``BUFx2`` in SLVT, which the flow already uses for clock delay stages, adds about 16 ps at SS for 9 ps at FF on a short net:

::

  1    0.6104    0.0134    0.0286    1.1709 v hold_delay_1_223863/Y (HB1xp67_ASAP7_75t_SL)    SS
  1    0.7264    0.0074    0.0098    0.2531 v hold_delay_1_93850/Y (HB1xp67_ASAP7_75t_SL)     FF
  1    0.6231    0.0092    0.0191    0.0292 ^ core_clk_eco_delay_23783/Y (BUFx2_ASAP7_75t_SL)  SS
  1    0.5983    0.0049    0.0094    0.0135 ^ core_clk_eco_delay_23783/Y (BUFx2_ASAP7_75t_SL)  FF

The ECO now takes ``BUFx2`` in SLVT wherever the setup slack lies between 20 and 90 ps, and ``HB2xp67`` in RVT above that. On the lane's trimmed route, the ECO, the whole reroute and the final stage gave:

.. list-table:: Lane, r13 against the trial (ps)
   :header-rows: 1

   * - figure
     - r13
     - trial
   * - flow, setup WNS at SS after the reroute
     - +3.3
     - +3.2
   * - flow, hold WNS at FF after the reroute
     - -6.8
     - +0.3
   * - sign-off, setup at SS
     - +1.4
     - +2.8
   * - sign-off, hold at FF (``phy_valid`` to ``in_valid_reg``)
     - -5.8
     - +3.0
   * - sign-off routing, electrical and clocks checks
     - pass
     - pass

``signoff run signoff/bert_lane.toml --only slack,electrical,routing,clocks`` on the trial's final database failed only because nothing fails under the pending row ``bert_lane:slack`` any more. The PHY paths' setup slack at SS is now 3 to 8 ps, which leaves the lane little room for a later change at its inputs.

Hub: a larger hold margin on input paths
----------------------------------------

The hub's ECO of r12 left every path from an input port at 15 ps of hold or more on its estimate, the flow read +7.7 ps after the whole reroute, and sign-off read -1.4 ps at FF on four bank read data paths, whose budgets count from a register that sign-off chooses on its own extraction. The margin on paths from a partition's input ports is now 25 ps. On the hub's routed database the ECO then put 15 delay cells on hold endpoints where it had put 9.

.. list-table:: Hub, r13 against the trial (ps)
   :header-rows: 1

   * - figure
     - r13
     - trial
   * - flow, setup WNS at SS after the reroute
     - +5.2
     - -4.1
   * - flow, hold WNS at FF after the reroute
     - +7.7
     - +9.1
   * - sign-off, setup at SS
     - +5.4
     - -4.1 (``u_regs.addr_q[7]_reg`` to ``reg_rdata[12]_reg``)
   * - sign-off, hold at FF
     - -1.4
     - +0.2 (``bank3_rdata[30]`` to ``u_capture.bank_data[222]_reg``)

Hold now passes, by 0.2 ps, so sign-off reads these paths about 25 ps worse than the ECO's estimate. The reroute left a new setup miss on a register path inside the register file that the repair did not touch. Its route differs from r13's, and an RVT ``INVx2`` drives 18.4 fF there with a 150 ps slew at SS. The hub therefore needs a setup repair on its rerouted database, which the flow does not have yet. The lane trial above ran with the 15 ps margin, and the two changes together have not been tried on the lane.

Top: a buffer at a partition pin
--------------------------------

Lane 2's ``scan_out[5]`` and ``scan_out[6]`` leave the lane on its north edge, since the lane is mirrored, and run about 95 um over it to their first repeaters at the top's south edge, so the lane's own output drivers carried the whole wire, and the ECO found no stronger cell for a driver inside a partition. It now puts a buffer just outside such a pin, which takes the wire over. A ``BUFx4`` in RVT left one pin at 320.5 ps; a ``BUFx12f`` in SLVT cleared both.

.. list-table:: Top, r13 against the trials, sign-off (ps)
   :header-rows: 1

   * - figure
     - r13
     - pin buffer
     - pin buffer and whole reroute
   * - pins over the 320 ps slew limit at SS
     - 2 (386.5 and 339.1 ps)
     - 0
     - 0
   * - setup at SS
     - +21.1
     - +21.1
     - +23.8
   * - hold at FF
     - +19.6
     - +19.6
     - +19.6
   * - routing markers
     - 1
     - 1
     - 0

Top: whole reroute after the ECO
--------------------------------

A whole detailed route of the trial top after its ECO, as the partitions take, cleared the corner-spacing marker and kept setup at +23.8 ps and hold at +19.6 ps in sign-off. It moved the partition clock pins, however, which the balance stage had brought to within 12.0 ps, to 171.6, 165.6, 175.1, 182.7 and 182.9 ps at SS in the flow's extraction, a spread of 17.3 ps. The whole reroute was therefore not taken into the flow; balancing after it would route the clock trunk again with other wires held, which is where the marker came from.

Top: clock slew
---------------

The seven clock pins over 60 ps hang on the leaf ``clkbuf_1_1_0_core_clk_regs``, whose nine registers stand in three groups along the north edge, at x = 124 um (the core reset synchronizer), 203 um and 273 to 282 um (the register bridge, ``top_ack_reg`` and the timebase synchronizer), with a dummy load of the tree builder (``clkload1``) beside the buffer at x = 168 um. The leaf move after the tree passes over it because of the dummy load, not because of a clock gate as the record of r12 supposed, and moving it to the registers' centre would leave about 80 um of wire to each end. The leaf must be split, with a second buffer for the east group and a delay stage that keeps the two groups' arrival together. A trial that only admitted clock gates among a moved leaf's loads moved nothing new and was stopped at detailed routing.
