Releases: the recorded ``make signoff`` runs
============================================

Release 1.1
-----------

Release 1.1 is commit 8807777. It puts the grade's 4% aging on every late delay, the
launch clock included (design review row L12), and closes both levels again under it.
A fresh clone of it, with an empty build folder, ran::

    make signoff THREADS=8

from 19:55:48 to 21:53:35 (118 minutes, exit status 0) on a machine of 15 cores and 47 GB
with the tool versions of ``tools/README.rst``. The sign-off runs took ``--record -j 8``,
as the Makefile sets them. **SIGNOFF PASS at both levels.**

.. csv-table::
   :header: "Step", "Finished", "Result"
   :widths: 30, 10, 60

   "synthesis of the slice", "19:55:54", "47,747 cells (the sign-off's count)"
   "slice layout to GDS (slice run K)", "19:58:25", "final WNS +6.0 ps, hold +11.1 ps, 84,138 cells, 0 router violations"
   "synthesis of the top", "19:58:36", "77,269 cells"
   "top layout to GDS (top run 56)", "20:04:49", "final WNS +9.2 ps, hold +7.1 ps, 127,872 cells, 0 router violations"
   "whole sign-off of the slice", "20:19:16", "SIGNOFF PASS, 28 checks"
   "whole sign-off of the top", "21:46:07", "SIGNOFF PASS, 29 checks, levels included"
   "own checks, planted faults, hand-off views, grade reports", "21:53:35", "every own check passes, every planted fault caught"

The two verdicts and the top's port-register item, from the run's log and the top's
report::

    SIGNOFF PASS ocm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ocm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    port_skew/func/SS/clk: 0.026966 ns (at most 0.0357), u_response.g_port[2].g_entry[1].data[110]$_DFF_P_/CLK at 0.5307, mean 0.5037; 0 of 3661 port registers over

The sign-off's figures of this run (``runs/signoff.csv``, written by ``--record``):

.. csv-table::
   :header: "Figure", "Slice", "Top"
   :widths: 30, 30, 40

   "setup, worst of every mode and corner", "+6.6 ps at SS, ``req_valid`` into the input stage's clock gate", "+14.6 ps at SS, ``g_port[3].u_port_stage.input_valid`` to its held entry"
   "hold, worst of every mode and corner", "+10.3 ps at FF, ``scan_in[8]`` into ``u_input``", "+6.8 ps at FF, inside the FCU's event queue (scan input)"
   "port registers after the mean clock arrival", "at most 8.6 ps (FF)", "27.0 ps at SS, 19.5 ps at TT, 15.3 ps at FF (at most 35.7 ps)"
   "static IR drop", "0.386% VDD, 0.556% VSS", "1.248% VDD, 1.848% VSS, with the slices' current"
   "power (workload run, TT)", "134.39 mW", "634.22 mW, the four slices included"
   "bench", "idle read latency 6, 999 accesses per 1,000 cycles", "idle read latency 11, 2,608 accesses per 1,000 cycles, one port alone 1,000"
   "coverage, lines and branches", "100% and 100%", "99.6% and 97.9%"
   "mutants caught, all and control", "29 of 30, 19 of 20", "30 of 30, 18 of 20"
   "router violations, DRC on the drawn windows", "0, 0 (84 of 420 windows)", "0, 0 (463 of 2,312 windows)"

