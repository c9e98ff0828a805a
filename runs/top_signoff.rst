Top sign-off
============


The top has been through the sign-off command once, on the layout of top run 19 (flow of commit d952a4a, RTL of cbc8b00, slice views and GDS of commit 9c80780). The configuration was ``signoff/ocm_top.toml`` of commit 0e9d855 with its ``[files]`` pointed at copies of run 19's final DEF, GDS and netlist; that copy is not committed. The run was ``signoff run ... -j 4``, the whole command with no ``--only``. It was stopped after 6,000 s while the DRC deck was on window 85 of 432, at about 20 windows an hour, so it wrote no verdict and no report.json. A second run with ``--only clocks,sdc,constrained,exceptions,levels,goals -j 3`` on the same layout followed. It was stopped after about 100 minutes, while its timing audit at SS in func mode was still running, and printed no check, so those six checks have no result either.

Every check that ended
----------------------


::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 66 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 95 s
    FAIL  structure    3 of 6 items passed, 129 s
    PASS  grid         7 of 7 items passed, 338 s
    FAIL  equiv        4 of 7 items passed, 1035 s
    PASS  placement    4 of 4 items passed, 1066 s
    FAIL  lvs          1 of 3 items passed, 1100 s
    FAIL  crossings    1 of 2 items passed, 1216 s
    FAIL  rtl          4 of 7 items passed, 2526 s
    PASS  power        4 of 4 items passed, 2593 s
    PASS  bench        16 of 16 items passed, 2634 s
    PASS  parasitics   3 of 3 items passed, 2694 s
    FAIL  electrical   6 of 13 items passed, 2695 s
    FAIL  slack        27 of 36 items passed, 2704 s
    PASS  corners      11 of 11 items passed, 2704 s
    PASS  coverage     3 of 3 items passed, 2959 s
    FAIL  ir           0 of 2 items passed, 3594 s
    PASS  macros       11 of 11 items passed, 3703 s
    PASS  routing      6 of 6 items passed, 5517 s
    PASS  gatesim      24 of 24 items passed, 5853 s

Not ended: drc (stopped), mutants, clocks, sdc, constrained, exceptions, levels, goals, faults.

Failures and what was done
--------------------------


.. csv-table::
   :header: "Check", "Report line (shortened)", "Cause", "Since"
   :widths: 10, 35, 35, 20

   "structure, equiv, rtl", "1164 combinational loops ... (_065251_, noc_spine_buffer_1303); 1164 nets with drivers that can fight ... noc0_rsp_data[0]; 1164 of 1199 outputs differ", "the floorplan moved each NoC output port to a new net and left a net with the port's name on the logic; read back from the DEF the two merged", "mended in a9fd663, not yet signed off"
   "structure", "33 unread inputs not listed under [[allow]]", "APB protection and strobes, six write data bits and the NoC byte offset, which the interface ignores", "listed in 20dd6ec"
   "lvs", "u_slice2 (ocm_slice) is not at its place in the GDS, u_slice3 ...", "the GDS merge missed the slice's LEF (relative path), so the mirrored copies were placed without their size", "mended in a9fd663"
   "crossings", "1935 crossings with no [[crossing]] entry", "no entries yet for the resets, the bridge's toggles, the held words and scan data", "listed in 20dd6ec"
   "electrical", "slew/func/SS: 3608 pins over; worst ...syndrome[6]$_DFFE_PP_/SE 0.3323 ns; slew/func/FF worst noc_pin_buffer_1263/A 0.1874 ns; port_buffers: 34 ports", "scan enable tree not repaired after placement; the climbs over the slices (140 um of least-width M7 from a BUFx6f); APB inputs without a buffer", "scan enable and port buffers in a9fd663 and 6f86946; climbs open"
   "slack", "setup/func/SS -0.12826 ns, 661 of 46458 endpoints; hold/func/FF -0.077054 ns, 572 endpoints; output_setup/func/SS -0.064268 ns", "crossbar paths and gated clock branches 170 ps apart (below)", "open"
   "ir", "drop/VDD 13.353 % (at most 2.4) at u_slice0 (151.056, 73.722); drop/VSS 16.315 % at u_slice1 (441.216, 72.261)", "the grid between the M9 bumps and the slices' M6 pins and the spine's rails (below)", "open"

