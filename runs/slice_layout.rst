Slice layout runs
=================


All runs: the layout tool, 4 threads, ASAP7, SS and FF loaded together in the timing stages.
Utilization is cells, taps and macros over the core, fill and decap left out.

Run 0: handed-over state (outline sized from the synthesized area)
------------------------------------------------------------------


Stage reached: route. Core 261.360 x 130.680 um (34,154.5 um2), die 262.224 x 132.320 um.
Netlist of 10:20, which is older than the committed hop checker, synthesis script and design file.

.. csv-table::
   :header: "figure", "value"

   "WNS / TNS (route, SS+FF)", "+7.8 / 0.0 ps"
   "hold WNS", "+2.0 ps"
   "router violations", "0"
   "cells / cell area", "76,030 / 10,979.9 um2"
   "SLVT", "9.9%"
   "utilization as routed", "69.7% (cells 10,143.7, hold buffers 707.7, clock 128.6, taps 182.0, macros 12,640.3)"
   "clock skew SS, OCV", "64.7 ps rise, 67.5 fall"


Report lines:

::

    199.33         network latency g_bank[2].u_bank.u_sram_low.u_macro/clk
            264.02 network latency g_bank[1].u_bank.u_decoder_second/syndrome[15]$_DFFE_PP_/CLK
    clkbuf_2_3__f__11042_/A                60.00   67.98   -7.98 (VIOLATED)
    rebuffer24802/A                        90.00  101.04  -11.04 (VIOLATED)

Diagnosis.

- Utilization: the floorplan sized the core from the scan-swapped synthesized area (8,421.9 um2).
  Repair, hold buffers and the tree grew the cells by a factor 1.30 to 10,979.9 um2.
- Skew: the tree builder put the 12 SRAM clock pins on a macro tree of their own, 60 ps ahead of
  the registers.
- The route-stage figures were never extracted figures: extract_parasitics without write_spef and
  read_spef leaves the timer on the global-route estimate. The 17 slew misses and the
  +7.8 ps come from that estimate.

Fix: outline sized from 1.30 x the scan netlist's cell area (flow/ocm_slice/floorplan.tcl);
SRAM clock pins detached before the tree and each hung on a copy of its nearest free-running
leaf buffer (flow/cts.tcl, slice only); extraction read back through SPEF (route and final).

Run A: new netlist, outline from the expected routed area, old clock tree
-------------------------------------------------------------------------


Stage reached: route and abstract (LEF and SS, TT, FF views, one session a corner, at 11:21).
Core 277.344 x 138.510 um (38,414.9 um2), die 278.208 x 140.256 um, 2:1 within 0.8%.

.. csv-table::
   :header: "figure", "run 0", "run A"

   "utilization as routed", "69.7%", "61.85%"
   "WNS (estimate)", "+7.8 ps", "+21.4 ps"
   "hold WNS", "+2.0 ps", "+6.4 ps"
   "cells / cell area", "76,030 / 10,979.9", "75,324 / 10,930.2"
   "SLVT", "9.9%", "8.4%"
   "slew misses (estimate)", "17", "41 (26 of them leaf clock buffer inputs, 61 to 64 ps)"


Routed cells: 10,119.4 logic, 688.2 hold buffers, 122.6 clock, 190.8 taps.

Clock tree trials on the run B/C placement (tree only, placement estimate, SS OCV)
----------------------------------------------------------------------------------


.. csv-table::
   :header: "setting", "levels", "latency (tree builder)", "skew, timer, OCV", "worst clock pin slew"

   "slew aim 48, SRAMs on the register tree", "7", "236 to 254", "61.8", "47.8 (404 pins over 45)"
   "slew aim 44", "7", "247 to 263", "56.8", "48.4 (18 over 45)"
   "slew aim 44, evened out afterwards (tool's own repair)", "7", "247 to 263", "55.9", "48.4"
   "slew aim 44, SRAMs on the register tree, BUFx16f added", "8", "245 to 260", "60.7", "53.4"
   "slew aim 44 and set_max_transition -clock_path 44 while building", "9", "256 to 277", "70.3 (after repair)", "39.6"
   "inverter trees (INVx8..13 or CKINVDC)", "20 to 22", "364 to 404", "124 to 139", ""


