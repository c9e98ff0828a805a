Aegina-OCM verification plan
============================

Aegina-OCM is verified at two levels, the slice (``ocm_slice``) and the top
(``ocm_top``), each by a self-checking testbench that drives only the ports
and compares every response, event and register against a reference model in
SystemVerilog. Two Murphi models check the ordering and pipeline rules that the
benches cannot reach exhaustively. The sign-off command runs the benches on the
RTL and on the netlists, scores them with mutants and coverage, and checks the
layout. The project's own scripts check the floorplan and scan targets, the Vt
mix and the duplicated decoders, and each of them is tested against planted
faults.

The specification of what the benches check is *Aegina-OCM interface*. Results
of runs are recorded in runs/, and a figure given here names the run it came
from.

Testbenches
-----------

Both benches use plain-write models of the three SRAM macros (``tb/macros/``),
with the kit's ports, because the kit's own model ORs each write into the old
word. The runs of each bench are listed in its design description
(``designs/ocm_slice.json`` and ``designs/ocm_top.json``), one ``+test=NAME``
argument a run. The sign-off command runs every one of them, and a run passes
when it prints ``BENCH PASS`` and ends without an error.

Two figures are printed and collected by the sign-off command:

.. csv-table::
   :header: "Figure", "Meaning", "Limit"
   :widths: 30, 50, 20

   "``FIGURE idle_read_latency N``", "largest cycle count from a request at the port to its response, with no other traffic", "6 at the slice port, 12 at the top"
   "``FIGURE accesses_per_kcycle N``", "responses per 1,000 cycles over a sustained run", "2,400 over the four NoC ports"
   "``FIGURE stream_accesses_per_kcycle N``", "requests accepted per 1,000 cycles from one port streaming alone to consecutive words, the lowest of the four ports", "990 at the top"

The top's workload run also prints ``FIGURE workload_start_ns`` and
``FIGURE workload_end_ns``, which bound the window of its activity for the
power analysis.

Slice bench
~~~~~~~~~~~

``tb/ocm_slice_tb.sv`` drives the slice ports as the top does, with request
and response credits, and checks against ``tb/ocm_slice_model.sv``. It checks
responses in issue order, every event at the event ports with its cycle, the
credit pulses and ``init_done``. Errors are planted by writing words with bad
check bits through the port. Every scrub event, in every run, is checked
against the scrub setting in force at its issue cycle: scrubbing enabled, and
at least the interval since the bank's previous scrub event.

.. csv-table::
   :header: "Run", "Checks"
   :widths: 20, 80

   "latency", "writes and reads with no other traffic in every bank, rows 0 and 255. Prints ``idle_read_latency``."
   "workload", "4,000 random reads and writes over all banks, about one write in 50 with a single-bit error. Prints ``accesses_per_kcycle`` at the slice port."
   "errors", "a single-bit error at every bit of the word, read twice in random order, correction, write-back and events"
   "syndromes", "a single-bit error in every lane, at every position, in every bank"
   "writeback_race", "a write to the row in each cycle from a corrected read to its write-back and one after, two reads of a row before its write-back lands, writes to neighbouring rows and banks, and the one-cycle wait of a request in a write-back cycle"
   "scrub", "scrub reads of planted errors, interval spacing, priority against requests and write-backs"
   "scrub_interval", "two banks with a double error in every row, so that every scrub read of them is seen: the enable and interval in one write, the interval before the enable and after it, shorter and longer intervals, disabling within and past the interval, a longer interval two cycles and one cycle before the old one runs out, intervals 0 and 65,535. The first read after each change must come in the first cycle that the rule allows, or one later."
   "credits", "response credits withheld and returned at several rates, 18 requests outstanding at each stall"
   "selftest", "every lane and syndrome bit at the slice input checker and the bank checkers, on clean and bad words"
   "addr_error", "address-error requests answered in their place, with no bank access and no event"
   "reset", "reset in mid-traffic, a request in the first cycle after ``init_done``, and a reset while a write-back is pending"