The slack figures agree with the flow's final report of run 19 (-133.9 ps setup at SS, -80.8 ps hold at FF) within 6 ps.

IR drop
~~~~~~~


The power check used the bump feed points of ``scripts/bump_sources.py`` (84 VDD and 72 VSS bumps, four points each) and each slice at its own run's 135.1 mW. In ``ir/VDD.voltage.csv`` the drop at the top's own cells is 0.3 to 1.7% in the north rows, 2 to 4% in the spine and up to 7.8% in the south margin near x = 100 to 200 um; the worst points are at the slices, where their current enters the top's grid. The top's grid has no drop analysis of its own before this run, and its M7 straps over the slices (0.544 um at a 12.3 um pitch) and the south margin's rails are the first suspects. The grid is unchanged since.

The project's own checks on run 19
----------------------------------


Run by hand on the run 19 copies with the scripts of commit ea06d11 (``build/checks_r19``):

::

    FAIL flat_setup_ss_func worst -133.9 ps, total -24417.6 ps, 878 ends miss
    FAIL flat_hold_ss_func  worst -53.9 ps, total -762.5 ps, 70 ends miss
    FAIL flat_setup_ss_shift worst -88.9 ps, total -373.4 ps, 21 ends miss
    FAIL flat_hold_ss_shift worst -59.5 ps, total -849.9 ps, 72 ends miss
    PASS flat_setup_ff_func worst 72.3 ps
    FAIL flat_hold_ff_func  worst -80.8 ps, total -11152.5 ps, 736 ends miss
    PASS flat_setup_ff_shift worst 250.2 ps
    FAIL flat_hold_ff_shift worst -80.8 ps, total -11242.1 ps, 738 ends miss
    FAIL skew_clk      SS: 176.2 ps over 72744 sinks, 443.3 at u_slice0/...corrected[191] to 619.5 at u_response.g_port[0].g_entry[0].data[100] (at most 120)
    PASS insertion_clk SS: 619.5 ps (at most 650)
    PASS skew_u_slice0 SS clk: 27.1 ps over 12579 sinks (at most 60)    (the same in each slice)
    PASS skew_pclk     SS: 13.1 ps over 87 sinks
    FAIL skew_clk      TT: 153.9 ps;  FAIL skew_clk FF: 141.2 ps
    PASS trunk_routed  779 of 779 trunk nets routed
    FAIL trunk_layers  57971.5 um of trunk wire, 3625.1 um below M5, 2373.7 um of it beyond 1.5 um of a pin
    PASS m6_tracks     0 shapes on 1472 reserved M6 tracks in 46 bands
    FAIL clock_slew    SS func: worst 192.0 ps at clkbuf_leaf_6__023871_/A (at most 60), 230 pins over
    FAIL clock_slew    TT func: worst 183.2 ps, 135 pins over
    FAIL clock_slew    FF func: worst 180.2 ps, 119 pins over      (shift mode the same at each corner)
    PASS scan_shift    56 of 56 chains, top and slice netlists (chain 54: 1496 flops)
    PASS reset_x       ocm_top: no control output unknown in 600 clk cycles after each reset (rst_n 40 clk, presetn 5 pclk)

No failing path of the flat timing ends inside a slice in func mode; in shift, 7 to 9 of the 30 worst setup ends at each corner do. The cross-level skew and the clock slew come from the same cause as the hold misses: the trunks of the wide clock gates run up to 160 um along the spine at the least width, which the router keeps on M5 to M7.

Sign-off of top run 29, partial
-------------------------------


Top run 29 is the first top layout of the committed flow with no router violation and no
unrouted net (``runs/top_layout.rst``; the flow of commit 23b8132, RTL of cbc8b00, the slice's
final database and GDS with its abstract rewritten by the flow of commit d8b4058). Its
sign-off ran from the committed configuration, with the bump feed points of run 29's final
DEF (commit 72b087e), as

::

    signoff run signoff/ocm_top.toml --only size,structure,equiv,rtl,crossings,placement,macros,
        grid,antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,
        exceptions,levels,goals --out build/signoff/ocm_top_r29

