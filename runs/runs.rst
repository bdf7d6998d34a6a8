Runs
====

Each row is one run of the flow or of the sign-off command that decided
something. Times are in ns at the slow corner for setup and the fast corner for
hold. Area is the standard-cell area in um2 (Liberty area, macros excluded).
The record of each run is under ``runs/records``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
   * - 01 table size
     - ``20a001c``
     - synthesis
     - not timed
     -
     -
     -
     -
     -
     - 595,696 (32 entries)
   * - 02 first placement
     - ``20a001c``
     - detailed placement
     - +0.532
     - 0
     - -0.389
     - not routed
     - not routed
     - 595,696 (32 entries)
