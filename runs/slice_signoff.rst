Slice sign-off
==============

``signoff run signoff/ocm_slice.toml --record`` on the layout of commit 9c80780 (slice runs
F and G, identical figures), 27 minutes. The verdict is SIGNOFF PASS. Excerpt of the
printed report::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 68 s
    PASS  size         2 of 2 items passed, 69 s
    PASS  design       14 of 14 items passed, 69 s
    PASS  structure    6 of 6 items passed, 107 s
    PASS  bench        13 of 13 items passed, 131 s
    PASS  coverage     3 of 3 items passed, 131 s
    PASS  grid         7 of 7 items passed, 159 s
    PASS  macros       11 of 11 items passed, 179 s
    PASS  crossings    2 of 2 items passed, 237 s
    PASS  equiv        6 of 6 items passed, 285 s
    PASS  parasitics   3 of 3 items passed, 535 s
    PASS  electrical   13 of 13 items passed, 536 s
    PASS  slack        36 of 36 items passed, 547 s
    PASS  corners      11 of 11 items passed, 548 s
    PASS  lvs          7 of 7 items passed, 590 s
    PASS  rtl          7 of 7 items passed, 691 s
    PASS  gatesim      20 of 20 items passed, 853 s
    PASS  power        3 of 3 items passed, 1122 s
    PASS  routing      6 of 6 items passed, 1297 s
    PASS  ir           2 of 2 items passed, 1522 s
    PASS  mutants      2 of 2 items passed, 1527 s
    PASS  drc          3 of 3 items passed, 1544 s
    PASS  exceptions   3 of 3 items passed, 1634 s
    PASS  clocks       10 of 10 items passed, 1636 s
    PASS  constrained  19 of 19 items passed, 1636 s
    PASS  sdc          22 of 22 items passed, 1637 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ocm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures from the report:

.. csv-table::
   :header: "Figure", "Value", "Limit"

   "setup slack, every mode and corner", "+8.8 ps", "at least 0"
   "hold slack", "+3.6 ps", "at least 0"
   "static IR drop", "0.588%", "0.6% (the slice's share of 3%)"
   "clock-pin slew at TT", "32.2 ps", "60 ps"
   "clock skew", "28.8 ps", "60 ps"
   "clock latency", "238 ps", "about 300 ps planned for the slice"
   "port-register skew to the mean arrival", "13.1 ps", "35.7 ps (5% of the period)"
   "utilization", "62.31%", "62%"
   "placed cells", "80,232", ""
   "router and DRC violations", "0 and 0", "0 (50,069 markers in rule classes that stock ASAP7 blocks also break)"
   "power", "135.1 mW", ""

The margins are thin: setup +8.8 ps (the flow reads +18.5 ps), hold +3.6 ps, and the VSS
drop 0.012 points under its share. The flat timing across the hierarchy has not been run
yet, and the top may read hold inside the slice a few picoseconds worse.
