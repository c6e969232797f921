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
   * - place-scan-en-case
     - detailed placement, no setup repair
     - -785.1 ps / -673.3 ns / 3,751
     - missing
     - missing
     - missing
     - missing
     - 13,366 um² (47%)
   * - place-rtl-1
     - detailed placement, no setup repair
     - -406.2 ps / -143.6 ns / missing
     - missing
     - missing
     - missing
     - missing
     - 13,084 um² (46%)
   * - place-rtl-2
     - detailed placement with setup repair
     - +0.9 ps / 0 / 0 (-288.2 ps / -110.4 ns before repair)
     - at least +0.9 ps (worst of both clocks)
     - missing
     - missing
     - missing
     - 13,094 um² (46%)
