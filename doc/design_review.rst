Aegina-OCM design review
========================

The architecture went through two reviews before design work, each against
the requirements and the architecture alone. Each finding is a failing case
worked through step by step. Findings R1 to R10 come from the first review and
S1 to S5 from the second. Rows M1 to M4 are failing cases that the protocol
models found, and rows L1 to L12 are weaknesses found later in the benches,
mutants and first layouts. These later rows have not been through a review.
Rows V1 to V3 come from the review of revision 2 of the top floorplan and of
the RTL changes it brings. Every fix is part of the specification, and the
last column names the run or check that covers it, or says that none does.

.. csv-table::
   :header: "ID", "Failing case", "Severity", "Fix", "Covered by"
   :widths: 5, 33, 8, 30, 24

   "R1", "With valid/ready across a boundary registered on both sides, ``rsp_ready`` reaches the slice two cycles late, so a held response is overwritten and a port waits for ever. Credits with one or two buffer entries cap a slice at 0.78 or 1.60 accesses a cycle.", "high", "Credits across the slice boundary (``req_credit``, ``rsp_credit``), with input slots, response entries and output queue sized for the credit loop (now 6, 6 and 12, see S5).", "``ocm_top_tb`` workload and backpressure, ``ocm_slice_tb`` credits, order model"
   "R2", "``presetn`` at 2 ``pclk`` + 3 ``clk`` cycles (12.1 ns) after an odd number of accesses lets the ``clk`` side leave reset before the ``pclk`` toggle clears, and one or two spurious register accesses follow.", "high", "Minimum lengths counted in the slower clock: ``presetn`` 5 ``pclk`` cycles (25 ns), ``rst_n`` 40 ``clk`` cycles (28.6 ns).", "``ocm_top_tb`` reset_apb, reset_core and reset_both, four-state reset simulation"
   "R3", "A core reset during an APB access clears both toggles, so the access ends as if acknowledged, with stale read data, and a write is lost without notice.", "medium", "A pending mark in the ``pclk`` domain, cleared only by ``presetn``. The interrupted access ends after the core reset with ``apb_pslverr`` = 1 and no effect.", "``ocm_top_tb`` reset_core"
   "R4", "An out-of-range address has no ordered way back. Answered at the top it overtakes an older response, and sent on by its slice bits it overwrites a valid word. With three banks, bank code 3 maps nowhere.", "medium", "``req_error`` on the slice request, answered by the slice in issue order without a bank access. A bank field of ``BANKS`` or more is an address error.", "``ocm_top_tb`` addr_error, ``ocm_slice_tb`` addr_error"
   "R5", "The write-back issued in the cycle the comparator first saw the corrected words, so a faulty corrector could store a double error in a correctable word.", "medium", "Write-back at *t* + 6 only after agreement, none on disagreement (with ``rsp_error`` = 1), cancel window widened to writes issued in *t* + 2 to *t* + 6.", "bank model, ``ocm_slice_tb`` writeback_race, ``ocm_top_tb`` collide"
   "R6", "A field self-test makes a real disagreement and raises the fault line, 28 times for a full test, and cannot be told from a comparator fault.", "medium", "Self-test events are marked and kept off the fault line, and the response uses the first corrector. The exact-difference rule of S3 completes the fix.", "``ocm_top_tb`` selftest, ``ocm_slice_tb`` selftest"
   "R7", "With 12 um margins on all sides, a 48 um spine and upright log macros, the die is 548 x 322 um (1.70:1). The crossing count of 1,250 left out about 220 event and configuration wires.", "medium", "North and south margins near zero, a cell-free column at the spine's centre, 1,470 crossing wires. Rotating the log macros was withdrawn under S2. See L7 for the die.", "floorplan check script, global-route congestion at the spine's centre"
   "R8", "With the IR drop split 1.0% slice and 2.0% top, the macro rows alone (2.2 W/mm\ :sup:`2`) give about 3.7% at the top with one feed point per bump, and 1.8% with points across the pad, while a slice fed on its pins uses about 0.2%.", "medium", "Split 0.6% slice and 2.4% top, each bump as several points across its pad, M8 and M9 pitch over the macro rows from the slice's measured current.", "sign-off IR analysis at both levels, IR split script"
   "R9", "A cell derate for the typical-only macro views replaced the global one, so the aging derate missed the macros and clock-to-output was timed at 240 ps instead of 249 ps.", "medium", "The grade sets 1.144 late and 0.90 early on the macros' own cells.", "grade script's timing report of the macro arcs, sign-off constraint check"
   "R10", "Four ports writing bad words in consecutive cycles give 12 events a cycle against one record out, each single-bit error costs at least four records and a drain takes about 140 cycles, so 1% injection in the sustained run loses records after about 6,000 cycles.", "low", "Sustained and burst capacity stated in the interface. Injection runs apart from the throughput run in bursts within capacity, and a separate run fills the queue and the log.", "``ocm_top_tb`` inject and overflow"
   "S1", "Synthesis can merge the two decoder or corrector copies, which compute the same function of the same inputs. A fault in the shared logic then reaches both, and the comparator sees agreement.", "high", "Each copy with its registers is its own module instance (``ocm_secded_syndrome``, ``ocm_secded_correct``), kept as a hierarchy boundary in synthesis. A script checks that both copies exist in every final netlist.", "decoder-copy check script on the synthesized and routed netlists, ``ocm_top_tb`` selftest"
   "S2", "Log macros at R90 cannot be manufactured in a FinFET process, whose gates have one fixed orientation.", "high", "Macros only at R0, MX, MY and R180. The spine is at least the upright log macros with their keep-outs (44.2 um).", "floorplan check script (macro orientation), sign-off DRC"
   "S3", "A self-test accepting any difference hides a real double error, whose syndrome with one inverted bit can look like a single-bit error to the second decoder, and it hides a faulty first corrector.", "high", "Exact-difference rule. Masks, response and correction come from the first decoder and corrector, and a self-tested read is not written back.", "``ocm_top_tb`` selftest (against a real double error), ``ocm_slice_tb`` selftest"
   "S4", "An event with one error class per word hides a single-bit error in one lane behind a double error in another.", "medium", "Separate single-bit and uncorrectable lane masks plus a disagreement flag in every event and record.", "``ocm_top_tb`` inject (single in lane 0 with double in lane 2), ``ocm_slice_tb`` errors"
   "S5", "With four slots and four response entries, each credit loop of four cycles is already full, and any pipeline stage in the spine caps a slice at four accesses in five cycles.", "medium", "6 request slots, 6 response entries per slice and a 12-entry output queue, which cover loops of up to 6 cycles.", "order model, ``ocm_top_tb`` workload, ``ocm_slice_tb`` credits"
   "M1", "Five corrected reads of one bank in consecutive cycles, then a read of the bank: the five write-backs land one after the other and the read waits 5 cycles, not the one cycle stated.", "medium", "The specification states the 5-cycle bound and that every later request of the slice waits too.", "bank model (fails with limits of 1 and 4), ``tests/cases/bank_writeback_stall.txt``. The slice bench checks a single write-back stall only."
   "M2", "With the cancel rule removed, the shortest failure is a scrub read of a row with a single error, a write to the row, and the scrub write-back overwriting that write.", "medium", "The cancel rule covers scrub write-backs, as the RTL does.", "bank model, ``tests/cases/bank_writeback_cancel.txt``, ``ocm_slice_tb`` writeback_race (request reads)"
   "M3", "An output queue of one entry with two input slots: two requests fill the slots, and the issue rule that counts them never lets either issue.", "medium", "The output queue holds at least as many entries as there are slots (12 against 6).", "order model (deadlock with the sizes changed)"
   "M4", "A write-back pending when a core reset starts waits through initialization and then overwrites the zero word.", "medium", "Reset clears the write-back register with the pipeline.", "``ocm_slice_tb`` reset (a reset while a write-back is pending), bank model"
   "L1", "The self-test's expected syndrome difference is built from the same wire that injects it, so an injection stuck at 0 (lane 3, bit 6 of the slice input checker) passes silently.", "medium", "None. The design is unchanged, and a stuck injection shows only as a self-test that never reports a difference.", "surviving mutant of the slice bench, listed, no test"
   "L2", "One read register feeds both decoders, and one delayed copy of it feeds both correctors. A fault in either register reaches both copies, and the comparator sees agreement.", "medium", "None. The end-to-end code covers it, because the initiator decodes the response, and the next read of the word finds the error again.", "listed, no test"
   "L3", "The corrected-word comparator stuck at agree cannot be shown from the ports. Only a self-test makes the two correctors differ, and it masks the tested lane's corrected-word compare.", "medium", "None.", "surviving mutant of the slice bench, listed, no test"
   "L4", "SELFTEST written again while a checker is armed: several checkers may be armed at once, and ``arm`` then shows only the newly selected one.", "low", "The interface states that arms are kept per checker and that software waits for ``arm`` = 0 before it selects another checker.", "listed, no test"
   "L5", "Responses are not checked again inside the block after the bank checker, so a fault in the output queue, response buffers or port output registers is not logged.", "low", "None. The initiator's own decode covers that path.", "listed, no test"
   "L6", "A port holding ``rsp_ready`` low stalls other ports' traffic through the shared response buffer of each slice whose head entry it owns.", "low", "None. It is not a deadlock, and the interface states it.", "order model, ``ocm_top_tb`` backpressure"
   "L7", "The top's own logic synthesizes to 70,295 cells (commit c203079) against 36,000 planned, close to the limit of 72,000. Its cells set the spine, and the die is 592.3 x 352.7 um, 1.68:1 (top run 8) against 2:1.", "medium", "Revision 2 of the top floorplan sets the column's width from the NoC pins and the arm's height from the wires that leave the junction, not from the top's cell area: the die is 673.9 x 331.9 um, 2.03:1 and 223,655 um\ :sup:`2` (specification, Sizes). The top's own logic synthesizes to 77,269 cells at releases 1.0 and 1.1 and places and routes to 126,629 in release 1.0 (top run 51) and 127,872 in release 1.1 (top run 56), and the sign-off's size check passes by its own count.", "own floorplan check (outline and area) and the whole top sign-off of release 1.0 and of release 1.1; closed, with no row in the pending list"
   "L8", "One SCRUB write that both enables scrubbing and lengthens the interval: a bank that was due under the old interval reads once at once, because the enable reached the issue logic a cycle before the due flag had been compared with the new interval (top bench, a read 1,169 cycles after the bank's previous one at an interval of 8,200, and 520 cycles at 65,535). The specification asks for at least the interval.", "low", "The scrubber registers the enable with the interval compare in its due flag, so that both fields of a write apply from the same cycle, two cycles after the slice port. The rule for a change of setting is stated with the SCRUB register.", "``ocm_slice_tb`` scrub_interval and the setting check on every scrub event, ``ocm_top_tb`` scrub (every order of SCRUB writes); closed"
   "L9", "Each NoC port climbs 140 um over a south slice on M7 alone, where no repeater can stand. From a BUFx6f the climbs reach about 140 ps of slew at SS and 187 ps at FF against 90 ps (top run 19), and two climbs that swap places can only cross at their ends.", "medium", "Revision 2 of the top floorplan: the NoC pins stand under the column and the port registers beside them, so no signal net runs over a slice.", "top run 51 of release 1.0 (no data slew miss after the stage after routing) and the electrical check of its whole sign-off"
   "L10", "The top's supply grid was drawn from the plan and first analysed in the sign-off of top run 19: 13.4% on VDD and 16.3% on VSS at the slices, 2 to 4% in the spine and up to 7.8% in the south margin, against 2.4%. Most of the slices' figure comes from the analysis feeding each slice's current in at the middle of its pin rectangles, one line down the slice's middle.", "high", "The slice's supply pins are described in pieces of one band period and the top's M8 and M9 straps are 2.5 times as wide; the project's drop probe on run 19's layout then reads 1.87% on VDD and 3.06% on VSS, the rest at a clock buffer cluster beside the centre channel (runs/top_power.rst). The sign-off of top run 29 reads 2.21% on VDD and 1.95% on VSS.", "closed"
   "L11", "The wide clock gates of the response path and crossbar drive registers along the whole spine, so their trunks run up to 160 um at the least width on M5 to M7. They cause the clock slew (192 ps), the skew across levels (176 ps) and the hold misses at FF (-80.8 ps) of top run 19. A 50 um bound between tree cells doubled the trunk nets and the route no longer closed (runs 22 and 23).", "high", "The layout copies each such gate for every group of its registers at most 100 um apart (``flow/clock_gate_split.tcl``). Top run 35: the whole sign-off finds no clock pin over the slew limit and passes its clocks check, the skew across the levels is 55.7 ps at SS, and one hold miss of -5.7 ps is left, at a NoC input. The project's stricter clock slew check still reads 65.4 ps at SS at a pclk tree buffer and leaf buffers.", "closed"
   "L12", "The grade derated late data delays by 1.092 but late clock delays by 1.05 alone, so the launch clock beyond the common point carried no aging, where the requirements ask for the 4% on all cell and net delays of a setup check. Release 1.0 was signed off under it. On its final databases and parasitics, with the grade line corrected alone: top setup at SS -11.4 ps (TNS -117 ps, from ``noc0_rsp_ready`` into ``u_response.g_port[0].group_read_select[0]``, input delay counted from a reference clocked at 582 ps and the select clocked at 480 ps), top hold at FF +1.4 ps, slice setup at SS +6.3 ps and slice hold at FF +7.3 ps.", "high", "The grade derates every late cell and net delay by 1.092, clock and data alike, and keeps the timer's late clock derate on the capture clock of hold checks (specification, Grade). Every layout stage takes the grade as an input. The response port stage is clocked after the mean arrival, 16 ps at the aim, within the sign-off's 35.7 ps for port registers (specification, Clock tree), and the top's placement density is held to 60% for the hold cells that the grade adds at the arm's ends.", "the release 1.1 run (8807777, clean-clone ``make signoff``): SIGNOFF PASS at both levels under the corrected grade (slice setup +6.6 ps, hold +10.3 ps; top setup +14.6 ps, hold +6.8 ps; port registers 27.0 ps after the mean at SS against 35.7 ps), flat timing at SS and FF in both modes (+8.0 ps setup, +7.1 ps hold) and the grade reports (``runs/release.rst``); closed"
   "V1", "With the crossbar spread along the arm, the path from a port's skid up the 165 um column, through the arbiter, the select fanout and 300 um of arm to the far lane's output register takes 680 to 810 ps, so the column needs a stage. A stage of one register with a registered ready lets each port send only every other cycle, 0.5 requests a cycle and 2.0 over four ports. In the RTL the grant also returned down the column within its cycle, to the port stage's head and skid selects, its 302-bit head load select and ``req_ready``, which crosses the column twice in about 600 to 700 ps at SS with the derate.", "medium", "The crossbar, response buffers, response muxes and order queues stand at the junction of column and arm, and the arm carries the slices' words as buffered wire. Each port's head climbs into a two-entry request skid at the crossbar (``ocm_request_skid``) with a registered ready, so the grant stays at the junction and only that ready goes back to the port stage. The request path gains a cycle, an idle read latency of 11 against 12.", "``ocm_top_tb`` workload (2,608 per 1,000 cycles), latency (``idle_read_latency`` 11, and one port streaming alone at 1,000 per 1,000 cycles, where a one-entry stage with a registered ready gives 502, and the sustained rate falls to 1,818), run record *Top RTL for floorplan revision 2*"
   "V2", "The port stage's ``req_ready`` and the response path's ``rsp_valid`` are registers reset by the synchronized core reset. In the first cycle in which that reset is active they still show the cycle before, so a request offered then is taken and cleared with the input register, and a response can be handed over while the logic behind the port is in reset.", "medium", "Both registers take the reset synchronizer's output, one cycle ahead of the core reset, as their synchronous reset. The interface states that they are low from the third ``clk`` edge after ``rst_n`` falls and that no transfer takes place from the fourth.", "``ocm_top_tb``: every reset of every run fails on a transfer from the fourth edge until the ports open, and reset_core resets four times while a port streams and every port keeps a request offered with ``rsp_ready`` high. Before the fix: port 0 request taken at cycle 398, clk edge 4 after rst_n fell."
   "V3", "The first pass's NoC input hold of -5.7 ps at FF had a 140 um M7 climb in its path (about 25 to 35 ps at FF). With the port registers beside the pins that wire is gone and the port stage gets no earlier clock, so about 1,290 input registers miss hold at FF by about 30 to 40 ps, in the column's densest rows.", "medium", "About three delay cells per input (about 4,000 cells) are budgeted in the port-stage rows, and hold repair uses delay cells at the inputs.", "top hold at FF in both modes in the sign-off and in the flat timing, and the port-stage row utilization in the floorplan check. Top run 51 of release 1.0: hold repair after the tree put in 3,930 hold cells, the flat timing reads hold +7.7 ps at FF in both modes, the port-stage rows are 61.7% filled, and the whole top sign-off passes its slack check (hold +7.3 ps at FF)."

The reviews also worked through and found sound head-of-line saturation near
2.62 accesses a cycle, the order-queue argument that no two ports wait on each
other's slices, the write-back priority and two reads of one row before its
write-back lands, the uncontended latency of 10 cycles at the top and 6 in the
slice, the 28-checker count, the macro sizes and timing, the slice outline at
62%, the pin counts on the slice edge and on the south and east edges of the
top, M7 use over the bottom slices and the centre channel, the per-stage
timing with the 9.2% derate, and the clock insertion estimate of about 550 of
650 ps. The uncontended latency is 11 cycles at the top since the fix of V1.

The review of revision 2 found sound the die of about 650 x 330 um (1.97:1),
the NoC pins in 86 um under the column, the wires through each side of the
junction and up the column, the port stages in about 100 um of the column,
the log macros in its north half clear of the M6 bands, a clock insertion of
about 440 to 480 ps, the request credit loop of 5 cycles against 6 credits,
the response skid at full rate with one column stage, and the ``rsp_ready``
fanout within its budget.