SRAM arrival after the change: 259 to 268 ps against registers 248 to 269 ps (before: 199 against 264).
The skew that the latency report gives is mostly derate: 5% early and 5% late on about 250 ps of
latency is 25 ps, on top of 15 to 30 ps of real spread. Chosen: slew aim 44, no transition limit
while building.

Run C: SRAM clocks on the register tree, slew aim 44 ps, route, fill, final, GDS
--------------------------------------------------------------------------------


Stage reached: final, GDS (KLayout merge, 821 cells, fakeram cells empty), abstract and hand-off
copies. Command: ``make ocm_slice-gds ocm_slice-abstract ocm_slice-handoff`` (6 min 16 s).
Route and final timing are now from the extraction, read back through SPEF.

.. csv-table::
   :header: "figure", "run 0", "run C"

   "WNS / TNS, route and final, SS+FF extracted", "+7.8 / 0 (estimate)", "+20.7 / 0.0 ps"
   "hold WNS", "+2.0", "+2.7 ps (final), +2.6 (route)"
   "global route overflow", "", "0 (265 edges over the adjusted capacity, all within the reserve)"
   "router violations", "0", "0"
   "slew, capacitance, fanout misses", "17", "0"
   "worst clock pin slew (SS)", "68", "58.0 ps (clkbuf_3_5_0_clk/A, a trunk buffer)"
   "clock skew, latency report, SS OCV", "64.7 / 67.5", "71.8 rise, 74.0 fall"
   "clock skew, latency report, FF OCV", "", "56.7 ps"
   "spread of late arrivals, no derate", "", "31.3 ps (237.7 to 269.0)"
   "SRAM clock arrival", "199 against 264", "259 to 268 within the registers' range"
   "cells / cell area", "76,030 / 10,979.9", "77,830 / 11,042.2 um2"
   "SLVT", "9.9%", "9.2%"
   "utilization as routed", "69.7%", "62.15% (cells 10,156.0, hold 765.9, clock 120.3, taps 190.8, macros 12,640.3)"


Skew. The latency report takes the late derate (1.05) on the latest register and the early one
(0.95) on the earliest, with min and max delays, and no common-path credit. On one pin the two
differ by about 43 ps at 250 ps of latency, so the figure is 43 ps of derate plus the real spread.
The real spread at SS is 31 ps. Evening out the routed tree with the tool's own repair was undone by
the tool itself (hold slack -4.9 ps). Buffer distance limit (14 levels, 358 ps), larger clusters,
BUFx16f/BUFx24 and a clock pin at the middle of the edge (routed 73.0 ps, slew 64.1) were tried and
are worse. Not met under the OCV reading: 72 to 74 ps against 60. Lower insertion delay is the only
lever left (SLVT clock buffers, outside the Vt plan, or a hand-built trunk).

Run D: the same scripts on a new synthesis (11:49), the database that sign-off reads
------------------------------------------------------------------------------------


Synthesis reran because its inputs changed under the run (scan-swapped area 8,448.2 um2). Every
stage reran. Command: ``make ocm_slice-image IMAGE_STAGE=final``, then
``make ocm_slice-gds ocm_slice-abstract ocm_slice-handoff`` (GDS 11:55, views 11:56).

.. csv-table::
   :header: "figure", "run C", "run D"

   "WNS / TNS, final, SS+FF extracted", "+20.7 / 0", "+31.0 / 0.0 ps"
   "hold WNS", "+2.7", "+3.4 ps"
   "overflow", "0", "0 (262 edges over the adjusted capacity, within the reserve)"
   "router violations", "0", "0"
   "slew, capacitance, fanout misses", "0", "0"
   "worst clock pin slew", "58.0", "55.6 ps (clkbuf_3_0_0_clk/A)"
   "skew, latency report, SS / FF, OCV", "74.0 / 56.7", "67.9 rise (74.8 fall) / 49.8 ps"
   "spread of late arrivals, no derate", "31.3", "23.6 ps (243.8 to 267.4)"
   "cells / cell area", "77,830 / 11,042.2", "76,878 / 11,012.4 um2"
   "SLVT", "9.2%", "8.0%"
   "utilization, routed database", "62.15%", "62.07%"


Project checks on the routed database (check_floorplan with CHECK_DB=route.odb): all pass,
utilization 62.07%. On place.odb (the default CHECK_STAGE) utilization reads 59.40% and fails,
because the outline is now sized for the routed cell area.

