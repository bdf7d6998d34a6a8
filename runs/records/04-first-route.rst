04 first routed layout
======================

The first layout through every stage to GDS, on commit ``21c775b`` with the
clock tree, routing, finish and GDS stages added to the working tree. It was
judged by ``signoff run --only slack,electrical,clocks,placement,macros,grid,routing,antenna``.

Global routing used capacity cuts of 0.65 on Metal2, 0.5 on Metal3 and 0.15 on
Metal4 and Metal5. It ended with 23 gcell edges one track over the cut
capacity, all with free tracks, and the detailed route ended with no marker
after five passes (480, 43, 14, 12, 12, then 0). The router mended 122
antenna violations with 124 jumpers and one diode, and ``check_antennas``
found none. Detailed routing took under a minute on 8 threads.

The first timing after extraction in the finish stage showed a hold slack of
-0.529 ns at the slow corner, 109 ns in all, at the buffer macros' inputs. The
router had warned that the timer had no parasitics for the wires
(``STA-9772``): ``extract_parasitics`` hands its result to the timer only with
``-for_timing``, so the macro inputs were timed with no wire delay. With that
option the same layout read +0.064 ns of hold, which the SPEF read back in a
fresh session confirmed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Finish stage, first
     - Finish stage, ``-for_timing``
     - Sign-off
   * - setup slack (ns)
     - +1.084
     - +1.087
     - +1.089
   * - hold slack (ns)
     - -0.529
     - +0.064
     - +0.028 (fast corner)
   * - router markers
     - 0
     - 0
     - 0

All eight groups passed (placement, antenna, grid, electrical, slack, routing,
macros, clocks). The sign-off read a core clock skew of 0.147 ns and a clock
slew of at most 52 ps at the typical corner. Standard-cell area was
713,123 um2. The routing check notes that the router's checker skips some
``LEF58_ENCLOSURE`` rules of the LEF, so those are left to the deck's DRC.
