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
