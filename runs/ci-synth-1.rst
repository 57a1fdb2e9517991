ci-synth-1: two Yosys runs in one results folder under make ci
===============================================================

``make ci`` failed twice in synthesis, at 92d7249 and at 83ba84b, each time
in the flow's ``mem_dump.py``, which could not parse the ``mem.json`` that
Yosys had written a moment before (at 83ba84b: ``Expecting ',' delimiter:
line 21601 column 218 (char 665083)``, after 8.8 s of ``synth.tcl``). The
file parsed afterwards, and ``make signoff``, which runs serially, never met
it.

Cause
-----

The flow's make writes ``1_2_yosys.v`` and ``1_2_yosys.sdc`` by one rule
that names both targets without grouping them (``a b: prerequisite``, not
``a b &: prerequisite``), and ``1_synth.odb`` needs both. GNU make then runs
the recipe once for each target when it may run two jobs at once. The
project's ``synth`` target calls the flow's make through ``$(MAKE)``, so the
flow's make took a share of ``make ci``'s ``-j6`` job slots, started
``synth.tcl`` twice in the same results folder, and one run read
``mem.json`` while the other was rewriting it.

Seen here on the design's RTL (``flow_make_j2.txt``): the flow's make,
called directly with ``-j2 synth`` in an empty work folder, started
``synth.tcl`` twice (log lines 48 and 49), and two ``yosys`` processes on
``synth.tcl`` were running at the same moment by the process list; the run
was stopped there.

Change
------

The project's ``Makefile`` calls the flow's make with ``-j1``, so that it
runs serially whatever job slots the calling make has. Yosys keeps its own
thread count (``SYNTH_THREADS``).

Seen after the change (``project_make_j6.txt``): ``make -j6 synth`` into an
empty build folder printed ``-j1 forced in submake: resetting jobserver
mode``, started ``synth.tcl`` once and ended with exit 0 in 84 s. Its
netlist equals the release build's ``synth.v`` (run route-12) line for line
once the source paths of the two checkouts in the ``src`` attributes are
made equal. The release flow is not changed: ``make signoff`` already ran the
flow's make serially, and the synthesis fingerprint does not read the
``Makefile``, so no stage of a release build reruns.

What was not done: the failure itself (the parse error) was not reproduced,
since it needs the two runs to meet at the moment that one writes and the
other reads; the record shows the two runs, not the torn file.
