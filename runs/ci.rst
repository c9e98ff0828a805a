CI on a clean clone
===================

``.ci/run`` (which runs ``make ci``) on a fresh clone of commit ce490b4, with an empty
build folder and a HOME of its own, took about 40 minutes and passed. The CI aim is 30
minutes. Most of the time goes to the mutants of the top bench (1,083 s) and the early
sign-off of the top (399 s).

::

    PASS  mutants      2 of 2 items passed, 291 s        (slice)
    PASS  mutants      2 of 2 items passed, 1083 s       (top)
    PASS  sdc          22 of 22 items passed, 165 s      (slice, early, placed DEF)
    PASS  sdc          23 of 23 items passed, 399 s      (top, early, placed DEF)
    PASS ocm_slice.flow_setup stage final, wns 18.5 ps
    PASS ocm_slice.flow_hold stage final, hold wns 4.2 ps
    PASS ocm_slice.flow_drc 0 router violations
    PENDING ocm_top.flow_setup stage place, wns -28.3 ps
    PASS ocm_top.flow_hold stage place, hold wns 9.5 ps
    PENDING ocm_top.outline
    PASS lec-layout on ocm_slice

The top was placed there at -28.3 ps, against -21.4 ps in top run 8. The flow scripts
that the slice's sign-off work changed (commit 9c80780) also run at the top: a buffer at
every input port and repair of the scan enable tree.

A second run on a fresh clone of commit 1ef27a4, with the strengthened top bench, passed
in about 25 minutes (14:36 to 15:01) with the same figures: slice final +18.5 ps and hold
+4.2 ps with no router violation, top placed at -28.3 ps and hold +9.5 ps, the outline and
the placed setup slack of the top pending. Its top mutants took 594 s.

Third run: the top through detailed routing
-------------------------------------------


From commit f3220ca, ``make ci`` takes the top through detailed routing, and the bench
step adds coverage at both levels. ``.ci/run`` on a fresh clone of that commit, with an
empty build folder, a HOME of its own and 8 threads, started at 19:23. It had not ended
when it was stopped at 21:05, in the top's detailed route.

::

    PASS  coverage     3 of 3 items passed, 52 s         (slice: lines 327 of 327, branches 112 of 112)
    PASS  mutants      2 of 2 items passed, 174 s        (slice)
    PASS  mutants      2 of 2 items passed, 772 s        (top)
    PASS  coverage     3 of 3 items passed, 948 s        (top)
    slice final: wns 18.6 ps, hold 4.8 ps, 0 router violations, 0 unrouted nets
    top clock tree: wns -99.3 ps, tns -12.6 ns, hold +0.3 ps
    top detailed route: 19,329 violations after the fourth iteration, 18,734 of them M7 shorts;
                        19,181 after the sixth

The same commit's top run 24, in the working tree, had placed and clocked otherwise
(clock tree -94.3 ps, -26.4 ns, +1.2 ps) and ended its route at 2,539 violations, and the
slice's final figures differ from the second run's (+18.5 ps, +4.2 ps) by a few ps. So the
layout does not repeat exactly between these runs, although the thread count is pinned.
The 180-minute limit was not reached, and the flow gate, the checks and the equivalence
of the layout netlists did not run in this CI run.

Fourth run: the top's layout equivalence
----------------------------------------


CI on commit c797aec (the flow of f3220ca) failed after 7,658 s with exit code 2. Its
output ended in the equivalence of the layout netlists: the slice's passed, and the top's
routed netlist, checked against the RTL, ended as inconclusive after 855 s:

::

    FAIL outline       die 592.272 x 352.700 um, 1.679:1 (target 2.0:1 within 10%)
    PENDING ocm_top.outline
    PASS scan_chains   56 of 56 scan outputs traced to their scan inputs, 16 with flops of this level (16 set), 40 through hardened slices
    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; name the reset, ...
    FAIL ocm_top-lec-layout: exit 2, see build/ocm_top/lec_layout/lec.run

The same check on top run 24's routed database in the working tree ended the same way
after 857 s, and with the two resets named it used up its share of the budget after
1,707 s. The top's routed netlist is now compared with the top's synthesized netlist,
register by register, and that netlist with the RTL by the synthesis's own check, which
the layout check waits for (commit a5f88f3): 25 s and 5 s with four threads on run 25's
routed database, and exit code 1 on a copy with one AND gate made an OR.

So that CI run had taken the top through detailed routing, the flow gate and the checks
within 7,658 s, under the 180-minute limit.

