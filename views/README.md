# Hand-off views

These files are generated, not written by hand. `make views` writes them from
the final database into `build/pcal/handoff/` (`flow/handoff_abstract.tcl` and
`scripts/abstract_lef.py` for the abstract, `flow/timing_model.tcl` and
`scripts/merge_timing_model.py` for the timing models), and `make views-commit`
copies them here. The sign-off `rebuilt` check holds them equal to the ones
just built. The copies here come from run route-16, the layout of 6945741: its stages up to
detailed routing are those of run route-15 (977c70b, built from a clean checkout
with an empty `build/`), whose inputs did not change, and its stages from the
repair on the routed database onward ran at 6945741. The abstract is the same as
route-14's.

| File | Contents |
|---|---|
| `pcal.lef` | abstract: outline, signal pins, obstructions on li1 to met4, met5 supply straps as VPWR and VGND pins |
| `pcal_ss.lib`, `pcal_tt.lib`, `pcal_ff.lib` | timing models at ss, tt and ff |
