First global routing
====================

The first global route on the recomputed outline overflowed by 2,913 tracks
on 2,146 edges, mostly vertical, around lane 2 and in the two 99 um gaps.
The placer had filled both gaps with cells at the density of the lane
channels, while the gaps also carry the residual broadcast, the update
engine's links to ``est0`` and ``est1`` and the shared lane read bus.

A lower overall placement density alone made it worse (342 edges at the
next try). The fix capped the placement density of both gaps at 40% and
eased the capacity held back on Metal2 and Metal3 (adjustments of 0.35 and
0.45).

================================  ==========  ==========
Figure                            Before      After
================================  ==========  ==========
overflow over adjusted capacity   2,913       25 tracks on 24 edges
tightest edge                                 107%
detailed-route violations         not run     0
antenna violations after repair   not run     0
================================  ==========  ==========

The remaining 24 edges are over the reduced capacity that the router keeps
in reserve, with free physical tracks, and detailed routing ended clean.