The full run at commit c203079 (``signoff run signoff/ocm_slice.toml --only
lock,design,bench``) passed all ten runs and gave ``idle_read_latency`` 6
and ``accesses_per_kcycle`` 999.

Top bench
~~~~~~~~~

``tb/ocm_top_tb.sv`` drives the four NoC ports and the APB port, and checks
against ``tb/ocm_ref_model.sv``. It was written from the interface, apart from
the RTL. The model keeps every write that a read may still
see, because the order across ports is free, and the expected state of the FCU
and the registers. Every log record is read back over APB and compared.

.. csv-table::
   :header: "Run", "Checks"
   :widths: 20, 80

   "workload", "sustained uniform traffic on four ports with ``rsp_ready`` high. Prints ``accesses_per_kcycle`` and the activity window."
   "latency", "uncontended reads and writes from every port, then 400 requests to consecutive words streamed from each port alone. Prints ``idle_read_latency`` and ``stream_accesses_per_kcycle``."
   "inject", "single errors at every bit position of every lane, double errors in data and check bits, a single error in lane 0 with a double in lane 2, each written through a port in bursts within the event capacity, then read. Then one word in every bank, each lane holding a data bit and a check bit outside that bit's column. The syndrome is one bit from a column, and across the banks every data column is tried once. Correction, write-back, the ordered log, ``rsp_error`` and ``fault``."
   "overflow", "four ports at once overrunning the 32-entry queue, spaced writes filling the log, LOST, FAULT and the log after a drain"
   "selftest", "self-test of all 28 checkers, a checker armed with no traffic, a real double error at an armed bank and hop checker, a single error at an armed bank checker (corrected, not written back)"
   "scrub", "planted errors found and written back by the scrubber, the reset interval, two reads of one bank 8,200 or 8,201 cycles apart at an interval of 8,200, no read within 1,000 cycles of enabling the longest interval, a short interval, scrub disabled. Then two banks in two slices with a double error in each of their first 28 rows, so that every scrub read of them is logged, under 19 SCRUB writes in every order of enable and interval, shorter and longer, and 0xFFFF with the enable."
   "addr_error", "out-of-range requests from every port, answered in order with no access"
   "backpressure", "``rsp_ready`` held low on one port for long stretches"
   "reset_core", "four core resets that fall while one port streams and every port keeps a request offered with ``rsp_ready`` high, the request taken in the first cycle in which the ports open, core reset in mid-traffic, STATUS during the reset, an APB access that waits for it, and a core reset in each ``pclk`` cycle of a read, a write and a log read"
   "reset_apb", "APB reset alone at its minimum length, after odd and even numbers of accesses and in each ``pclk`` cycle of a transfer, the pending mark"
   "reset_both", "both resets at their minimum lengths"
   "collide", "two writes and a read and a write of one word in one cycle, writes against pending write-backs from the same and another port, two reads before the write-back lands, random traffic over a few words"

Every run counts the ``clk`` edges after each fall of ``rst_n``. It fails on
a request or response transfer, or on ``req_ready`` or ``rsp_valid`` high, from
the fourth edge until the ports open again, which covers design review V2 in
every reset of every run. Design review V1 is covered by the workload run's
sustained rate, the idle read latency and the one-port streams of the latency
run. A stream shows a column stage that halves a port's rate, and the
sustained run shows one that costs throughput under contention.

The top bench's results are recorded in runs/, and none are claimed here.

Protocol models
---------------

Two Murphi models in ``model/`` check the rules of *Aegina-OCM
specification*, section Rules settled by the protocol models. ``make model``
runs them outside CI through ``model/model.mk``. Each model is translated by
``rumur`` (Debian package rumur), with 4 threads and stuck-state deadlock
detection, compiled with ``cc -O2 -mcx16``, and run with a limit of 300 s. The
outputs are in ``build/model/``. A run passes only when the verifier exits 0 and
prints "No error found".