Fifth run: the committed flow of commit 2919939
-----------------------------------------------


``.ci/run`` on a fresh clone of commit 2919939, with an empty build folder, an empty HOME
and 8 threads, took 4,430 s up to the flow gate, which failed:

::

    PASS  bench        16 of 16 items passed, 196 s       (top)
    PASS ocm_slice.flow_setup stage final, wns 18.6 ps
    PASS ocm_slice.flow_hold stage final, hold wns 4.8 ps
    PASS ocm_slice.flow_drc 0 router violations
    PASS ocm_slice.flow_unrouted 0 unrouted nets
    PENDING ocm_top.flow_setup stage route, wns -215.8 ps
    PASS ocm_top.flow_hold stage route, hold wns 1.5 ps
    PENDING ocm_top.flow_drc 14463 router violations
    FAIL ocm_top.flow_unrouted 6 unrouted nets
    FAIL flow-gate: ocm_top

The top's route left 6 signal nets without wire, between hold buffers and NoC pin buffers
in the south margin, which the pending list did not name. With the row
``ocm_top.flow_unrouted`` added to the clone's pending list, the rest of ``make ci``
(``make flow-gate checks check-faults lec-layout THREADS=8``) passed in the same clone in
108 s: 106 PASS lines, the four pending top items, the planted faults failing as meant
(the outline and IR split lines marked FAIL are those planted cases and the pending
outline), and the layout equivalence of both levels (the top's chained through its
synthesized netlist, 5 s). The top's timing figures are the global route's estimate,
since the extraction refused the shorts. Of the 14,463 router violations most lie in the
south margin and in the spine west of the centre (M2, M4 and M6 end-of-line and shorts);
58 pairs of climbs share one M7 track over the whole height of a slice.

Rehearsal of commit 1e01056 (the flow of runs 30 to 35), in parts
------------------------------------------------------------------

