====
Runs
====

Setup and hold figures are per clock at the slow corner (SS). A figure that a run did not produce is marked missing.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - clk setup WNS / TNS / endpoints
     - reg_clk setup WNS / TNS / endpoints
     - Hold WNS
     - Overflow
     - DRC
     - Cell area
   * - trial-l16-place
     - detailed placement failed (DPL-0036)
     - -2,250 ps in global placement, TNS missing, endpoints missing
     - missing
     - missing
     - missing
     - missing
     - 14,610 um² (47%)
   * - trial-l12-place
     - detailed placement
     - -924.9 ps / -4,719 ns / missing
     - missing
     - missing
     - missing
     - missing
     - 13,470 um² (47%)
