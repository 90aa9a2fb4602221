Runs
====

One row per run that decided something. Slack is at SS with the functional
constraints unless the record says otherwise. Area is standard-cell area. A
dash is a figure the run did not reach.

=================  ==========  ===============  ========  ========  =========  ========  =====  ==========  =======  ======================
Run                Commit      Stage reached    WNS (ps)  TNS (ns)  Hold (ps)  Overflow  DRC    Area (um2)  Cells    Record
=================  ==========  ===============  ========  ========  =========  ========  =====  ==========  =======  ======================
synth-lanes-8      b36e49b     synthesis        -590      -1479     -          -         -      17,929      57,101   ``synth_lanes.rst``
synth-lanes-6      b36e49b     synthesis        -739      -1208     -          -         -      17,312      53,206   ``synth_lanes.rst``
place-8-medium     1d308a7     detailed place   -27       -1.11     -          -         -      19,748      62,696   ``place_first.rst``
place-6-high       609ae13     detailed place   +10.9     0         -          -         -      18,975      56,820   ``place_first.rst``
route-first        ce8bb2d     routed, GDS      +26.6     0         +5.3       3         0      10,642      63,878   ``route_first.rst``
=================  ==========  ===============  ========  ========  =========  ========  =====  ==========  =======  ======================

Synthesis slacks are the synthesis tool's estimate before repair; placement
slacks are after repair, with placement parasitics and ideal clocks. Routed
slacks are sign-off's, with extracted parasitics and propagated clocks, hold
at FF. Area is the Liberty cell area for synthesis rows, the layout's design
area with the 22 macros (8,730 um2 of them) for placement rows, and the
layout database's standard-cell area from the route run on.