Sign-off 1 on run E (same scripts as run D, identical figures)
--------------------------------------------------------------


Command: ``signoff run signoff/ocm_slice.toml --out build/signoff/ocm_slice``, started 12:04, 21 min,
up to 13 GB in use. A slice bench and mutant run (``--only lock,design,bench,mutants``)
started at 12:07 and ran beside it.

Result: SIGNOFF FAIL, 25 passed, failed ir, slack, electrical, record.
Passed: lock, size, design, placement, structure, bench, coverage, grid, macros, crossings, equiv,
parasitics, corners, lvs, mutants, gatesim, rtl, power (135 mW), routing, drc, exceptions,
clocks (10 of 10, so clock-pin slew at TT and port-register arrivals pass), constrained, sdc, goals.

::

    fail slew/func/SS: 309 pins over; worst rebuffer29389/A 0.2282 ns (at most 0.09), u_input.g_slot[1].stored[181]$_DFF_P_/SE 0.2282 ns
    fail port_buffers: 3 ports meet logic with no buffer or pad between: cfg_test_arm, req_valid, rsp_credit
    fail hold/func/FF: -6.3e-05 ns (at least 0), req_data[2] to u_input.in_data[2]$_DFF_P_/D; 1 of 26425 endpoints miss
    fail drop/VDD: 1.0821 % (at most 0.6), 7.57 mV at clock_macro_buffer_10 (226.854, 84.51)
    fail drop/VSS: 0.89043 % (at most 0.6), 6.23 mV at clock_macro_buffer_7 (157.518, 84.24)
    error run: runs/signoff.csv has no row for ocm_slice: run once with --record, and commit it

Figures: setup slack +32.5 ps, hold -0.06 ps, cell area 11,012 um2, wire 571,390 um, 53,718 endpoints.

Diagnosis and fixes.

- Slew: the scan enable is held at 0 by case analysis in the functional SDC, so after placement no
  repair or report saw its tree. A repair buffer (rebuffer29390) made as BUFx12f at placement was
  sized down to BUFx2 later, and then drove 25 BUFx12f. Fix: the slice frees scan_en after every
  read of the SDC in layout (``scan_enable_free``, flow/setup.tcl and the stages), so repair sizes and
  buffers that tree and the flow's own slew report sees it.
- Port buffers: three inputs reach an ICG enable and gates directly. Fix: place.tcl gives every input
  that meets a non-buffer load a BUFx2 of its own, marked do-not-touch.
- Hold: the flow read +3.4 ps at FF on its own extraction. Fix: repair keeps 10 ps of hold in hand in
  the slice (``hold_margin``), which also covers the flat reading at the top.
- IR: the drop peaks in the macro channels beside the macro pin edges, where the input hold
  buffers gather and the macro halo keeps the M5 via stacks away, so rows reach a stack only every
  6 um. Fix: M5 straps at half the band period (3.072 um).
- record: runs/signoff.csv is written by ``signoff run --record``, run separately.

Run F: free scan enable, port buffers, 10 ps hold margin, M5 at half the band period
------------------------------------------------------------------------------------


Command: ``make ocm_slice-gds ocm_slice-abstract ocm_slice-handoff`` (5 min 34 s), every stage.
332 input ports got a buffer of their own.

.. csv-table::
   :header: "figure", "run E", "run F"

   "WNS / TNS, final, SS+FF extracted", "+31.0 / 0", "+18.5 / 0.0 ps"
   "hold WNS, final", "+3.4", "+4.2 ps (+10.0 after the tree, where the margin is kept)"
   "router violations", "0", "0"
   "slew, capacitance, fanout misses (flow, scan_en now seen)", "0 (scan_en not seen)", "0"
   "worst clock pin slew", "55.6", "57.8 ps"
   "skew, latency report, SS / FF, OCV", "74.8 / 49.8", "76.8 / 57.0 ps"
   "spread of late arrivals, no derate", "23.6", "27.1 ps"
   "cells / cell area", "76,878 / 11,012.4", "80,232 / 11,106.3 um2"
   "SLVT", "8.0%", "8.6%"
   "utilization, routed database", "62.07%", "62.31% (cells 10,128.2, hold 850.1, clock 128.0, taps 190.8, macros 12,640.3)"


Sign-off 2 on run F
-------------------


