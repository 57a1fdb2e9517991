CI runs and build times
=======================

``.ci/run`` installs make and pip where apt-get is present, then numpy and
pytest, checks that ``yosys``, ``openroad``, ``verilator``, ``iverilog``,
``klayout``, ``signoff`` and ``sha256sum`` are installed, and runs ``make ci``.

``make ci`` empties ``build/ci``, builds there and runs its independent steps
side by side, up to six at once (``CI_JOBS``). Its steps are the unit benches,
the model tests, the sign-off function checks (lock, design, bench, coverage,
mutants), the formal proofs, synthesis and the flow through placement without
timing, the floorplan and scan check, the IR feed-point check, each with its
fault run, and the early, crossings and structure checks on the placed
database. Its placement is not timing-driven (``TIMING_DRIVEN=0``), since CI
judges constraints, macros, supplies and scan chains, not timing. The setting
is written into the checksums of the two stages, so a CI database is never
taken for a release one.

Times of make ci
----------------

CI runs every step, the formal proofs included, in about 5 to 10 minutes, and
fails when a step fails. Every run below passed every step. At 1cd1e01 the
floorplan check failed in CI on the spare cells (a repair buffer 384 um from a
group, and a scan_en tree deeper than the check followed), which 7e634d2
mended. At 08636bb the IR feed-point check failed, because the committed
feed points were those of the previous die, and c6fcaf0 renewed them for
route-17's die.

.. list-table::
   :header-rows: 1

   * - Commit
     - Time (s)
     - Conditions
   * - 3b3d830
     - 323
     -
   * - cb3fb91
     - 376
     -
   * - 77dea7e
     - 388
     -
   * - eb67204
     - 394
     - the commit that runs the flow's make with ``-j1`` (``ci-synth-1.rst``)
   * - 3a31b4d
     - 504
     - at low priority beside a layout run
   * - 9f7d67c
     - 367
     -
   * - 111bf72
     - 416
     - at low priority beside a layout run
   * - 98316f4
     - 601
     -
   * - 8dd381b
     - 443
     -
   * - 76b985f
     - 359
     - from a clean clone with an empty ``HOME``
   * - 7e634d2
     - 802
     - from a clean clone with an empty ``HOME``, at low priority beside a layout run; ECO function checks added
   * - 6d4244e
     - 448
     - from a clean clone with an empty ``HOME``, beside the end of a sign-off run
   * - 5f88e6b
     - 379
     - from a clean clone with an empty ``HOME``
   * - e178874
     - 681
     - from a clean clone with an empty ``HOME``, beside a sign-off run
   * - 916f98a
     - 468
     - from a clean clone with an empty ``HOME``, with the proof of control mutant 108
   * - 61bccec
     - 876
     - from a clean clone with an empty ``HOME``, beside a layout run in detailed routing, with the two restart sweeps
   * - e733727
     - 801
     - from a clean clone with an empty ``HOME``, release 1.6's record; the commits after it change documents only
   * - cfda7c2
     - 722
     - from a clean clone with an empty ``HOME``, after the Integration document and plan of release 1.6
   * - 6ed8926
     - 808
     - from a clean clone with an empty ``HOME``, after the interface specification's restart sentences (documents and run records only after cfda7c2)

``make ci`` failed in synthesis at 92d7249 and 83ba84b (``mem_dump.py`` could
not parse ``mem.json``). Under ``make ci``'s job slots the flow's make ran
Yosys twice at once in one results folder. The flow's make now runs with
``-j1`` (``ci-synth-1.rst``).

Layout build times
------------------

The layout stages run with 8 OpenROAD threads. The layout of route-14 took 4
hours to the hand-off views, of which 51 minutes of global placement, 75 of
detailed routing and 37 of the clock gate drivers, and ``make signoff`` on
that build took 68 minutes, of which 40 were the sign-off command's
(``route-14.rst``).