.. csv-table::
   :header: "Run", "Sizes", "States", "Rules fired", "Time", "Result"
   :widths: 12, 40, 13, 13, 8, 14

   "order", "2 ports, 2 slices, order queue 2, slots 2, output queue 2, response entries 1", "1,077,632", "6,042,084", "31 s", "no error"
   "order_wide", "as order, response entries 2", "3,615,152", "22,580,012", "110 s", "no error"
   "bank", "one bank, 2 rows, 6 stages", "1,416,486", "49,166,272", "110 s", "no error"

These are from one ``make model`` run of the models of commit b1a7281 (exit 0,
4 min 31 s in all). The bank run took up to 204 s on a machine shared with other
4-thread jobs. If it passes the limit, its array upset input is the first to
cut, because it triples every cycle's choices. A larger order run (3 slots, a
3-entry output queue, 2 response entries) found no error in 445 s by hand and
is left out of ``make model`` by the time limit.

Order model
~~~~~~~~~~~

``model/order.m`` has two ports and two slices, every link, credit and
``rsp_ready`` step as a separate transition. Each port has its head-of-line
request, its order queue and its output register; the model's accept step,
which writes the order queue entry, stands for the crossbar's grant. Each
slice has its round-robin arbiter, request credits, input slots, in-order
issue, one FIFO for responses in flight and queued, response credits and the
top's response buffer.

It checks that a response reaching the NoC is the oldest owed to its port and
that no request is answered twice. It checks that every order queue entry
matches a request of that port somewhere in that slice's path, that credits are
conserved and within their sizes, and that no item arrives without a free
place. For deadlock, a free transition stops new requests, and any state that
then has no transition left and is not empty is an error.

Two ports and two slices are the smallest size at which two ports meet in one
arbiter and one port waits on a slice whose buffer head belongs to the other.
The argument for any size is that the oldest granted request is at the head of
its port's order queue and of every queue of its slice, so it can always
finish. The depths matter only through output queue at least equal to slots.
The model leaves out data, reads against writes, address errors (they take a
slot and answer like any request), reset and initialization, cycle latency and
throughput, the skid buffers, and more than 2 ports or 2 slices.

Bank model
~~~~~~~~~~

``model/bank.m`` is one bank, cycle by cycle, with the read, syndrome,
corrected, output and write-back registers, one waiting request, the scrub
pointer and the initializer. Every cycle it chooses freely a request (a read,
or a write of a clean, one-bit or two-bit error word), scrub due, one array
upset, a fault in either decoder or corrector copy, and reset. Data is reduced
to a mark per row of whether a copy in flight is older than the last write.

It checks that every read finds the last written value, that a write-back
never carries a stale word or stores an error, that every agreed corrected read
writes back or was cancelled, that nothing reaches the bank during
initialization, that a request waits at most 5 cycles, and that every row holds
its last write once initialization ends.

It leaves out the self-test, response data, ``rsp_error`` and the event record,
the order of writes against reads in the responses, the other banks and the
issue order across them, and the scrub interval counter, whose firing is a free
input.

Counterexamples
~~~~~~~~~~~~~~~

Each model was also run with one rule changed, in a copy outside ``model/``,
to show that it fails for the right reason. The changed copies are not kept.

.. csv-table::
   :header: "Change", "Failure", "Test"
   :widths: 30, 40, 30

   "request wait limit 4, or 1", "five (or two) corrected reads in a row make a later read wait 5 cycles", "``tests/cases/bank_writeback_stall.txt``"
   "cancel rule removed", "a scrub write-back overwrites a newer write", "``tests/cases/bank_writeback_cancel.txt``"
   "write-back without the comparator", "a faulty first corrector stores two errors", "``ocm_top_tb`` selftest and inject, single error at an armed bank checker"
   "output queue of 1 with 2 slots", "deadlock with both slots full", "sizing rule, no test"
   "a port that ignores its order queue", "a port takes a response from the wrong slice", "order model itself"