Command: ``signoff run signoff/ocm_slice.toml --out build/signoff/ocm_slice``, started 12:35, 25 min
(two bench-only runs of the top ran beside it).

Result: SIGNOFF FAIL, 28 passed, only ``record`` failed (runs/signoff.csv has no row for ocm_slice;
a ``--record`` run writes it). Electrical, slack and ir now pass.

.. csv-table::
   :header: "check", "sign-off 1 (run E)", "sign-off 2 (run F)"

   "setup slack, func SS", "+32.5 ps", "+8.8 ps"
   "hold slack, func FF", "-0.06 ps", "+3.6 ps"
   "hold slack, func SS / TT", "", "+24.4 / +10.8 ps"
   "slew misses (0.09 ns)", "309 at SS", "0"
   "port buffers", "3 ports unbuffered", "pass"
   "IR drop VDD / VSS (0.6%)", "1.08% / 0.89%", "0.48% / 0.588% (4.12 mV at clkbuf_leaf_90_clk)"
   "clock_skew_ns (sign-off's figure)", "", "28.8 ps"
   "port register skew to the mean (35.7 ps)", "pass", "12.4 ps SS, 13.1 ps FF"
   "clock pin slew at TT (60 ps)", "pass", "32.2 ps"
   "clock latency", "", "238 ps SS, 177 TT, 143 FF"
   "DRC / LVS / routing", "pass", "pass (0 violations, 50,069 stock markers not judged; 0 opens, 0 shorts)"
   "utilisation_pct", "62.07", "62.31"
   "power", "135.0 mW", "135.1 mW (macros 95.0)"


Unchecked or weak:

- The flow reads setup 10 ps better than sign-off (+18.5 against +8.8 ps).
- VSS drop is 0.588% against 0.6%, 0.012 points of margin.
- The clock skew from the latency report with OCV (late 1.05 on the latest register, early 0.95 on
  the earliest, no common-path credit) is 76.8 ps at SS and 57.0 at FF, over the 60 ps target under
  that reading. Sign-off's own skew figure is 28.8 ps and the plain arrival spread 27.1 ps.
- Hold at FF is +3.6 ps alone. Flat timing at the top is expected to read some 5 ps worse.
- Router DRC markers of the stock classes (50,069) are not judged by sign-off on ASAP7.

Run G: run F's scripts after the final stage began to read the level settings
-----------------------------------------------------------------------------


All stages reran (reports.tcl is a placement input). Figures identical to run F (WNS +18.5, hold
+4.2, 80,232 cells, 11,106.3 um2, clock slew 57.8 ps), final.odb unchanged (abstract views not
rewritten), GDS merged again at 13:06. The flow's electrical report now sees the scan enable: 0 misses.

Run H: trunk rule as double spacing on M5, trunk cells off the M6 bands
-----------------------------------------------------------------------


Stages cts, route, fill and final of 21c028f, started from run G's placement and netlist
(2 min 29 s: cts 43 s, route 84 s, fill 4 s, final 18 s). The same placement was also
taken through cts and route with the scripts of 39be952, before the change, to separate the
fix from the route stage's other changes since run G.

Cause. The trunk wire below M5 of run G lay in long horizontal M4 runs of a few nets of
the gated trees (clknet_0__11042_ 50.8 um, clknet_0__11043_ 50.5 um, clknet_2_0__f__11039_
26.2 um), not in pin access. The global routes already held them: those nets' guides had
M4 boxes up to 50 um long, and the detailed routes followed the guides. Two things sent them
there. The trunk rule, twice the width and spacing on M5 and M6, made the global router
leave the trunks' layer range wherever M6, a third of which is reserved, was busy, and
their horizontal runs went to M4, which the rule does not cover. The rule never reached the
wires either: 8,183 um of the trunks' 9,060 um in run G were drawn at the least width
without the rule's spacing. Without a rule, the runs left on M4 all lay in rows of the
M6 bands, where the tree had put 270 of its 603 trunk cells (in a band or in the row
beside one), and a run between two cells in such a row has no M6 track.

Fix (21c028f). The slice's trunk rule doubles the spacing on M5 alone
(``clock_rule_layers``). After the tree is built, every cell on a trunk net that stands in
an M6 band or beside one is moved to the nearest free site in a row clear of the bands
(``clock_cells_off_bands``, ``flow/clock_cell_rows.tcl``), and all trunk cells are held in
place until the stage's repair is legalized. The top sets neither and keeps its rule.

