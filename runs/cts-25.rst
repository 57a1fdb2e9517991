cts-25: cts-24 with the latest registers sped up
================================================

This attempt is cts-24 with one more step at the end of the tree stage
(``clock_tree.diff``): a last-level cell of the register tree (one that drives
leaf buffers only) behind which a register arrives over 0.2 ns after the mean
of the free registers drives half of its leaves, and a copy of it beside them
the other half. It was meant to speed the latest registers rather than delay
the early ones.

It found nothing to split::

    clock_tree: 0 last-level cells with a register over 4.258 ns split

The latest free register is 0.171 ns after the mean (merged mode, 4.229 against
4.058 ns), so the tail of the distribution is short, and the database after the
repair stage is byte-equal to cts-24's. In ``shift`` at the tree stage the core
registers arrive 3.049 to 3.457 ns after ``scan_clk``, with a mean of 3.275 ns:
the mean alone is 0.275 ns over the 3.0 ns limit, so no step that only speeds
the latest registers can meet it. The figures are cts-24's; the paths and the
target check are in this folder.
