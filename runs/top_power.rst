Top supply grid and drop
========================

The sign-off of top run 19 (``runs/top_signoff.rst``) read 13.4% of static drop on VDD and
16.3% on VSS against the top's 2.4%, the worst at the four slices. This record gives the
analysis behind the two changes that answer it, both first built in top run 25.

Probe
-----

``scripts/ir_probe.tcl`` is a design probe, not a sign-off check. It reads a layout DEF in
OpenROAD with its views, sets each instance's power from a table, feeds one net at the bump
points that ``scripts/bump_sources.py`` also writes (one bump a rail every 50 um along an M9
strap, four points across its pad), with the kit's sheet resistances, and reports the worst
drop. Each row below ran it on run 19's final DEF (``build/ocm_top/layout/final.def`` of commit
d952a4a), with the instance powers of the sign-off of run 19 (``power/instances.tsv``) and
135.1 mW for each slice, the figure that sign-off gave them.

.. csv-table::
   :header: "Case", "Slice pins", "M8 and M9 straps", "VDD drop", "VSS drop", "Worst place"

   "slices alone", "one rectangle a strap", "1.6 um", "13.3%", "", "slice 0's centre"
   "slices alone", "pieces of 6.1 um", "1.6 um", "1.5%", "", ""
   "all instances", "pieces of 6.1 um", "1.6 um", "2.37%", "3.55%", "a clock buffer cluster at (289.5, 147.4) um"
   "all instances", "pieces of 6.1 um", "4.0 um (the DEF's widths edited)", "1.87%", "3.06%", "the same cluster; 27 cells over 2.4%"

The first row repeats the sign-off's figure for slice 0 (0.6076 V against its 0.6065 V). The
analysis feeds a block's current in at the middle of each of its pin rectangles. The slice's
supply pins are its M6 straps, each written as one rectangle the width of the slice, so all of
a slice's current entered the top's grid on one line down the slice's middle and ran to it
sideways through the top's straps: 13.2% at slice 0, whose middle lies 6.0 um from the nearest
VDD strap on M7, and 8.2% at slice 1, 1.5 um from one. Inside the slice the current leaves
each M6 strap through the slice's M5 straps all along it.

Changes
-------

- The slice's abstract describes each supply strap as abutting pieces of one band period
  (6.144 um), the same metal (``flow/abstract.tcl``).
- The top's M8 straps are 2.0 um wide, the rules' largest width on M8, with a strap of each
  rail every 12.5 um, and its M9 straps 4.0 um wide at the bump pitch of 50 um a rail
  (``flow/ocm_top/pdn.tcl``): 2.5 times the upper metal of run 19, as in the last row.

The sign-off of top run 29, the first layout built with both changes (``runs/top_signoff.rst``),
reads 2.21% of drop on VDD and 1.95% on VSS, within the top's 2.4%, with the bump feed
points written by ``scripts/bump_sources.py`` from its final DEF. No probe has run on that
layout.