Trials on run G's tree, trunk guides below M5 longer than two gcells after global routing:

.. csv-table::
   :header: "trunk rule", "trunk cells", "nets", "guides below M5"

   "twice width and spacing on M5, M6 (run G)", "as built", "70", "1,684 um"
   "twice width and spacing on M5, M6", "off the bands", "54", "1,364 um"
   "double spacing on M5, M6", "as built", "70", "1,684 um"
   "twice width and spacing on M2 to M6", "off the bands", "43", "862 um"
   "none", "as built", "14", "279 um (all in band rows)"
   "none", "off the bands", "0", "0"
   "double spacing on M5", "off the bands", "0", "0"


Detailed routes with the trunk cells off the bands, from global routes taken without a
rule and the rule put on for the detailed route: 4.8 um beyond pin access with the rule at
twice the width and spacing (short M4 steps between M5 tracks), 106.5 um with double
spacing on M5 and M6 (54.2 um with the cells kept 1 um from the bands), 0 with none and
0 with double spacing on M5 alone.

.. csv-table::
   :header: "figure", "run G", "39be952, same placement", "run H"

   "trunk wire below M5, beyond 1.5 um of a pin", "516.8, 223.6 um (153 shapes)", "572.8, 278.0 um (167)", "279.2, 0.0 um (0)"
   "trunk wire in all", "9,059.7 um", "9,020.2 um", "8,638.2 um"
   "trunk guides below M5 (global route)", "", "1,652 um on 70 nets", "0"
   "clock-pin slew, SS (own check)", "57.8 ps", "51.2 ps", "49.2 ps (TT 41.5, FF 39.1)"
   "skew, insertion, SS (own check)", "27.1, 262.1 ps", "27.0, 262.0 ps", "23.5, 259.0 ps"
   "skew, latency report, SS / FF, OCV", "76.8 / 57.0 ps", "76.8 / 56.9 ps", "72.2 / 52.4 ps"
   "WNS / TNS, route, SS+FF extracted", "+18.6 / 0.0 ps", "+18.7 / 0.0 ps", "+20.4 / 0.0 ps"
   "hold WNS, route", "+4.1 ps", "+4.8 ps", "+7.1 ps"
   "WNS, hold WNS, final", "+18.5, +4.2 ps", "", "+20.3, +7.2 ps"
   "router violations, unrouted nets", "0, 0", "0, 0", "0, 0"
   "cells / cell area", "80,232 / 11,106.3 um2", "80,232 / 11,106.3 um2", "80,097 / 11,148.1 um2"
   "SLVT", "8.6%", "8.6%", "8.0%"
   "utilization, routed database", "62.31%", "", "62.42%"


Report lines:

::

    run G:  FAIL trunk_layers  9059.7 um of trunk wire, 516.8 um below M5, 223.6 um of it beyond 1.5 um of a pin (153 shapes), worst net clknet_0__11042_ 50.9 um
    run H:  clock tree: 270 of 603 trunk cells moved off the M6 bands (0.92 um on average, at most 2.16), 0 left in them
            route: 0 router violations
            PASS trunk_layers  8638.2 um of trunk wire, 279.2 um below M5, 0.0 um of it beyond 1.5 um of a pin (0 shapes)
            PASS m6_tracks     0 shapes on 736 reserved M6 tracks in 23 bands (23 M6 blockages), 84018 nets and all pins read
            PASS clock_slew    SS func: worst 49.2 ps at clock_macro_buffer_8/Y (output) (at most 60), 0 pins over, 0 untimed
            PASS skew_clk      SS: 23.5 ps over 12579 sinks, 235.5 at g_bank[3].u_bank.word_q[6]$_DFFE_PP_/CLK to 259.0 at u_input.g_slot[2].stored[13]$_DFF_P_/CLK (at most 60)