The two files in ``tests/cases/`` state the cycle-by-cycle cases. The slice
bench checks the single write-back stall and the cancel window of request
reads, but it does not replay the five-deep stall or the scrub cancel case.

Mutants and coverage
--------------------

Mutants and coverage are sign-off checks. Mutants run from the first landing
whose bench passes, and coverage from RTL freeze. A surviving mutant leads to a
better test or to a row in *Aegina-OCM design review*.

The whole sign-offs of release 1.0 (``runs/release.rst``) caught, on the slice
bench, 29 of 30 mutants over all modules (96.7%, at least 85 required) and 19 of
20 in control logic (95%, at least 70), and on the top bench 30 of 30 and 18 of
20 (100% and 90%). Lines and branches are covered at 100% and 100% in the slice
and at 99.6% and 97.9% at the top. The survivors, each with the run that first
showed it in ``runs/bench.rst``:

.. csv-table::
   :header: "Level", "Mutant", "Meaning"
   :widths: 10, 45, 45

   "slice", "30: ``~init_active`` stuck at 1 in the issue logic", "a request issued during initialization, which the slice protocol forbids, so no legal stimulus shows it"
   "slice", "105: bank 2's corrected-word compare stuck at agree", "cannot be shown from the ports (design review L3)"
   "top", "91: the port stage checker's reset held inactive in the FCU's ``log_read_pending``", "changes the register only in the second cycle of a core reset, whose minimum is 40 cycles"
   "top", "92: the slice input checker's ``test_arm`` stuck at 0", "the checker compares against the same register that holds the injected bit (design review L1; an induction proof of the checker against its mutant passed)"

An earlier slice run at commit 7da6d24 (27 of 30) left four survivors: the
self-test injection of the input checker (design review L1), a bit of a
write-back row, the scrubber's idle condition and bank 2's compare. The slice
bench has gained the held-write, written-back-row and protocol-model cases since
(``runs/bench.rst``).

Project check scripts
---------------------

``scripts/checks.mk`` holds the checks that the sign-off command does not make
on a placed level. ``make checks`` runs them on every level with a placed
database, and CI runs it after placement. Each line of output starts with
``PASS``, ``FAIL`` or ``INFO`` and the name of the check. A failed check passes
the target only when its name is listed in ``signoff/pending`` as
``LEVEL.CHECK``. With ``CHECK_STAGE=floorplan`` or ``pdn`` a level is checked
on that database when it has no later one. The scan chains are stitched after
the first placement, so the scan checks fail on those stages.

.. csv-table::
   :header: "Script", "Checks"
   :widths: 25, 75

   "``check_floorplan.tcl``", "outline aspect (slice 1.96 to 2.04:1, top 1.9 to 2.1:1), die area within the outline goal of the level's limits, slice utilization (62% within 1.5 points), macro orientation (R0, MX, MY, R180 only), 1 um keep-out around macros, pin sides, the slice's macro row in bank order, the reserved M6 bands and supply straps clear of them, routing layers (M6 slice, M7 top), scan flops, every chain traced from input to output on one clock, at most 1,500 flops a chain, every scan flop on a chain, and no chain ending on a synchronizer's first stage"
   "``check_vt.tcl``", "SLVT at most 32% of the level's instances, physical-only cells left out"
   "``check_copies.py``", "both decoder copies and both corrector copies present in every checker of the synthesized and placed netlists, each at least half the size of its twin, and the number of hop and bank checkers"

