r01: synthesis sizing of the hub
================================

The first synthesis of every level was counted against the plan's estimates, and ``DESKEW_DEPTH`` was then set within its accepted range of 16 to 48 to bring the hub nearest its 19,000-cell estimate. Counts are from the flow's own synthesis (``make LEVEL-synth``), which maps to the SS libraries with the LVT, RVT and SLVT mix and leaf clock gating.

.. list-table::
   :header-rows: 1

   * - level
     - ``DESKEW_DEPTH``
     - cells
     - flops
     - clock gates
     - estimate
   * - hub
     - 32
     - 12,479
     - 4,152
     - 189
     - 19,000
   * - hub
     - 48
     - 15,501
     - 5,248
     - 253
     - 19,000
   * - lane
     -
     - 16,244
     - 2,748
     - 78
     - 19,000
   * - top
     -
     - 5,108
     - 1,855
     - 35
     - 9,000

``DESKEW_DEPTH`` was set to 48, the largest accepted value and the one nearest the estimate. The tolerated skew becomes 47 symbols. The hub is still 18% under its estimate, because the leaf clock gates of synthesis fold most register enables into 253 ICGs instead of multiplexers. The lane is 15% under and the top 43% under its estimate for the same reason, and because the top's readout buffer and register bridge are smaller than planned. No level was padded and no function was cut.

The hub's outline grows from the planned 34 um to about 43 um in width at its 52% starting utilization, and the die from 270 to about 280 um.