The project's clock-routing, clock-slew (three corners, both modes), clock-tree, floorplan,
Vt and copy checks and the flow gate pass on run H. The sign-off's slack, electrical and
clocks checks (``--only slack,electrical,clocks -j 4``, 16 min) pass on its final DEF:
setup +11.2 ps at SS, hold +3.6 ps at FF (+15.5 at SS), clock skew 27.5 ps, port register
skew 11.7 ps, latency 237 ps at SS, clock-pin slew 33.5 ps at TT (sign-off 2 on run F:
+8.8, +3.6, 28.8, 12.4, 238 and 32.2). Not run on run H: the GDS merge, the
abstract views, the layout equivalence check and the whole sign-off, so the hand-off views
are still run G's. The top was not run. Its settings name neither option, so its tree and
rule are as before, and its own trunk wire below M5 (top run 35) is still open. The stage
stamps in the build folder still hold run G's sums, and make rebuilds the slice from its
floorplan, because the floorplan and placement scripts have changed since run G.

Run I: the scrub fix, built by make
-----------------------------------

Run I is the slice of the scrub interval fix (``rtl/ocm_scrubber.sv``, review row L8) with
run H's trunk measures and the stage after routing (``flow/eco.tcl``), built by
``make ocm_top-gds THREADS=8`` in a fresh build folder at commit ee4ce79, with the stage
after routing, fill, final, the GDS merge and the abstract views made again at commit
77d05ad. The RTL change of 68e03a6 (the top's scan chain count in the package) synthesized
the slice to the same netlist, so no layout stage ran again. A second build of the same
inputs in another folder gave the same route summary to the last figure.

.. csv-table::
   :header: "Figure", "Run H", "Run I"
   :widths: 30, 15, 15

   "synthesis", "run G's netlist", "47,759 cells, 12,567 registers"
   "clock tree: trunk cells moved off the bands", "270 of 603", "278 of 568"
   "router violations, unrouted nets", "0, 0", "0, 0"
   "WNS, hold WNS, route (extracted)", "+20.4, +7.1 ps", "+18.0, +5.0 ps"
   "stage after routing", "", "nothing to repair, 5 s"
   "clock-pin slew (flow)", "", "51.2 ps"
   "cells, SLVT", "80,097, 8.0%", "79,433, 10.9%"

The project's clock checks on run I (``make clock-tree clock-routing``):

::

    PASS skew_clk      SS: 31.2 ps over 12579 sinks, 231.6 at g_bank[0].u_bank.read_q[44]$_DFFE_PP_/CLK to 262.8 at u_input.g_slot[1].stored[34]$_DFF_P_/CLK (at most 60)
    PASS insertion_clk SS: 262.8 ps at u_input.g_slot[1].stored[34]$_DFF_P_/CLK (at most 650)
    PASS trunk_layers  8282.2 um of trunk wire, 269.3 um below M5, 0.0 um of it beyond 1.5 um of a pin (0 shapes)
    PASS m6_tracks     0 shapes on 736 reserved M6 tracks in 23 bands (23 M6 blockages), 83329 nets and all pins read

Run J: the port reference on the extracted layout
-------------------------------------------------

Cause. The whole sign-off of run I read hold -5.0 ps at TT (-3.6 ps at FF) from
``scan_in[8]`` into the first flop of its chain, where the flow read +5.0 ps at FF. The
port budgets count from one register, the one whose clock arrival lies nearest the mean
(``at_mean_arrival`` in the SDC), and that register is chosen when the SDC is read. Every
stage read the SDC before it read its parasitics, so the register was chosen on unloaded
wires. On run I's final database, read as the final stage does, the chosen register was
clocked at 137.6 ps at FF; read for the FF corner alone with the SDC after the SPEF, the
reference register's early arrival was 131.9 ps and the path read -0.7 ps (sign-off's
reference: 132.1 ps, -3.6 ps with its own extraction).