At the top, ``check_floorplan.tcl`` also holds the layout to the cross-shaped
spine. The slices stand two by two (R0 south, MX north), and the side, south
and north margins are at most 12 um. The column's width and the arm's height
are reported. Every NoC pin is on the south edge under the column, the data
pins of lanes 0 and 1 west of its centre line and those of lanes 2 and 3 east
of it, with ``clk`` and ``rst_n`` within 5 um of that line. The APB pins,
``pclk``, ``presetn`` and ``fault`` are on the east edge and the scan pins on
the west edge, all within the arm. The reserved M6 bands must cover both
margins and the whole column in each row of slices. The port-stage rows (the
column's rows up to ``port_stage_depth`` above the south slices) must be at
most 70% full before hold repair and 78% after it, because hold repair adds
about three delay cells for each of the 1,292 NoC inputs there. The log macros
must be upright (R0 or MY) in the column above the arm.

``make check-faults`` shows that each check catches its own fault. It plants
the faults below and fails unless each check fails, naming the planted reason.

.. csv-table::
   :header: "Fault", "Planted in", "Check that must fail"
   :widths: 20, 45, 35

   "``macro_r90``", "a copy of the placed slice, one macro at R90", "``macro_orient``"
   "``m6_band``", "a copy of the placed slice, one band's blockage removed", "``m6_bands``"
   "``pin_side``", "a copy of the placed slice, one pin moved to the south edge", "``pin_sides``"
   "``scan_break``", "a copy of the placed slice, one chain opened", "``scan_chains``"
   "``noc_pin_out``", "a copy of the top, one NoC pin moved under the south-west slice", "``pin_sides``"
   "``lane_swap``", "a copy of the top, a lane 0 pin and a lane 3 pin swapped", "``pin_sides``"
   "``clk_aside``", "a copy of the top, ``clk`` moved 10 um west", "``pin_sides``"
   "``apb_pin_high``", "a copy of the top, one APB pin moved above the arm", "``pin_sides``"
   "``m6_column``", "a copy of the top, one band's blockage in the column removed", "``m6_bands``"
   "``margin_wide``", "a copy of the top, the north margin widened to 13.6 um", "``channels``"
   "``outline_tall``", "a copy of the top, the die 20 um taller (1.89:1)", "``outline``"
   "``die_grown``", "a copy of the top, the die 6 um larger on every side", "``die_area``"
   "``port_stage_full``", "a copy of the top, 3,500 um2 of cells moved into the port-stage rows", "``port_stage``"
   "``log_macro_south``", "a copy of the top, one log macro moved south of the arm", "``log_macros``"
   "``log_macro_mx``", "a copy of the top, one log macro turned to MX in place", "``log_macros``"
   "``slvt_heavy``", "``tests/cases/checks_vt_slvt_heavy.def``", "``vt_mix``"
   "``copies_folded``", "``tests/cases/checks_copies_folded.v``, one decoder folded into its twin", "``copies``"

The floorplan faults are planted by ``tests/cases/checks_floorplan_faults.tcl``
into ``build/checks/``. The slice's come from its placed database and the top's
from its last one (the same database that ``make checks`` reads), and a fault
whose database is missing fails the target.

Runs on the final layouts
-------------------------

The final layouts of release 1.1 are slice run K and top run 56, built under the
corrected grade by ``make signoff THREADS=8`` from a clean clone of the release commit
(8807777); every step below passed there, with SIGNOFF PASS at both levels. Release 1.0's
final layouts, slice run J and top run 51, were built and passed the same way under the
grade that it had (``runs/release.rst``). That one command ran, on them: the whole
sign-off of each level (gate-level simulation of the bench on the synthesized and routed
netlists, equivalence, coverage and mutants included), the scan shift simulation through
all 68 chains, the four-state reset simulation, flat timing across the levels at SS and
FF in both modes, the project's checks of the floorplan, Vt mix, decoder copies, clock
trunk layers, M6 bands, clock-pin slew at every corner and mode, skew, insertion delay
and the split IR budget, the planted faults of those checks, the equivalence of each
level's layout netlist with its RTL, and the hand-off views with their grade reports.
``runs/release.rst`` gives each result.

Not run on the final layouts: the TT corner in the flow's own repair (the flow repairs
at SS and FF; the sign-off times TT as well), and the bank protocol model's coverage of
the scrub interval rule, which treats a scrub as a free input.