A fresh clone of commit 1e01056 with an empty build folder and an empty HOME ran CI's
steps at 8 threads, at low priority beside the top's whole sign-off, in three parts.
``.ci/run`` itself was stopped during the top's bench, when the machine ran short of memory
beside the sign-off, after the slice's bench had passed (bench 13 of 13, coverage 3 of 3,
mutants 2 of 2). ``make layout-ci THREADS=8`` then took both levels through detailed
routing in about 18 minutes, and ``make early flow-gate checks check-faults lec-layout
THREADS=8`` passed in about 15 minutes: 115 PASS lines, the top's pending flow items and
outline, the planted faults failing as meant, and the layout equivalence of both levels
(the top's in mode settled, 15 s).

::

    PASS ocm_slice.flow_setup stage final, wns 18.6 ps
    PASS ocm_slice.flow_hold stage final, hold wns 4.8 ps
    PASS ocm_slice.flow_drc 0 router violations
    PASS ocm_slice.flow_unrouted 0 unrouted nets
    PENDING ocm_top.flow_setup stage route, wns -66.2 ps
    PENDING ocm_top.flow_hold stage route, hold wns -3.0 ps
    PASS ocm_top.flow_drc 0 router violations
    PASS ocm_top.flow_unrouted 0 unrouted nets
    PASS lec-layout on ocm_slice ocm_top

The clone's slice came out a little apart from the slice views that the local top runs use
(slice run G: the same LEF, Liberty that differs in its tables, final WNS 18.6 against
18.5 ps), so the clone's top is a run of its own: its route went 35,041, 251, 151, 0
violations (run 35: 35,010, 225, 143, 0), and its route stage reads WNS -66.2 ps, hold
-3.0 ps and 84.6 ps of clock-pin slew (run 35 at the same stage: -58.4, -10.3 and 65.4 ps).
The top's bench, which CI runs first, was not run in this rehearsal; it passed in the
whole sign-off of run 35 on the same RTL.

Rehearsal of 3fd3764 (layout only)
----------------------------------

A clean clone of commit 3fd3764 ran ``make layout-ci THREADS=8`` in a fresh build folder,
at low priority beside the whole top sign-off. The slice came out as slice run I to the
last figure: the final summary and the slice's LEF and SS Liberty views are identical to
the recorded ones (``cmp``). The rehearsal was stopped in the top's flow, so that the
sign-off's DRC had the cores, and the flow gate and the rest of ``make ci`` did not run in
it. The top of that commit is run 48's inputs, which the fresh build of run 48 made with
the same command.

Rehearsal of release 1.0's records commit
-----------------------------------------

``.ci/run`` on a fresh clone of commit f21eb56, with an empty build folder and a HOME of
its own, ran from 21:47:23 to 22:21:41 (34 minutes 17 seconds) and passed. Its flow gate
repeated the release run's figures (``runs/release.rst``), as the pinned thread count
intends::

    PASS ocm_slice.flow_setup stage final, wns 17.4 ps
    PASS ocm_slice.flow_hold stage final, hold wns 11.6 ps
    PASS ocm_slice.flow_drc 0 router violations
    PASS ocm_top.flow_setup stage eco, wns 9.8 ps
    PASS ocm_top.flow_hold stage eco, hold wns 7.7 ps
    PASS ocm_top.flow_drc 0 router violations
    PASS ocm_top.flow_unrouted 0 unrouted nets
    PASS lec-layout on ocm_slice ocm_top

The top's mutants took 678 s and its early sign-off 309 s. The three ``FAIL ir_split``
lines in its log are the planted faults' own output, each caught.

Rehearsal on a replacement machine
----------------------------------

On the machine that replaced the release machine, ``.ci/run`` on a fresh clone of commit
8d1145e, with an empty build folder and an empty HOME, ran from 01:07:48 to 01:40:30 (32
minutes 42 seconds) and passed, exit status 0. It installed python3-docutils, which the
new machine lacked. Its flow gate gave the same figures as the release run::

    PASS ocm_slice.flow_setup stage final, wns 17.4 ps
    PASS ocm_slice.flow_hold stage final, hold wns 11.6 ps
    PASS ocm_slice.flow_drc 0 router violations
    PASS ocm_slice.flow_unrouted 0 unrouted nets
    PASS ocm_top.flow_setup stage eco, wns 9.8 ps
    PASS ocm_top.flow_hold stage eco, hold wns 7.7 ps
    PASS ocm_top.flow_drc 0 router violations
    PASS ocm_top.flow_unrouted 0 unrouted nets
    PASS check-faults: every planted fault was caught
    PASS lec-layout on ocm_slice ocm_top

The top's mutants took 678 s, as before. The ``FAIL`` lines in its log are the planted
faults' own output, each caught.

Rehearsal of the corrected grade
--------------------------------

``.ci/run`` on a fresh clone of commit 9c3a33c (the corrected grade, the response port
stage's branch and the top's placement density of release 1.1, with the records of slice
run K and top runs 52 to 54), with an empty HOME, ran from 05:49:49 to 06:22:06 (32
minutes) and passed, exit status 0. It ran beside the release build of commit 294418e on
the same machine. Its flow gate gave the figures of slice run K and top run 54::

    PASS ocm_slice.flow_setup stage final, wns 6.0 ps
    PASS ocm_slice.flow_hold stage final, hold wns 11.1 ps
    PASS ocm_slice.flow_drc 0 router violations
    PASS ocm_slice.flow_unrouted 0 unrouted nets
    PASS ocm_top.flow_setup stage eco, wns 11.3 ps
    PASS ocm_top.flow_hold stage eco, hold wns 6.8 ps
    PASS ocm_top.flow_drc 0 router violations
    PASS ocm_top.flow_unrouted 0 unrouted nets
    PASS check-faults: every planted fault was caught
    PASS lec-layout on ocm_slice ocm_top

The slice's mutants took 150 s and the top's 648 s.

Rehearsal of release 1.1
------------------------

``.ci/run`` on a fresh clone of commit 83e4593 (release 1.1 with its records and
documents), with an empty build folder and an empty HOME, ran from 22:01:52 to 22:24:36
(22 minutes 44 seconds) and passed, exit status 0. Its flow gate gave the figures of slice
run K and top run 56 after routing::

    PASS ocm_slice.flow_setup stage final, wns 6.0 ps
    PASS ocm_slice.flow_hold stage final, hold wns 11.1 ps
    PASS ocm_slice.flow_drc 0 router violations
    PASS ocm_slice.flow_unrouted 0 unrouted nets
    PASS ocm_top.flow_setup stage eco, wns 9.3 ps
    PASS ocm_top.flow_hold stage eco, hold wns 7.2 ps
    PASS ocm_top.flow_drc 0 router violations
    PASS ocm_top.flow_unrouted 0 unrouted nets
    PASS lec-layout on ocm_slice ocm_top

The slice's mutants took 117 s and the top's 525 s. The ``FAIL`` lines in its log are the
planted faults' own output, each caught.
