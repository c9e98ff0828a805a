Release 1.0: the recorded ``make signoff``
==========================================

Release 1.0 is commit dde2130, tagged ``v1.0``. A fresh clone of it, with an empty build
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

Grade reports
-------------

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

Earlier attempts
----------------

The first ``make signoff`` from a clean clone (commit 5881c94) stopped at once: the own
checks were prerequisites of the target, so they ran before any layout existed. They run
after the sign-off since commit ebc211d. A second clean run (commit 5118207) was stopped
in the slice's sign-off: the pending list still held the slice's slack row and the top's
levels row, which the sign-off fails when nothing fails under them, and its top (run 49)
had only +1.5 ps of routed setup. The pending rows went in 2d4a0ec, the setup margin of
the stage after routing and the trunk reroute in 9761faa, and the top's trunk row in
dde2130, before this run.

Repeat on a replacement machine
-------------------------------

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
