40 and 41: base revision 15, stopped trials
===========================================

``make signoff LEVELS=helena_vce`` (run 40) and ``make signoff
LEVELS=helena_vce_sp`` (run 41), side by side at the default thread count
from clean checkouts of ``b4f3614``, base revision 15's RTL with the bench's
first cases for its four faults. Both took their level to GDS and built the
views, whose checks passed, and the sign-off command passed every check that
it reached in the first 30 minutes (run 40: lock, design, size, structure,
equiv, crossings, placement, antenna, power; run 41: lock, design, size,
structure, equiv, placement, antenna, crossings). Both were stopped then,
without a verdict, because a new case of the bench, for a survivor of the
mutant check, was to land first, so that the runs of record would hold the
final bench (runs 42 and 43). The RTL did not change after ``b4f3614``, and
runs 42 and 43 took the same flow to GDS.