Fix (650a15d). A stage that brings in new parasitics reads the SDC again after them
(``read_sdc_on_parasitics`` in ``flow/setup.tcl``): the tree stage after its estimate,
the route and final stages after their SPEF, read for each corner on its own, the stage
after routing after each extraction, and the abstract after its SPEF. The stage after
routing repairs hold under half the level's hold margin (the slice's is 10 ps), not only
below zero. The same build showed one trunk step below M5 (0.12 um of M4 between two M5
tracks on ``clknet_leaf_0_clk``, 2.5 um from its driver, beside the M5 wires of two signal
nets closer than the trunk rule's spacing), which the own check failed at 0.2 um. The
stage after routing now takes the wires off such a trunk and off the nets beside the
step, and routes them again (9761faa).

Run J is built by ``make signoff THREADS=8`` from a clean clone of commit dde2130, the
release build (``runs/release.rst``); the same inputs built in the working build folder
gave the same final database.

.. csv-table::
   :header: "Figure", "Run I", "Run J"
   :widths: 30, 15, 15

   "stage after routing, before", "nothing to repair", "setup +17.5 ps, hold +4.3 ps at FF, 1 trunk step"
   "stage after routing, rounds", "0", "2: 4,070 cells in the first (hold to the margin), 107 nets at the step in the second"
   "WNS, hold WNS, final (extracted)", "+18.0, +5.0 ps", "+17.4, +11.6 ps"
   "router violations, unrouted nets", "0, 0", "0, 0"
   "clock-pin slew (flow)", "51.2 ps", "50.5 ps"
   "cells, SLVT", "79,433, 10.9%", "81,384, 7.8%"
   "trunk wire below M5 beyond pin access", "0.0 um", "0.0 um"

A build of commit 650a15d, without the trunk reroute, read +11.6 ps of setup after its one
round and passed the sign-off's slack check (``--only placement,structure,parasitics,
electrical,corners,slack -j 4``): setup +16.4 ps, hold +11.3 ps, with the open row then
still listed, which the check flagged as nothing failing under it.

Run K: the corrected grade
--------------------------

Release 1.0's grade derated late clock delays by 1.05 alone, so the launch clock carried
no aging (design review row L12). On run J's final database and extraction, with that one
line corrected (``-late 1.092`` on clock and data), the slice read setup +6.3 ps at SS and
hold +7.3 ps at FF. Since commit b0443fe the grade derates every late delay by 1.092 and is
an input of every stage, so run K is the whole slice flow again under it, from synthesis
(47,759 cells) to the views, in the working build folder. The RTL and the slice's
settings are those of run J.

.. csv-table::
   :header: "Stage", "WNS (ps)", "Hold WNS (ps)", "Cells", "SLVT", "Clock-pin slew (ps)"
   :widths: 20, 12, 12, 12, 10, 14

   "place", "+44.5 (ideal clocks)", "", "68,256", "7.2%", ""
   "clock tree (estimate)", "-0.6", "+10.0", "80,934", "5.6%", "50.7"
   "route (extracted)", "+6.1", "+4.9", "82,228", "8.1%", "53.5"
   "stage after routing, final", "+6.0", "+11.1", "84,138", "7.9%", "53.5"

Hold repair after the tree put in 12,125 cells. The stage after routing took hold at FF
from +4.9 to +11.1 ps in one round (4,005 cells new, removed or changed) and found no
setup to repair; 0 router violations and 0 unrouted nets after it.

The worst setup path is ``req_valid`` into the input clock gate
``u_input.u_in_gate.u_icg``, +6.0 ps: the input delay counts from the reference's late
arrival (288.1 ps) and the gate, at the root of the input stage's tree, is clocked at
114.5 ps (early), with a setup time of 62.3 ps. It is the path that the grade's table in
``runs/release.rst`` names for run J. The input reaches the gate through its port buffer
and one SLVT buffer, so the layout has nothing left to take out of it; a register in front
of the gate's enable would be an RTL change, and the RTL stays frozen while the slack is
positive. The next paths are a scan output (+7.8 ps) and the SRAM inputs (+16.9 ps).

The project's own checks on run K (``make clock-routing clock-slew clock-tree`` in the
working build folder):

::

    PASS trunk_layers  8567.7 um of trunk wire, 272.7 um below M5, 0.0 um of it beyond 1.5 um of a pin (0 shapes)
    PASS m6_tracks     0 shapes on 736 reserved M6 tracks in 23 bands (23 M6 blockages), 88034 nets and all pins read
    PASS clock_slew    SS func: worst 53.5 ps at clkbuf_0__11044_/A (buffer) (at most 60), 0 pins over, 0 untimed
    PASS skew_clk      SS: 33.0 ps over 12579 sinks, 247.0 at g_bank[1].u_bank.read_q[155]$_DFFE_PP_/CLK to 280.0 at u_output_queue.g_entry[11].stored[274]$_DFF_P_/CLK (at most 60)
    PASS insertion_clk SS: 280.0 ps at u_output_queue.g_entry[11].stored[274]$_DFF_P_/CLK (at most 650)

Its views (Liberty at SS, TT and FF, each written in a run of its own, LEF and SPEF) are
the ones that the top's runs 52 to 54 read.
