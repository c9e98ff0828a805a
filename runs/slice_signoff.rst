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

Slice run I
-----------

``signoff run signoff/ocm_slice.toml --record -j 5`` on slice run I (the scrub interval fix,
the trunk measures of run H and the stage after routing), from commit 053dde9, ended
SIGNOFF FAIL after 36 minutes on one miss that the pending list did not hold. With that
miss entered as ``ocm_slice:slack`` in ``signoff/pending``, the same command with ``-j 4``
(48 minutes) ended::

    OPEN  slack        30 of 36 items passed, 1138 s
            fail hold/func/TT: -0.005019 ns (at least 0), scan_in[8] to u_input.in_data[170]$_DFF_P_/SI; 1 of 26425 endpoints miss, by 0.005019 ns in all
    PASS  electrical   13 of 13 items passed, 1133 s
    PASS  routing      6 of 6 items passed, 1625 s
    PASS  ir           2 of 2 items passed, 1724 s
    PASS  gatesim      22 of 22 items passed, 2211 s
    PASS  drc          3 of 3 items passed, 2808 s
    PASS  mutants      2 of 2 items passed, 2890 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF OPEN ocm_slice (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The recorded figures (``runs/signoff.csv``): setup +12.2 ps, hold -5.0 ps, 134.4 mW,
47,747 synthesized cells, die 39,020 um2. The miss is one path, ``scan_in[8]`` into the
first flop of its chain, short by 1.6 ps at SS, 5.0 ps at TT and 3.6 ps at FF (5 ends at FF,
7.0 ps in all), in both modes. The port budget counts from the mean clock arrival
(161 ps at TT on this path) and the flop is clocked 32 ps later. The flow repairs hold at
SS and FF only and read +5.0 ps there, with three hold buffers on the path.

A probe in a build folder of its own put one HB2xp67 delay cell behind each scan input
(``set scan_port_delay_cells {HB2xp67_ASAP7_75t_L}`` in the slice's settings,
``flow/scan_port_delay.tcl``) and ran ``--only`` the placement, structure, parasitics,
electrical, corners and slack checks on the result: setup +11.3 ps and hold +0.2 ps, every
item passing. Three HB4xp67 cells, as at the top, cost setup on the same path (-93.4 ps in
the flow). The change alters the slice's timing views and so the top's layout, whose
sign-off was already running on run I's views, so it was not made on this layout; with a
hold margin of 0.2 ps it would also want a margin at TT in the flow's repair.

Slice run J: the release build
------------------------------

``make signoff THREADS=8`` in a clean clone of commit dde2130 (``runs/release.rst``) built
slice run J (``runs/slice_layout.rst``) and ran ``signoff run signoff/ocm_slice.toml
--record -j 8``, which took 24 minutes and ended::

    PASS  slack        36 of 36 items passed, 371 s
    PASS  lvs          7 of 7 items passed, 436 s
    PASS  routing      6 of 6 items passed, 853 s
    PASS  clocks       10 of 10 items passed, 926 s
    PASS  gatesim      22 of 22 items passed, 1060 s
    PASS  ir           2 of 2 items passed, 1154 s
    PASS  drc          3 of 3 items passed, 1454 s
            note: the deck ran on 84 of the die's 420 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1458 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ocm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The recorded figures (``runs/signoff.csv``): setup +16.2 ps, hold +11.2 ps, 134.75 mW,
47,747 synthesized cells, cell area 11,190 um2, die 39,020 um2. The hold of
``scan_in[8]`` that kept run I open is repaired in the stage after routing, whose port
reference is now the register nearest the extracted mean clock arrival.
