Runs
====

One row per run that decided something. Slack is at SS with the functional
constraints unless the record says otherwise. A dash is a figure the run did
not reach.

=====================  ==========  ================  ========  ===========  =========  ========  =====  ==============  ======================
Run                    Commit      Stage reached     WNS (ps)  TNS (ns)     Hold (ps)  Overflow  DRC    Area (um2)      Record
=====================  ==========  ================  ========  ===========  =========  ========  =====  ==============  ======================
synth-lanes-8          b36e49b     synthesis         -590      -1479        -          -         -      17,929 cells    ``synth_lanes.rst``
synth-lanes-6          b36e49b     synthesis         -739      -1208        -          -         -      17,312 cells    ``synth_lanes.rst``
=====================  ==========  ================  ========  ===========  =========  ========  =====  ==============  ======================
