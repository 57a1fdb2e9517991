power-sources-1: IR feed points from the floorplan database
===========================================================

The ``[power] sources`` table of ``signoff/pcal.toml`` had been printed from
the route-3 outline: the east end of every strap at x = 2839.70 um, and 64
``VPWR`` straps, where the release outline is 2882.82 x 1800.64 um with 65
straps of each net. The IR check therefore fed the grid 43 um inside the east
edge and left the northmost ``VPWR`` strap (y = 1778.88 um) unfed.

The table is now written from a layout database by ``flow/power_sources.tcl``
and put into ``signoff/pcal.toml`` between two marker lines by
``scripts/power_sources.py update`` (``make power-sources-update``). The
``check`` action compares the committed table with the one written from the
database, point by point; ``make signoff`` runs it on the floorplan database
and CI on its placed database, each followed by a fault run on a copy with a
stale table (``tests/faults/stale_power_sources.py``), which must fail.

Written from route-11's floorplan database (``build/pcal/2_floorplan.odb`` of
that run): 65 straps of each net, 130 feed points each, west ends at
x = 0.80 um and east ends at x = 2882.02 um.

The check against the table as committed before (``stale_table_check.txt``)
failed, as it must::

    power_sources: FAIL VPWR: 128 feed points committed, 130 in the database
    power_sources: FAIL VPWR: database point ['met5', 0.8, 1778.88] is not committed
    power_sources: FAIL VPWR: 66 points missing and 64 extra in all
    power_sources: FAIL VGND: 65 points missing and 65 extra in all

The sign-off ``ir`` check, run alone (``signoff run signoff/pcal.toml --only
ir``) on route-11's final database with the new table (``ir_rerun.txt``):

=======================  ==========================  ==========================
Rail                     route-11, old table         route-11, new table
=======================  ==========================  ==========================
``VPWR`` worst drop      7.86 mV (0.44%)             8.10 mV (0.45%)
``VGND`` worst drop      7.74 mV (0.43%)             8.02 mV (0.45%)
=======================  ==========================  ==========================

Both stay inside the block's 1% (18 mV) share of the 3% limit. The drop is
0.24 to 0.28 mV larger. The release run route-12, whose layout equals
route-11's and whose ``ir`` check ran with the activity of its full run, gives
the same 8.10 and 8.02 mV (``route-12.rst``), so the change comes with the
feed points and not with the activity; the average current in the IR log
moved with them (3.03e-05 A on ``VPWR``, against 2.96e-05 A in route-11). Why
feeding at the die edge and the northmost strap raises the drop was not
looked into.
