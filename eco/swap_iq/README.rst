swap_iq ECO
===========

These files made ``CONTROL.swap_iq`` in metal alone on the spare cells of
release 1.4's routed database: the patches to the RTL, reference model and
testbench, the make rules (``eco.mk``), the edit, routing and final scripts
(``flow/``), the wire report (``scripts/``) and the sign-off configuration
(``pcal_swap_iq.toml``).

The sources now hold ``CONTROL.swap_iq`` themselves and the block is laid
out again, so the build and CI no longer use these files. They run at commit
b40d4d6, where ``eco.mk`` was included by the Makefile and the scripts lay in
``flow/``, ``scripts/`` and ``signoff/`` (``make eco-source``, ``eco-layout``,
``eco-report`` and ``signoff-eco``). The patches do not apply to the sources
of later commits.
