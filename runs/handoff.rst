Hand-off views
==============

First build of the hand-off views and the grade reports, with the targets of
commits cb25cfe to 0b33ca4, on copies of two routed layouts: the slice of
commit 9c80780 (slice run G) and top run 35 (the flow of b9a9d45, the floorplan
before the cross-shaped spine). The views therefore show the earlier top
floorplan and are not for integration. They test the targets.

Command, on 2 threads::

    make THREADS=2 -o build/ocm_slice/layout/final.sums \
      -o build/ocm_top/layout/final.sums -o flow/gds.py handoff

Without the three ``-o`` options make would have rebuilt both layouts from
the floorplan. The stamps of the copied slice hold the sums of older
``flow/setup.tcl``, ``tools/tools.mk`` and stage scripts, and those of the
top name its databases by the absolute path of the folder it was built in
and hold another sum of ``flow/ocm_top/settings.tcl`` than the one of
b9a9d45. The copied GDS files are older by date than ``flow/gds.py``. The
options keep the final databases and the GDS as they were.

The build took 6 min 41 s and 2.0 GB at most. It ran the three abstract
runs of each level, one extraction run a level, 8 grade runs and the flat
timing. A second ``make ... ocm_slice-handoff ocm_top-handoff``
took 1.5 s and ran nothing. After the reports were sorted by slack,
``make ... grade-reports`` alone took 2 min 47 s.

Results
-------

The slice's LEF and its three Liberty views came out byte for byte as those
of slice run G, which the top's flow read. The top's LEF has every occupied
layer blocked and its M6 blockage cut along 46 bands, 23 in each row of
slices::

    abstract: 46 M6 bands opened, 46 band cuts in the M6 blockage

Each corner's Liberty view has its own delays. The clock-to-output of
``noc0_rsp_valid`` at the smallest load is 614.0 ps at SS, 450.7 ps at TT and
361.1 ps at FF, insertion delay included. The SPEF written again from each
final database equals the flow's ``final.spef`` but for a few coupling values
in the sixth digit, and the three corners' files are identical, since the
kit's rules hold one model.

Grade reports, from ``build/handoff/timing/summary.txt``:

.. csv-table::
   :header: "Level", "Corner", "Mode", "Setup ps", "Hold ps", "Pins over the slew limit"
   :widths: 16, 10, 10, 18, 18, 28

   "slice", "SS", "func", "+19.5", "+19.3", "0"
   "slice", "SS", "shift", "+4,105.5", "+19.3", "0"
   "slice", "FF", "func", "+125.8", "+4.0", "0"
   "slice", "FF", "shift", "+4,211.8", "+4.0", "0"
   "top", "SS", "func", "-64.5, 121 ends", "+2.9", "299"
   "top", "SS", "shift", "+448.9", "+2.9", "299"
   "top", "FF", "func", "+111.3", "-11.9, 1 end", "13"
   "top", "FF", "shift", "+560.4", "-11.9, 1 end", "13"
   "top, flat", "SS", "func", "-61.1, 129 ends", "-1.8, 1 end", ""
   "top, flat", "FF", "func", "+114.8", "-16.9, 52 ends", ""

The top's worst setup path is the ``noc3_rsp_ready`` input into the response
path's group read select copies, and its worst hold the ``noc1_req_data[98]``
input into its port register, the paths that the sign-off of run 35 reported
(-75.0 ps and -5.7 ps there). The worst slew is 135.6 ps at the input of a
NoC pin buffer at the end of a climb over a south slice. The flat figures
equal those recorded for run 35. Every top report marks the slices' timing
views and the log macros' typical views as estimates, and every slice report
the typical views of its twelve macros.

Planted faults
--------------

Each guard was seen to fail once on a bad input:

.. csv-table::
   :header: "Fault", "Outcome"
   :widths: 45, 55

   "the slice's functional SDC without its grade line (``grade_missing`` in ``make check-faults``)", "FAIL grade, the constraints do not read the grade (4.5 s)"
   "top run 35 with its M6 band blockages removed, abstract at SS", "the abstract stops: no M6 band blockage"
   "top run 35 with a band blockage over the height of the M6 pin ``apb_paddr[11]``", "the abstract stops: 1 M6 pin inside reserved bands"

The last two were planted by hand in scratch copies, which are not kept.

Not run
-------

The whole ``make check-faults`` was not run, only its new fault. The GDS merge
was not run again. The TT corner has views and SPEF but no grade report, since
the grade is judged at SS and FF.

Views of slice run I and top run 48
-----------------------------------

``make handoff THREADS=2`` in the build folder of the final layouts built every view of both
levels in 4 minutes 52 seconds (``build/handoff/``: GDS, DEF, LEF, Liberty and SPEF at SS,
TT and FF, netlist, and the SDC of each mode) and passed its grade reports
(``build/handoff/timing/summary.txt``):

.. csv-table::
   :header: "Level", "Corner, mode", "Setup", "Hold", "Transition misses"
   :widths: 10, 14, 12, 20, 12

   "slice", "SS func", "+12.7 ps", "+12.8 ps", "0"
   "slice", "FF func", "+142.0 ps", "-1.7 ps (3 ends, -3.7 ps in all)", "0"
   "top", "SS func", "+19.6 ps", "+26.1 ps", "0"
   "top", "FF func", "+176.6 ps", "+6.7 ps", "0"

Shift mode reads the same hold figures. The slice's three hold misses at FF are inputs into
their first flops: ``scan_in[8]``, whose miss the sign-off also finds (``ocm_slice:slack``),
and ``req_data[248]`` and ``req_data[126]``, which the sign-off's port budgets pass. The
report times the ports from the constraints' input delays as written, the sign-off from
the mean clock arrival, and both are estimates where they touch the typical-only macro
views or, at the top, the slice's timing views.

Views of slice run J and top run 51, release 1.0
------------------------------------------------

``make signoff THREADS=8`` from a clean clone of the release commit built every view of
both levels at its end (``runs/release.rst``), from the layouts that both whole sign-offs
had just passed, and its grade reports. The figures of the grade reports, as read again
with the SDC after the SPEF, are in ``runs/release.rst``: every setup and hold figure is
positive at SS and FF in both modes at both levels and across them; the top's final
extraction holds 4 data pins over 90 ps by at most 1.5 ps at SS, which the sign-off's
electrical check, on its own extraction, passes.