The slice's final DEF is slice run K's byte for byte (the sum recorded for the second
candidate below). The top's final stage reads run 56's figures (final WNS +9.2 ps, hold
+7.1 ps, 127,872 cells); the working build folder recorded no sum of run 56's DEF. A
clean clone of commit 4d0258e, which differs from 8807777 in documents and comments
alone, gave both final DEFs byte for byte earlier the same evening; its slice sign-off
gave SIGNOFF PASS with every figure equal but the simulator's run time, and it was stopped in the top's sign-off to
start this run. The project's own checks in this run, excerpts of its log::

    PASS trunk_layers  8567.7 um of trunk wire, 272.7 um below M5, 0.0 um of it beyond 1.5 um of a pin (0 shapes)
    PASS trunk_layers  21972.6 um of trunk wire, 845.9 um below M5, 0.0 um of it beyond 1.5 um of a pin (0 shapes)
    PASS m6_tracks     0 shapes on 1472 reserved M6 tracks in 46 bands (138 M6 blockages), 133404 nets and all pins read
    PASS clock_slew    SS func: worst 53.5 ps at clkbuf_0__11044_/A (buffer) (at most 60), 0 pins over, 0 untimed
    PASS clock_slew    SS func: worst 56.9 ps at clkbuf_0__026277__copy2/A (buffer) (at most 60), 0 pins over, 0 untimed
    PASS skew_clk      SS: 33.0 ps over 12579 sinks, 247.0 at g_bank[1].u_bank.read_q[155]$_DFFE_PP_/CLK to 280.0 at u_output_queue.g_entry[11].stored[274]$_DFF_P_/CLK (at most 60)
    PASS skew_clk      SS: 45.1 ps over 75184 sinks, 483.3 at u_slice1/g_bank[1].u_bank.read_q[155]$_DFFE_PP_/CLK to 528.4 at u_response.g_port[2].g_entry[1].data[110]$_DFF_P_/CLK (at most 120)
    PASS insertion_clk SS: 528.4 ps at u_response.g_port[2].g_entry[1].data[110]$_DFF_P_/CLK (at most 650)
    PASS flat_setup_ss_func worst 8.0 ps
    PASS flat_hold_ff_func  worst 7.1 ps
    PASS flat_hold_ff_shift worst 7.1 ps
    PASS scan-shift on ocm_slice ocm_top
    PASS reset_x       ocm_top: no control output unknown in 600 clk cycles after each reset (rst_n 40 clk, presetn 5 pclk)
    PASS ir_split      ocm_slice 0.556% (at most 0.6%) from build/signoff/ocm_slice/report.json
    PASS ir_split      ocm_top 1.848% (at most 2.4%) from build/signoff/ocm_top/report.json
    PASS ir_split      sum 2.404% (at most 3.0%)
    PASS port_stage    61.14% of 6853 um2 of rows (at most 70% before hold repair), 25079 cells, x 278.784 to 395.136, y 0.540 to 60.576
    PASS vt_mix        SLVT 7.87% of 84138 cells (at most 32%): SLVT 6623, LVT 77496, RVT 19, unknown 0, 6544 physical-only left out
    PASS vt_mix        SLVT 17.10% of 127872 cells (at most 32%): SLVT 21869, LVT 105862, RVT 141, unknown 0, 7375 physical-only left out
    PASS checks on ocm_slice ocm_top
    PASS lec-layout on ocm_slice ocm_top
    PASS check-faults: every planted fault was caught
    PASS grade-reports: build/handoff/timing

The scan shift ran all 68 chains (10 in the slice alone, 58 at the top; the longest 1,463
flops), the four-state reset ran at both levels, clock-pin slew at SS, TT and FF in both
modes, skew and insertion at SS, TT and FF, and flat timing at SS and FF in both modes
(SS hold +20.3 ps, FF setup +165.0 ps). The flat hold at FF, +0.8 ps on the second
candidate's top run 55, reads +7.1 ps on run 56.

The grade on the release 1.0 layouts and on release 1.1's, at the worst path of each
check (``scripts/read_timing.tcl`` for release 1.0's layouts on their final databases
and extractions, the whole sign-off for release 1.1):

.. csv-table::
   :header: "Level, corner, mode, check", "Release 1.0, its grade", "Release 1.0 layouts, corrected grade", "Release 1.1 (8807777), corrected grade, sign-off"
   :widths: 25, 18, 22, 25

   "top, SS, func, setup", "+9.8 ps", "-11.4 ps, TNS -117 ps", "+14.6 ps"
   "top, FF, func, hold", "+7.7 ps", "+1.4 ps", "+6.8 ps"
   "slice, SS, func, setup", "+16.4 ps", "+6.3 ps", "+6.6 ps"
   "slice, FF, func, hold", "+11.6 ps", "+7.3 ps", "+10.3 ps"

The slice's views are written twice in a clean run: the view stage lists the final
extraction among its inputs only where that file exists when make starts, so the
hand-off step's own make call finds a changed input list and writes them again from the
same database and extraction. The top was built and signed off against the first
writing; the second was not compared with it.

The final files had these MD5 sums:

.. csv-table::
   :header: "File", "MD5"
   :widths: 40, 40

   "build/ocm_slice/layout/final.def", "01de5e9fbe2c8198b27021882e9f9ed6"
   "build/ocm_slice/layout/final.gds", "61b9603cd79269d33d3f77711797124b"
   "build/ocm_slice/layout/final.v", "0d44c6dba4c7fdbfb6171f6af6d38e2a"
   "build/ocm_top/layout/final.def", "edab4afb24e89da27b7e77e82beb92ea"
   "build/ocm_top/layout/final.gds", "1267ef28844fce0d58d1c77065633b14"
   "build/ocm_top/layout/final.v", "4a9f258f4f0965daadb11aec7e22b913"