It left out the checks of the sources (lock, design, bench, coverage, mutants and gatesim,
which pass in CI on the frozen RTL), routing (92 minutes on run 19), drc (about 20 of 432
windows an hour on run 19), frozen, rebuilt and faults. The checks that ended:

::

    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 77 s
    PASS  placement    4 of 4 items passed, 92 s
    PASS  structure    7 of 7 items passed, 93 s
    PASS  grid         7 of 7 items passed, 237 s
    PASS  equiv        6 of 6 items passed, 242 s
    PASS  crossings    8 of 8 items passed, 256 s
    PASS  macros       11 of 11 items passed, 451 s
    PASS  parasitics   3 of 3 items passed, 789 s
    PASS  corners      11 of 11 items passed, 800 s
    PASS  rtl          7 of 7 items passed, 999 s
            note: not a full proof: 159 of 70260 compare points rest on 20000 random cycles
    PASS  lvs          7 of 7 items passed, 1032 s
    PASS  power        4 of 4 items passed, 1084 s
    FAIL  ir           2 of 3 items passed, 1394 s
            fail pending/*: nothing fails under the pending row ocm_top:ir: remove the row

The drop, in ``ir/VDD.log`` and ``ir/VSS.log``, is 2.21% (15.5 mV) on VDD and 1.95% (13.6 mV)
on VSS, within the top's 2.4%; the one failing item was the pending row of the old figure,
which has been taken off the list since. The structure, equiv, lvs and rtl checks that
failed on run 19 for faults of the flow now pass.

The run was stopped at 04:40, about 74 minutes in, to leave time for the records; its
timer had been auditing the constraints at SS in both modes (``timing/MODE/SS/audit.tsv``,
59,842 lines in func) since about 12 minutes in, and the slack, electrical, clocks, sdc,
constrained, exceptions, levels and goals checks had printed no line, so they have no
result and the run wrote no verdict. The timer's reports, written 8 minutes in
(``timing/MODE/CORNER/setup.rpt``, ``hold.rpt`` and ``max_slew.rpt``), give these worst
slacks; the slew limit of 90 ps is passed at 767 pins at SS and 307 at FF, worst 159.3 ps at
the clock buffer ``clkbuf_3_1__f__023855_/A``:

.. csv-table::
   :header: "Mode", "Corner", "Setup (ps)", "Hold (ps)"

   "func", "SS", "-66.9", "-19.0"
   "func", "TT", "+40.9", "-36.4"
   "func", "FF", "+94.5", "-50.8"
   "shift", "SS", "+43.9", "-68.5"
   "shift", "TT", "+229.5", "-56.2"
   "shift", "FF", "+331.1", "-50.8"

The worst setup path runs from the ``noc3_rsp_ready`` input into the response path's group
read select copies, the worst hold path in func from the FCU queue's prefix stamp into a
response entry, and in shift from ``scan_in[40]`` into the first flop of its chain.

Whole sign-off of top run 29, stopped in drc
--------------------------------------------

The whole command then ran on run 29's layout, from commit 25df025 (no ``--only``):

::

    signoff run signoff/ocm_top.toml -j 6 --out build/signoff/ocm_top_full29

It was stopped after 70 minutes, when the flow of runs 30 to 35 had replaced run 29's
layout, with the drc deck on window 84 of 432 (about 115 windows an hour beside the other
checks) and the timer's constraint audit at SS still running in both modes (44 minutes
in). Clocks, sdc, constrained, exceptions, levels, goals, mutants, faults and drc printed
no line, and the run wrote no verdict. The checks that ended:

::

    PASS  size         2 of 2 items passed, 68 s
    PASS  design       14 of 14 items passed, 94 s
    PASS  placement    4 of 4 items passed, 97 s
    PASS  structure    7 of 7 items passed, 110 s
    PASS  grid         7 of 7 items passed, 341 s
    PASS  crossings    8 of 8 items passed, 353 s
    PASS  equiv        6 of 6 items passed, 867 s
    PASS  bench        16 of 16 items passed, 930 s
    PASS  rtl          7 of 7 items passed, 1301 s
    PASS  parasitics   3 of 3 items passed, 1464 s
    OPEN  electrical   6 of 13 items passed, 1466 s
    OPEN  slack        29 of 36 items passed, 1474 s
    PASS  corners      11 of 11 items passed, 1475 s
    PASS  lvs          7 of 7 items passed, 1484 s
    PASS  macros       11 of 11 items passed, 2026 s
    PASS  power        4 of 4 items passed, 2590 s
    PASS  coverage     3 of 3 items passed, 3014 s
    PASS  gatesim      24 of 24 items passed, 3146 s
    PASS  ir           2 of 2 items passed, 3277 s
    FAIL  routing      6 of 7 items passed, 3486 s
            fail pending/*: nothing fails under the pending row ocm_top:routing: remove the row

Routing passed in figure: the only failed item was the pending row, which has been taken
off the list. Slack (setup -66.9 ps at SS in func, 246 ends; hold -19.0 ps at SS, -50.8 ps
at FF and -68.5 ps at SS in shift from ``scan_in[40]``) and electrical (slew over 90 ps at
766 pins at SS, worst 159.3 ps at ``clkbuf_3_1__f__023855_/A`` and 158.0 ps at the climb end
``noc_pin_buffer_2355/A``; and ``scan_in[40]`` reaching logic with no buffer) failed as the
partial run's reports had shown, and were on the pending list.

Whole sign-off of top run 35
----------------------------

Top run 35 (``runs/top_layout.rst``; the flow of commit b9a9d45, RTL of cbc8b00, the slice's
final database and GDS of slice run G) went through the whole command from commit 1e01056,
with run 35's final DEF, GDS and netlist in ``build/ocm_top/layout`` (no ``--only``):

::

    signoff run signoff/ocm_top.toml -j 12 --out build/signoff/ocm_top_full35

It ran from 06:42 to 08:46, 7,455 s, and printed a verdict:

::

    PASS  size         2 of 2 items passed, 92 s
    PASS  design       14 of 14 items passed, 99 s
    PASS  placement    4 of 4 items passed, 108 s
    PASS  structure    7 of 7 items passed, 131 s
    PASS  bench        16 of 16 items passed, 296 s
    PASS  crossings    8 of 8 items passed, 334 s
    PASS  grid         7 of 7 items passed, 335 s
    PASS  equiv        6 of 6 items passed, 991 s
    PASS  parasitics   3 of 3 items passed, 1046 s
    OPEN  electrical   7 of 13 items passed, 1048 s
    PASS  macros       11 of 11 items passed, 1063 s
    OPEN  slack        29 of 36 items passed, 1071 s
    PASS  corners      11 of 11 items passed, 1076 s
    PASS  coverage     3 of 3 items passed, 1087 s
    PASS  rtl          7 of 7 items passed, 1484 s
    PASS  gatesim      24 of 24 items passed, 1512 s
    PASS  lvs          7 of 7 items passed, 1684 s
    PASS  power        4 of 4 items passed, 1732 s
    PASS  ir           2 of 2 items passed, 2297 s
    PASS  routing      6 of 6 items passed, 2467 s
    PASS  mutants      2 of 2 items passed, 2566 s
    FAIL  drc          3 of 4 items passed, 4369 s
            fail pending/*: nothing fails under the pending row ocm_top:drc: remove the row
            note: the deck ran on 444 of the die's 2220 windows; --seed draws others
            note: 355783 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  exceptions   3 of 3 items passed, 7451 s
    FAIL  clocks       16 of 17 items passed, 7452 s
            fail pending/*: nothing fails under the pending row ocm_top:clocks: remove the row
    PASS  constrained  19 of 19 items passed, 7452 s
    PASS  sdc          23 of 23 items passed, 7455 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ocm_top: run once with --record, and commit it
    SIGNOFF FAIL ocm_top (not signed off): 25 passed; failed: drc, clocks, record; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults

This is the first sign-off of the top with every check run. DRC (258 rules on 444 windows,
the GDS held to the database) and clocks (register clock-pin slew 39.6 ps at TT, port
skew within its bounds at every corner and mode) passed in figure; each failed only on its
pending row, which no longer applied, and both rows have been taken off the list. The
record check had no figures of the top to compare with: the top had never been signed off
with ``--record``. Routing, LVS, equivalence, the RTL match, gate-level simulation,
coverage, mutants and the constraint audit (sdc, constrained, exceptions) pass. The drop
is 1.468% on VDD and 1.675% on VSS (at most 2.4%), power 637 mW at TT on the workload.

The two open checks, with their report lines shortened:

::

    fail setup/func/SS: -0.075022 ns, noc0_rsp_ready to u_response.g_port[0].group_read_select[0]$_DFFE_PP_/D;
         118 of 46690 endpoints miss, by 2.629 ns in all
    fail hold/func/SS: -0.000119 ns, noc1_req_data[98] to g_port[1].u_port_stage.input_data[98]$_DFF_P_/D; 1 of 46683
    fail hold/func/TT: -0.00294 ns, the same path; 1 endpoint
    fail hold/func/FF: -0.005729 ns, the same path; 1 endpoint
    fail hold/shift/SS, TT, FF: the same path and figures
    fail slew/func/SS: 724 pins over; worst noc_pin_buffer_1507/A 0.2094 ns (at most 0.09)
    fail slew/func/TT: 420 pins over; slew/func/FF: 276 pins over; shift alike

Setup in shift and at TT and FF passes. Against run 29's sign-off, hold went from -68.5 ps
(shift, ``scan_in[40]``) and -50.8 ps (FF) to one end at -5.7 ps, and the slew misses at the
clock trunks are gone; the setup miss is 8 ps deeper (the NoC response ready inputs into
the group read select copies, 118 ends against 246), and the climbs' ends reach 209.4 ps
where run 29's reached 158.0 ps. The timer's constraint audit took most of the run: it
went port by port, 2,624 ports at about 20 to 60 a minute, from about 15 minutes in until
124 minutes in.

Whole sign-off of top run 35 with its figures recorded
------------------------------------------------------

With the drc and clocks rows off the pending list (commit 365407c), the whole command ran
again on the same layout, with ``--record``:

::

    signoff run signoff/ocm_top.toml -j 12 --record --out build/signoff/ocm_top_full35b

It ran from 08:45 to 10:51, 7,146 s in its checks:

::

    PASS  size         2 of 2 items passed, 88 s
    PASS  placement    4 of 4 items passed, 95 s
    PASS  design       14 of 14 items passed, 100 s
    PASS  structure    7 of 7 items passed, 120 s
    PASS  bench        16 of 16 items passed, 247 s
    PASS  grid         7 of 7 items passed, 277 s
    PASS  crossings    8 of 8 items passed, 284 s
    PASS  equiv        6 of 6 items passed, 293 s
    PASS  parasitics   3 of 3 items passed, 1045 s
    OPEN  electrical   7 of 13 items passed, 1046 s
    PASS  macros       11 of 11 items passed, 1055 s
    OPEN  slack        29 of 36 items passed, 1073 s
    PASS  corners      11 of 11 items passed, 1083 s
    PASS  coverage     3 of 3 items passed, 1088 s
    PASS  rtl          7 of 7 items passed, 1460 s
    PASS  lvs          7 of 7 items passed, 1679 s
    PASS  gatesim      24 of 24 items passed, 1858 s
    PASS  power        4 of 4 items passed, 1868 s
    PASS  routing      6 of 6 items passed, 2369 s
    PASS  ir           2 of 2 items passed, 2573 s
    PASS  mutants      2 of 2 items passed, 2711 s
    PASS  drc          3 of 3 items passed, 4296 s
    PASS  exceptions   3 of 3 items passed, 7141 s
    PASS  clocks       16 of 16 items passed, 7142 s
    PASS  constrained  19 of 19 items passed, 7142 s
    PASS  sdc          23 of 23 items passed, 7146 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN ocm_top (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Everything that failed is on the pending list: the slack and electrical lines are those of
the first run, word for word. The 17 figures it wrote are committed in
``runs/signoff.csv`` (setup -0.075022 ns, hold -0.005729 ns, 637.0 mW, wire 1.81 m,
95,890 timed ends, 18 exceptions over 980 ends).

The project's own checks on run 35
----------------------------------

Run with the scripts of commit 1e01056 on run 35's final netlist and parasitics, with the
slices' of slice run G (``make clock-tree flat-timing clock-slew clock-routing
CLOCK_LEVELS=ocm_top`` in run 35's build folder, ``make scan-shift CLOCK_LEVELS=ocm_top``,
``make ocm_top-lec-layout``, and ``make ir-split`` on this sign-off's report and the slice's):

::

    PASS skew_clk      SS: 55.7 ps over 72744 sinks (at most 120); TT 40.9 ps; FF 33.0 ps
    PASS insertion_clk SS: 503.1 ps at u_fcu.u_queue.g_entry[16].entry[0]$_DFF_P_/CLK (at most 650)
    FAIL flat_setup_ss_func worst -61.1 ps, total -2397.0 ps, 129 ends miss        (pending)
    FAIL flat_hold_ss_func  worst -1.8 ps, 1 ends miss                             (pending)
    PASS flat_setup_ss_shift worst 448.9 ps
    FAIL flat_hold_ss_shift worst -1.8 ps, 1 ends miss                             (pending)
    PASS flat_setup_ff_func worst 114.8 ps
    FAIL flat_hold_ff_func  worst -16.9 ps, total -92.7 ps, 52 ends miss           (pending)
    PASS flat_setup_ff_shift worst 560.4 ps
    FAIL flat_hold_ff_shift worst -16.9 ps, total -92.7 ps, 52 ends miss           (pending)
    FAIL clock_slew    SS: worst 65.4 ps at clkbuf_2_0_0_pclk/A, 4 pins over; TT 60.2 ps, 1 pin (pending)
    PASS clock_slew    FF: worst 58.4 ps
    PASS trunk_routed  775 of 775 trunk nets routed
    FAIL trunk_layers  31203.8 um of trunk wire, 1645.6 um below M5, 268.6 um beyond 1.5 um of a pin (pending)
    PASS m6_tracks     0 shapes on 1472 reserved M6 tracks in 46 bands
    PASS scan_shift    56 of 56 chains, every bit out as sent
    PASS lec-layout    EQUIVALENT (exit 0), mode settled, 13 s
    PASS ir_split      ocm_slice 0.588%, ocm_top 1.675%, sum 2.263% (at most 3.0%)

The flat hold misses are the NoC request inputs into their port registers, the paths of
the sign-off's one hold miss; the flat setup misses start at the NoC response ready inputs
(the sign-off's worst paths too), the APB address inputs and the bridge's response words.

Whole sign-off of top run 48
----------------------------

``signoff run signoff/ocm_top.toml --record -j 6`` on top run 48 (floorplan revision 2) and
the views and GDS of slice run I, from commit 053dde9, ran from 14:21 to 16:51 (8,931 s
in its checks). A first start at ``-j 10`` beside the slice's sign-off and the project's own
checks was stopped by the machine running out of memory after 11 minutes. The DRC deck ran
on 463 of the die's 2,312 windows, at about three windows a minute. The verdict is SIGNOFF
FAIL::

    PASS  equiv        6 of 6 items passed, 920 s
    PASS  electrical   13 of 13 items passed, 1328 s
    PASS  slack        36 of 36 items passed, 1351 s
    PASS  lvs          7 of 7 items passed, 1687 s
    PASS  power        4 of 4 items passed, 2890 s
    ERROR ir           1 of 2 items passed, 3301 s
            error drop/VSS: power.sources: ['M9', 12.932, 344.0] lies on no wire of VSS
    PASS  gatesim      24 of 24 items passed, 3990 s
    PASS  routing      6 of 6 items passed, 4215 s
    PASS  mutants      2 of 2 items passed, 7121 s
    PASS  clocks       16 of 16 items passed, 7678 s
    PASS  constrained  19 of 19 items passed, 7679 s
    PASS  sdc          23 of 23 items passed, 7682 s
    PASS  drc          3 of 3 items passed, 8931 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail ocm_slice: no run of its own has judged this GDS; see 'signoff help levels'
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF FAIL ocm_top (not signed off): 27 passed; failed: ir, levels; not applicable: frozen, antenna, rebuilt, faults, record

Every timing, electrical, physical and functional check passed: setup +16.1 ps at SS and
hold +5.6 ps at FF in both modes, no slew or capacitance miss, routing, DRC and LVS clean,
the bench and gate-level simulations, equivalence and the mutants. The recorded figures
are in ``runs/signoff.csv`` (77,269 synthesized cells, 20,709 um2 of cells, die
223,655 um2).

Two checks failed. The drop analysis's feed points (``[power]`` in the configuration,
written by ``scripts/bump_sources.py``) were still those of run 35's die, 360.7 um tall, so
a VSS bump at y = 344 um lay off the new 331.9 um die. They are written again from run 48's
final DEF since (78 VDD and 84 VSS bumps). The levels check found no passing run of the
slice on the same GDS: the slice's own whole run on it ended SIGNOFF OPEN on one scan
input's hold (``runs/slice_signoff.rst``). The top's power check then counted no slice
current (95.2 mW, against 637.0 mW with four slices of 135.1 mW in run 35), and so did
the VDD drop that ended (1.18%); neither is the top's figure until the slice passes. The
levels miss is in ``signoff/pending`` as ``ocm_top:levels``.

A separate ``signoff run ... -j 8 --only drc --out build/signoff/ocm_top_drc`` on the same
layout, started beside it when the whole run's DRC was a quarter through, passed in
65 minutes (``PASS drc 3 of 3 items passed, 3910 s``, the same 463 windows), and gave the
DRC result an hour before the whole run ended.

With the feed points written again, ``signoff run ... -j 8 --only ir --out
build/signoff/ocm_top_ir`` on the same layout passed in 28 minutes (``PASS ir 2 of 2 items
passed``): VDD 1.22% at the 312 points of its bumps, VSS 1.74% at 336. Those figures, too,
count no slice current.

Not run on this layout: the project's IR split check (``make ir-split``), since the top's
drop figure counts no slice current, and the hand-off views of revision 2 (``make
handoff``).

Whole sign-off of top run 51, the release build
-----------------------------------------------

``make signoff THREADS=8`` in a clean clone of commit dde2130 (``runs/release.rst``) ran
``signoff run signoff/ocm_top.toml --record -j 8`` on top run 51 (``runs/top_layout.rst``)
after the slice's passing run on slice run J. It took 6,831 seconds and ended::

    PASS  bench        16 of 16 items passed, 276 s
    PASS  equiv        6 of 6 items passed, 338 s
    PASS  electrical   13 of 13 items passed, 1092 s
    PASS  slack        36 of 36 items passed, 1105 s
    PASS  lvs          7 of 7 items passed, 1629 s
    PASS  gatesim      24 of 24 items passed, 2174 s
    PASS  ir           2 of 2 items passed, 2447 s
            note: static, with ideal supplies: VDD at the 312 points of power.sources; VSS at the 336 points of power.sources
    PASS  routing      6 of 6 items passed, 2831 s
    PASS  mutants      2 of 2 items passed, 4410 s
    PASS  drc          3 of 3 items passed, 6341 s
            note: the deck ran on 463 of the die's 2312 windows; --seed draws others
    PASS  clocks       16 of 16 items passed, 6828 s
    PASS  sdc          23 of 23 items passed, 6831 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS ocm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The recorded figures (``runs/signoff.csv``): setup +12.2 ps at SS, hold +7.3 ps at FF, in
both modes; 633.9 mW, of which 552.8 mW in the macros, the four slices at their own run's
134.75 mW included; 2,608 accesses per 1,000 cycles, idle read latency 11 cycles, one port
streaming 1,000; die 223,655 um2, cell area 20,648 um2. The drop is 1.23% on VDD (at
``u_fcu.u_log_high.u_macro``) and 1.90% on VSS (at a clock buffer of the column's south
end) with the slices' current, against 2.4% for the top. Clock skew 47.7 ps, port skew
14.2 ps, latency 523 ps at SS. The feed points in ``[power]`` are those that
``scripts/bump_sources.py`` wrote for run 48's DEF, whose supply grid run 51 shares.