The GDS files' sums differ from run to run on equal DEFs (the slice's was b2715b8b... in
the second candidate's run, 841c6134... in the 4d0258e clone's and 61b9603c... here).

Release 1.1 candidates
----------------------

Each candidate below is ``make signoff THREADS=8`` from a fresh clone with an empty build
folder on a machine of 15 cores and 47 GB. Neither gave SIGNOFF PASS at both levels.

First candidate, commit 294418e
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Started at 05:47. Its layouts were slice run K and top run 54, the same final DEFs as the
working build folder's. The slice's whole sign-off gave SIGNOFF PASS (28 checks; setup
+6.6 ps, hold +10.3 ps, 134.39 mW, drop 0.39% on VDD and 0.56% on VSS). The top's whole
sign-off failed its IR check on VSS (2.71% against 2.4%, at two tree cells against the
east log macro's side, ``runs/top_layout.rst``, run 55) and passed every other check that
had reported when the run was stopped at 08:11, to leave the machine's memory to the
second candidate: lock, size, structure, design, placement, crossings, equivalence,
bench, grid, parasitics, electrical, slack (setup +18.3 ps at SS, hold +6.4 ps at FF),
corners, coverage, RTL, LVS, macros, gate-level simulation, power, routing, mutants, DRC
and goals. Its clocks, SDC, constraint, exception and levels checks did not finish.

Second candidate, commit 07fd032
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit 07fd032 adds the strips that keep trunk cells off the log macros' sides. Its clean
clone ran from 07:31:28 to 10:11:11 (160 minutes), exit status 2, because the top's
sign-off failed one check.

.. csv-table::
   :header: "Step", "Finished", "Result"
   :widths: 30, 10, 60

   "synthesis of the slice", "07:31:33", "47,747 cells (the sign-off's count)"
   "slice layout to GDS (slice run K)", "07:35:41", "final WNS +6.0 ps, hold +11.1 ps, 84,138 cells, 0 router violations"
   "synthesis of the top", "07:35:57", "77,269 cells"
   "top layout to GDS (top run 55)", "07:45:16", "final WNS +4.1 ps, hold +7.2 ps, 128,188 cells, 0 router violations"
   "whole sign-off of the slice", "08:09:06", "SIGNOFF PASS, 28 checks"
   "whole sign-off of the top", "10:01:55", "SIGNOFF FAIL: 28 checks pass, clocks fails"
   "own checks, planted faults, hand-off views, grade reports", "10:11:11", "every own check passes, every planted fault caught"

The final DEFs are those of slice run K and top run 55 in the working build folder, byte
for byte. The top's failing item, from the sign-off's log:

::

    FAIL  clocks       15 of 16 items passed
            fail port_skew/func/SS/clk: 0.036488 ns (at most 0.0357), u_response.g_port[0].g_entry[1].data[276]$_DFF_P_/CLK at 0.5384, mean 0.5019; 9 of 3661 port registers over
    SIGNOFF FAIL ocm_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

The sign-off holds every port register within 5% of the period of the mean clock arrival.
The response port stage's branch, aimed 24 ps after the mean, put its latest registers
36.5 ps after it at SS (27.5 ps at TT and 21.7 ps at FF pass). The figures of the rest of
the top's sign-off: setup +6.9 ps at SS, hold +7.3 ps at FF (both modes), 634.38 mW, drop
1.25% on VDD and 1.87% on VSS, 0 router violations, DRC on its drawn windows, LVS,
levels (the slice's passing run on the same GDS) and every other check passed. The slice's
sign-off was the first candidate's figure for figure.

The project's own checks in this run, excerpts of its log::

    PASS trunk_layers  8567.7 um of trunk wire, 272.7 um below M5, 0.0 um of it beyond 1.5 um of a pin (0 shapes)
    PASS trunk_layers  21969.3 um of trunk wire, 847.7 um below M5, 0.0 um of it beyond 1.5 um of a pin (0 shapes)
    PASS m6_tracks     0 shapes on 1472 reserved M6 tracks in 46 bands (138 M6 blockages), 133720 nets and all pins read
    PASS clock_slew    SS func: worst 53.5 ps at clkbuf_0__11044_/A (buffer) (at most 60), 0 pins over, 0 untimed
    PASS clock_slew    SS func: worst 57.6 ps at clkbuf_0__026277__copy2/A (buffer) (at most 60), 0 pins over, 0 untimed
    PASS skew_clk      SS: 33.0 ps over 12579 sinks, 247.0 at g_bank[1].u_bank.read_q[155]$_DFFE_PP_/CLK to 280.0 at u_output_queue.g_entry[11].stored[274]$_DFF_P_/CLK (at most 60)
    PASS skew_clk      SS: 54.1 ps over 75184 sinks, 480.5 at u_slice1/g_bank[1].u_bank.read_q[155]$_DFFE_PP_/CLK to 534.5 at u_response.g_port[0].g_entry[1].data[276]$_DFF_P_/CLK (at most 120)
    PASS insertion_clk SS: 534.5 ps at u_response.g_port[0].g_entry[1].data[276]$_DFF_P_/CLK (at most 650)
    PASS flat_setup_ss_func worst 7.1 ps
    PASS flat_hold_ff_func  worst 0.8 ps
    PASS scan-shift on ocm_slice ocm_top
    PASS reset_x       ocm_top: no control output unknown in 600 clk cycles after each reset (rst_n 40 clk, presetn 5 pclk)
    PASS ir_split      ocm_slice 0.556% (at most 0.6%) from build/signoff/ocm_slice/report.json
    PASS ir_split      ocm_top 1.867% (at most 2.4%) from build/signoff/ocm_top/report.json
    PASS ir_split      sum 2.423% (at most 3.0%)
    PASS port_stage    61.14% of 6853 um2 of rows (at most 70% before hold repair), 25115 cells, x 278.784 to 395.136, y 0.540 to 60.576
    PASS vt_mix        SLVT 16.78% of 128188 cells (at most 32%): SLVT 21509, LVT 106538, RVT 141, unknown 0, 7375 physical-only left out
    PASS checks on ocm_slice ocm_top
    PASS lec-layout on ocm_slice ocm_top
    PASS check-faults: every planted fault was caught
    PASS grade-reports: build/handoff/timing

Shift mode and the FF flat checks read as in ``runs/top_layout.rst`` (run 55). The final
files had these MD5 sums:

.. csv-table::
   :header: "File", "MD5"
   :widths: 40, 40

   "build/ocm_slice/layout/final.def", "01de5e9fbe2c8198b27021882e9f9ed6"
   "build/ocm_slice/layout/final.gds", "b2715b8b2d01a003da42c34e14a1ba4b"
   "build/ocm_top/layout/final.def", "3e6d91d8b367586cb5929a5f2b166b13"
   "build/ocm_top/layout/final.gds", "589452b7fd5df710ba97c5e38a823003"

The fix and what is left
~~~~~~~~~~~~~~~~~~~~~~~~

Commit 133b1b4 aims the response port stage's branch at 16 ps after the mean instead of
24 ps (``runs/top_layout.rst``, run 56: the latest branch register 32.7 ps after the tree's
mean in the tree stage's estimate, against 38.3 ps in run 55, final WNS +9.2 ps, hold +7.1
ps, 0 router violations). The sign-off's slack, clocks and IR checks alone on run 56 in
the working build folder passed (setup +14.6 ps at SS, hold +6.8 ps at FF; 1.20% on VDD,
1.64% on VSS; port registers 27.0 ps after the mean at SS); a run of three checks ends
SIGNOFF PARTIAL. The release run above is the whole ``make signoff`` of a commit with the
fix.

Release 1.0
-----------


Release 1.0 is commit dde2130. A fresh clone of it, with an empty build
folder, ran::

    make signoff THREADS=8

from 18:49:35 to 21:34:30 (164 minutes 55 seconds, exit status 0) on this machine's 15
cores and 47 GB. The sign-off runs took ``--record -j 8``, as the Makefile sets them.

.. csv-table::
   :header: "Step", "Finished", "Result"
   :widths: 30, 10, 60

   "synthesis of the slice", "18:49:44", "47,747 cells"
   "slice layout to GDS and views (slice run J)", "18:54:16", "final WNS +17.4 ps, hold +11.6 ps, 0 router violations"
   "synthesis of the top", "18:54:37", "77,269 cells"
   "top layout to GDS (top run 51)", "19:07:14", "final WNS +9.8 ps, hold +7.7 ps, 0 router violations"
   "whole sign-off of the slice", "19:31:37", "SIGNOFF PASS, 28 checks (``runs/slice_signoff.rst``)"
   "whole sign-off of the top", "21:25:42", "SIGNOFF PASS, 29 checks, levels included (``runs/top_signoff.rst``)"
   "own checks and their planted faults", "21:32", "every check passes, every planted fault caught"
   "hand-off views and grade reports", "21:34:30", "both levels' views built; grade reports written"

The slice's and the top's layouts of this run are the same, file for file in their final
DEF, as those built from commit 9761faa in the working build folder (slice run J and top
run 51, ``runs/slice_layout.rst`` and ``runs/top_layout.rst``); dde2130 differs from
9761faa in ``signoff/pending`` alone.

The project's own checks, excerpts of the run's log::

    PASS trunk_layers  8311.6 um of trunk wire, 269.5 um below M5, 0.0 um of it beyond 1.5 um of a pin (0 shapes)
    PASS trunk_layers  23616.4 um of trunk wire, 926.2 um below M5, 0.0 um of it beyond 1.5 um of a pin (0 shapes)
    PASS m6_tracks     0 shapes on 1472 reserved M6 tracks in 46 bands (138 M6 blockages), 132161 nets and all pins read
    PASS clock_slew    SS func: worst 58.1 ps at clkbuf_0__026275_/A (buffer) (at most 60), 0 pins over, 0 untimed
    PASS skew_clk      SS: 67.3 ps over 75184 sinks, 496.7 at u_slice1/g_bank[0].u_bank.read_q[44]$_DFFE_PP_/CLK to 564.0 at u_crossbar.g_port[1].u_skid.g_entry[1].entry[93]$_DFF_P_/CLK (at most 120)
    PASS insertion_clk SS: 564.0 ps at u_crossbar.g_port[1].u_skid.g_entry[1].entry[93]$_DFF_P_/CLK (at most 650)
    PASS flat_setup_ss_func worst 9.8 ps
    PASS flat_hold_ff_func  worst 7.7 ps
    PASS scan-shift on ocm_slice ocm_top
    PASS reset_x       ocm_top: no control output unknown in 600 clk cycles after each reset (rst_n 40 clk, presetn 5 pclk)
    PASS ir_split      ocm_slice 0.428% (at most 0.6%) from build/signoff/ocm_slice/report.json
    PASS ir_split      ocm_top 1.901% (at most 2.4%) from build/signoff/ocm_top/report.json
    PASS ir_split      sum 2.329% (at most 3.0%)
    PASS port_stage    61.68% of 6853 um2 of rows (at most 70% before hold repair), 24671 cells, x 278.784 to 395.136, y 0.540 to 60.576
    PASS vt_mix        SLVT 15.34% of 126629 cells (at most 32%): SLVT 19425, LVT 107062, RVT 142, unknown 0, 7375 physical-only left out
    PASS checks on ocm_slice ocm_top
    PASS lec-layout on ocm_slice ocm_top
    PASS check-faults: every planted fault was caught
    PASS grade-reports: build/handoff/timing

The scan shift ran all 68 chains (10 in the slice alone, 58 at the top), the four-state
reset ran at both levels, clock-pin slew at SS, TT and FF in both modes, skew and
insertion at SS, TT and FF, and flat timing at SS and FF in both modes.

The hand-off views in ``build/handoff/``: for each level its GDS, DEF, LEF, final
netlist, Liberty at SS, TT and FF, SPEF at SS, TT and FF, and the SDC of each mode, and
the grade script with the timing reports (``doc/integration.rst``).

Grade reports of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade-reports target judges only that each report was made, and it passed. Its top
report at SS in the functional mode read setup -6.9 ps at 6 ends (-27.3 ps in all) on
paths from ``noc0_rsp_ready`` to the response selects, where the sign-off passed the
top's setup at +12.2 ps and the flat timing at +9.8 ps. The report's reader
(``scripts/read_timing.tcl``) read the SDC before the SPEF, so that its port reference
was the register nearest the mean clock arrival on unloaded wires, clocked at 577.9 ps
at SS against a mean of 522.8 ps in the sign-off: the flow's fault of slice run I, in the
report script. The flat timing script read its SDC in the same order. Both now read the
SDC again after the SPEF (the first commit after the release). The same report counted 4
data pins over 90 ps at SS by up to 1.5 ps (``load_slew50730/A`` at 91.5 ps), as the
final stage's own report does on its extraction after fill; the stage after routing had
read none on its extraction before fill, and the sign-off's electrical check passed.

After the fix, ``make grade-reports THREADS=4`` on the same layouts in the working build
folder (final DEFs equal to the release run's) read:

.. csv-table::
   :header: "Level", "Corner, mode", "Setup", "Hold", "Transition misses"
   :widths: 10, 14, 12, 12, 30

   "slice", "SS func", "+16.4 ps", "+33.2 ps", "0"
   "slice", "FF func", "+138.9 ps", "+11.6 ps", "0"
   "top", "SS func", "+9.8 ps", "+22.8 ps", "4, at most 1.5 ps over 90 ps"
   "top", "FF func", "+172.8 ps", "+7.7 ps", "0"
   "top, flat", "SS func", "+9.8 ps", "+22.8 ps", ""
   "top, flat", "FF func", "+162.0 ps", "+7.7 ps", ""

Shift mode reads the same hold figures. Each figure is an estimate where it touches the
typical-only SRAM views or, at the top outside the flat rows, the slice's timing views.

Earlier attempts at release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first ``make signoff`` from a clean clone (commit 5881c94) stopped at once: the own
checks were prerequisites of the target, so they ran before any layout existed. They run
after the sign-off since commit ebc211d. A second clean run (commit 5118207) was stopped
in the slice's sign-off: the pending list still held the slice's slack row and the top's
levels row, which the sign-off fails when nothing fails under them, and its top (run 49)
had only +1.5 ps of routed setup. The pending rows went in 2d4a0ec, the setup margin of
the stage after routing and the trunk reroute in 9761faa, and the top's trunk row in
dde2130, before this run.

Repeat on a replacement machine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The machine that built release 1.0 was replaced by another of the same kind (15 cores,
47 GB, the same tool versions as ``tools/README.rst`` gives). Its build folders did not
carry over. A fresh clone of commit 8d1145e (release 1.0 with the records, documents and
the timing report fix that followed it), with an empty build folder, ran::

    make signoff THREADS=8

from 22:47:43 to 01:05:49 (138 minutes, exit status 0).

.. csv-table::
   :header: "Step", "Finished", "Result"
   :widths: 30, 10, 60

   "synthesis of the slice", "22:47:49", "47,747 cells (the sign-off's count, as above)"
   "slice layout to GDS and views", "22:51:09", "final WNS +17.4 ps, hold +11.6 ps, 81,384 cells, 0 router violations"
   "synthesis of the top", "22:51:25", "77,269 cells"
   "top layout to GDS", "22:59:42", "final WNS +9.8 ps, hold +7.7 ps, 126,629 cells, 0 router violations"
   "whole sign-off of the slice", "23:19:05", "SIGNOFF PASS, 28 checks"
   "whole sign-off of the top", "00:55:38", "SIGNOFF PASS, 29 checks, levels included"
   "own checks, planted faults, hand-off views, grade reports", "01:05:49", "every check passes, every planted fault caught"

Every one of the 32 figures in ``runs/signoff.csv`` came out equal in the two sign-off
reports of this run (slice setup +16.2 ps, hold +11.2 ps, 134.75 mW, drop 0.43%; top
setup +12.2 ps, hold +7.3 ps, 633.9 mW, drop 1.90%), and so did every own check's line
quoted above, compared line for line with this run's log (trunk layers, M6 tracks, clock slew 50.5 and 58.1 ps, skew 33.7 and 67.3
ps, insertion 564.0 ps, flat timing +9.8 and +7.7 ps, IR split 2.329%, port stage
61.68%, SLVT 7.83% and 15.34%). The grade reports read as in the table above, the top's
4 data pins over 90 ps at SS included. The layouts are therefore slice run J and top
run 51 again. The release run's files were not at hand to compare byte for byte; so that
a later repeat can, the final files of this run had these MD5 sums:

.. csv-table::
   :header: "File", "MD5"
   :widths: 40, 40

   "build/ocm_slice/layout/final.def", "d5e84fbfcae791b13f263b100edf75b0"
   "build/ocm_slice/layout/final.gds", "0a559ac6a4aa656ddd782036adf60e8a"
   "build/ocm_slice/layout/final.v", "35d7736cdcc52402c9d3afe864465955"
   "build/ocm_top/layout/final.def", "59fa0cc79251d43a841660c8f53ef44c"
   "build/ocm_top/layout/final.gds", "f7f34e6f31121ad80566be7ed0e6f5f0"
   "build/ocm_top/layout/final.v", "266ba1470a20f0e2b30d04d58e8c89b7"
