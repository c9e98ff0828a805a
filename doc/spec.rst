Aegina-OCM specification
========================

Aegina-OCM is a shared on-chip SRAM of 128 KiB for the safety domain of an
automotive central-compute SoC, designed for ASIL-D. Four initiator ports from
the SoC's safety-domain NoC reach four slices through a pipelined crossbar.
Every stored word is 288 bits wide and consists of four lanes, each holding 64
data bits and 8 check bits of a (72,64) Hsiao SECDED code. The initiators
compute the check bits, and the block carries them unchanged to the SRAM and
back, so the protection covers the whole path between initiator and memory.

The code is checked at each hop of a write and on each SRAM read. Single-bit
errors are corrected on read and the corrected word is written back, idle
banks are scrubbed, and every detected event is stamped with its cycle and
logged in time order. Uncorrectable errors, disagreements between duplicated
checkers and lost events raise the fault line to the SoC's safety manager.

The block is implemented in the ASAP7 PDK for 1.4 GHz at SS, 0.63 V and 100 C,
under an aging grade, as two levels: a hardened slice (``ocm_slice``) placed
four times, and the top (``ocm_top``). The ports, registers, code matrix and
event formats are defined in *Aegina-OCM interface*, and the SoC's view of
pins, clocks, power and hand-off views in *Aegina-OCM integration notes*.

Operation
---------

An initiator presents a request on its port with a byte address and, for a
write, a 288-bit word. The port registers the request and checks the write
data. The crossbar keeps one request at the head of each port's queue, and one
round-robin arbiter per slice grants one port a cycle. The granted request is
registered at the crossbar output, checked again and sent to the slice chosen
by the address. Slices are interleaved on consecutive 32-byte words, so a
linear stream spreads over all four.

A slice accepts one request a cycle into its input slots, checks write data a
third time and issues requests strictly in arrival order. A write stores the
word as received. A read goes through two independent syndrome decoders and
two correctors, and a comparator checks that both copies agree. The response
carries the first corrector's word. Responses return through a buffer per
slice at the top, and each port delivers its responses in its own request
order, whatever slices they came from.

Under uniform random addresses, a head-of-line crossbar with four ports and
four slices saturates near 2.62 accesses a cycle (estimate from a cycle model
of the arbitration). The required sustained rate is 2.4 accesses a cycle over
the four ports. An uncontended read returns 11 cycles after it is accepted at
a NoC port, and 6 cycles after it reaches the slice.

When a read finds a single-bit error and both correctors agree, the corrected
word is written back one cycle after the comparison, which costs the bank one
cycle. A scrubber per bank reads the next row in a cycle when the bank is idle
and the programmed interval has elapsed since its last scrub read, and handles
what it finds like a request read, without sending a response. After a core
reset each slice writes all-zero codewords into all rows (256 cycles, all
banks in parallel) before the ports accept requests.

A request outside the address map gets an error response and no access. It
still travels to a slice, which answers it in issue order, so that the
response keeps its place in the port's order.

Levels, clocks and modes
------------------------

.. csv-table::
   :header: "Item", "Name", "Value or use"
   :widths: 22, 22, 56

   "top level", "``ocm_top``", "RTL top and sign-off configuration of the top"
   "partition", "``ocm_slice``", "hardened once, instances ``u_slice0`` to ``u_slice3``"
   "core clock", "``clk``", "1.4 GHz (714 ps) in ``func``, 100 MHz in ``shift``"
   "APB clock", "``pclk``", "200 MHz in ``func``, asynchronous to ``clk``, 100 MHz in ``shift``"
   "core reset", "``rst_n``", "active low, asserted asynchronously, synchronized inside"
   "APB reset", "``presetn``", "active low, synchronized inside the ``pclk`` domain"
   "modes", "``func``, ``shift``", "``shift`` has ``scan_en`` = 1 by case analysis"
   "sizing parameter", "``ocm_pkg::BANKS``", "banks per slice, 4 (2 to 4 accepted after trial synthesis)"

``BANKS`` is a package constant and is never overridden per instance. The
slice has a single clock, ``clk``. All APB state that the core uses is held in
the core domain at the top and reaches the slices as quasi-static
configuration ports.

Every flop is a scan flop. Flops use synchronous reset, because the ASAP7 scan
flop has no reset pin. Clock gates take ``scan_en`` as their test enable. The
chains are stitched by location after a first placement, one clock per chain,
with at most 1,500 flops per chain. A slice has 12,562 flops (synthesis at
commit c203079) and therefore 10 chains of about 1,260 flops. The top's own
logic has 24,953 flops after the crossbar's request skids came in (synthesis
at commit 3ddb0f2), so it has 17 ``clk`` chains of at most about 1,470 flops
and one ``pclk`` chain, which gives 58 chains at the top's ports.

Data format and code
--------------------

Lane *l* occupies word bits 72\ *l* + 71 down to 72\ *l*, with data in the
low 64 bits and check bits in the high 8. The code is the (72,64) Hsiao code
whose data columns are the 56 three-bit subsets of the 8 check positions in
lexicographic order followed by the 8 cyclic runs of five. Every column has
odd weight and every check row covers 26 data bits, which keeps the parity
trees balanced at 26 inputs. All-zero data with all-zero check bits is a
codeword, which is what initialization writes and what a write response
carries. The full matrix and the decode rule are given in *Aegina-OCM
interface*.

The word address is ``addr[16:5]``. The two lowest fields select the slice and
the bank, and the row is above them, so consecutive words go to different
slices and words four apart to different banks. With 4 slices, 4 banks and 256
rows of 32 data bytes the map covers 128 KiB.

Top units
---------

.. csv-table::
   :header: "Unit", "Function"
   :widths: 24, 76

   "port stage (x4)", "2-entry skid buffer and a register on each NoC request, crossbar input checker"
   "crossbar", "a 2-entry request skid per port whose head is the port's head-of-line request, one round-robin arbiter per slice, 4:1 request muxes, an output register per slice with the crossbar output checker, 6 request credits per slice"
   "response path", "6-entry response buffer per slice, a 16-entry order queue of slice indices per port, 4:1 response mux, two output entries per port presented in turn through a pin mux with a registered select"
   "fault collection unit (FCU)", "time stamp counter, event capture from all 28 checkers, 32-entry event queue, log writer into two 256x64 macros, fault line"
   "APB bridge", "APB4 slave in ``pclk``, request and acknowledge toggles through 2-flop synchronizers, register file in ``clk``"
   "reset and clock", "reset synchronizers, the core reset pipeline to the slices, initialization status"

The crossbar grants a port's request only while the port's order queue has a
free entry. Each order queue entry names the slice that owes the next response, and a port
takes a response only from the slice at the head of its queue, and only when
the head entry of that slice's response buffer is its own. The order queue
entry and the response buffer entry are both freed, and ``rsp_credit`` sent,
when the response moves into a port output entry. Responses stay in order
per port even when the NoC holds ``rsp_ready`` low. Because every slice accepts
requests in global time order and issues them in arrival order, two ports can
never wait on each other's slices.

A port that holds ``rsp_ready`` low stops the response buffer of every slice
whose head entry it owns, and with it the other ports' responses from those
slices. This costs throughput but cannot deadlock, because the oldest granted
request is at the head of its port's order queue and of every queue of its
slice, and so can always finish once ``rsp_ready`` rises.

Slice units and pipeline
------------------------

.. csv-table::
   :header: "Unit", "Function"
   :widths: 24, 76

   "input stage", "6 request slots including the input register, slice input checker"
   "issue", "in-order issue, per-bank priority of initialization, write-back, request, scrub"
   "bank (x BANKS)", "SRAM wrapper over two 256x128 and one 256x32 macros, read register, two syndrome decoders, two correctors, comparator, bank checker"
   "scrubber (one per bank)", "reads the next row in an idle bank cycle once the interval has elapsed"
   "initializer", "writes all-zero codewords to all rows after reset, banks in parallel"
   "output queue", "12 entries, held until a response credit is available"

The pipeline of an uncontended read is given below, with *t* the cycle in
which the request is valid at the slice port.

.. csv-table::
   :header: "Cycle", "Stage"
   :widths: 10, 90

   "*t*", "request valid at the slice port (the top's crossbar output register)"
   "*t*\ +1", "input register, in-order issue, bank select and priority, macro pins driven, macro samples at the end of the cycle"
   "*t*\ +2", "macro clock-to-output, read register beside the bank"
   "*t*\ +3", "two independent syndrome decoders per lane, two syndrome registers"
   "*t*\ +4", "two correctors, two corrected-word registers"
   "*t*\ +5", "comparison of syndromes and corrected words, bank select, output register, write-back request"
   "*t*\ +6", "response at the slice port, write-back drives the macro"

A request issues only while fewer than 12 responses have issued and not yet
left the slice, so the 12-entry output queue cannot overflow. A response
leaves the slice only with a response credit, and otherwise waits in the
output queue, which is bypassed when it is empty and a credit is available.

A write-back takes its bank for one cycle, and a request for that bank waits.
Every read issued in the five cycles before a request can end in a write-back,
so a request can wait up to 5 cycles. The slice issues in arrival order, and
every later request waits with it, whatever its bank. A scrub read is made only
in a cycle in which the bank has no write-back and the oldest request does not
target it, even when that request is held by the output queue rule.

The scrubber counts the cycles since its last read and registers the enable
together with the comparison against the interval in one due flag, so that the
issue logic sees a single flop. Because the enable and the interval pass
through the same register, both fields of a SCRUB write apply from the same
cycle, and a write that enables scrubbing with a longer interval cannot meet a
due flag of the old interval. The rule that software sees is given in the APB
registers section of *Aegina-OCM interface*.

The write-back is requested only after the comparator has seen both corrected
words agree, so that a faulty corrector can never turn a correctable word into
a stored double error. On a disagreement nothing is written back and the
response is flagged as an error. A pending write-back is dropped when a write
to the same bank and row issues after the read, because the new data must win.
The compare covers writes issued in cycles *t*\ +2 to *t*\ +5 of the read,
the last of them being the cycle in which the write-back register loads. A
write cannot issue in *t*\ +6, the cycle of the write-back itself. A read of
the row that issues before the write-back lands sees the old word, corrects it
again and logs a second event. Scrub reads use the same path, and their
write-backs are cancelled by the same rule. A reset clears the write-back
register with the rest of the pipeline, so initialization never meets a
write-back from before the reset.

At the top, a read accepted at a NoC port in cycle *T* is in the port stage
register at *T*\ +1, in the crossbar's request skid at *T*\ +2, in the
crossbar output register (slice cycle *t*) at *T*\ +3, at the slice port at
*T*\ +9, in the top's response buffer at *T*\ +10, and valid at the NoC port
at *T*\ +11.

Flow control across the slice boundary
--------------------------------------

Every slice port is registered on both sides of the boundary. A ready signal
would reach the sender two cycles late, so the boundary uses credits. The
slice returns a one-cycle ``req_credit`` pulse for each input slot that it
frees, and the top returns ``rsp_credit`` for each response buffer entry that
it frees.

A request credit makes a loop of four cycles. The request is in the crossbar
output register in cycle *t* and in the slice input register at *t*\ +1,
where it can issue and free its slot. The credit pulse is in the slice's port
register at *t*\ +2 and in the top's register at *t*\ +3, where the arbiter
can use it to load the next request into the crossbar output register for
*t*\ +4. The response credit loop has the same four registers. A sender
that must send one item a cycle needs as many credits as the loop has cycles.
With 6 request slots and 6 response entries, each loop can grow to 6 cycles,
which leaves room for two register stages between the crossbar and a slice
(one each way, or two on one path) without losing throughput. The top
floorplan needs none, because the arm is buffered wire.

The output queue must hold every response between issue and departure. Five
cycles pass from issue to the output register, and a response credit loop of
up to six cycles can hold a response back, so 12 entries cover both with one
to spare. The queue must also hold at least as many entries as there are input
slots. A stricter issue rule that counted the requests in the slots would
otherwise deadlock with the slots full and the queue empty, and the order model
checks the design under that stricter rule. Twelve entries against six slots
meet it.

Checkers and the FCU
--------------------

There are 12 + 4 x ``BANKS`` checkers, 28 with four banks: a crossbar input
checker per port, a crossbar output checker and a slice input checker per
slice, and one bank checker per bank. Each checker has two decoders, each in
its own module instance (``ocm_secded_syndrome``, and ``ocm_secded_correct``
for the correctors) so that synthesis cannot merge them, and a comparator. A
hop checker only checks. Data with an error passes on unchanged and is
corrected when it is read. A bank checker checks every macro read, request or
scrub.

A checker reports at most one event a cycle, carrying separate lane masks for
single-bit and uncorrectable errors, a disagreement flag, the self-test and
scrub flags, the initiator port and the word address. Separate masks keep a
single-bit error in one lane visible next to a double error in another.

An APB self-test makes the second decoder of a chosen checker see one
syndrome bit inverted in one lane on its next check. The comparator accepts
only that exact difference. Any other difference, including none, is a
disagreement. During a self-tested check the masks, the response and any
correction come from the first decoder and corrector, and nothing is written
back, so a real error found by a self-tested check is still reported in full.

Every event path to the FCU has the same latency, so arrival order is
detection order. The FCU stamps each event with its detection cycle, queues up
to 32 events and writes one 128-bit record a cycle across the two log macros.
Records are in time order and, within a cycle, in checker order. The log is a
256-record FIFO drained over APB. When the queue or the log is full, further
events are counted as lost. The fault line is raised by an uncorrectable
error, a disagreement or a lost event, and stays high until it is cleared over
APB.

Memories
--------

.. csv-table::
   :header: "Macro", "Wrapper", "Count", "Use", "Size (um)", "Power (mW)"
   :widths: 20, 16, 16, 18, 16, 14

   "``fakeram_256x128``", "``sram_256x128``", "2 per bank, 32", "word bits 255:0", "16.72 x 84.0", "5"
   "``fakeram7_256x32``", "``sram_256x32``", "1 per bank, 16", "word bits 287:256", "8.36 x 42.0", "2"
   "``fakeram_256x64``", "``sram_256x64``", "2 at the top", "event log", "16.72 x 42.0", "3"

All macro pins are on the macro's left edge on M4. The kit provides typical
timing views only, so sign-off derates them by 10%. Their clock-to-output is
218 ps and their setup and hold 50 ps. Every figure below that uses the macro
timing or power is an estimate until characterized views exist. The kit's
simulation model ORs each write into the old word, so the testbenches use
plain-write models of the three macros with the same ports.

Floorplan of the slice
----------------------

The slice is a 2:1 rectangle at 62% utilization, counting cells, taps and
macros over the core area. The twelve macros take 8 x 1,404.5 + 4 x 351.1 =
12,640 um\ :sup:`2`. The floorplan script computes the outline from the cell
area of the scan netlist, which is 8,422 um\ :sup:`2` for the slice's 47,892
synthesized cells (commit c203079). That gives a die of 262.2 x 132.3 um.
The routed slice of the layout flow at the same commit grew its cells to
about 10,980 um\ :sup:`2` (timing and electrical repair 1,722, hold buffers
708, clock tree 129), which puts it near 67% utilization, above the target. Sized for the routed area, the core is
(12,640 + 10,980) / 0.62 = 38,100 um\ :sup:`2`, about 276 x 138 um as a 2:1
rectangle. The placed slice holds about 66,000 to 76,000 instances with taps,
buffers and the clock tree (estimate). That is the nearest to the planned
65,000 of the accepted bank counts, so ``BANKS`` stays 4.

The macros stand in one row along the south edge in bank order. In each bank
the two 256x128 macros face each other (one at MY) across a channel that holds
the bank's read register, decoders, correctors and comparator, and the 256x32
stands beside them with its pins toward a narrow channel of its own. Only R0,
MX, MY and R180 are used. The four banks take 4 x (2 x 16.72 + 8.36) = 167.2 um
of the width, and the rest is shared among the eight channels. The macros are
84 um tall, so a band of about 50 um remains along the north edge for the input
stage, the issue logic and the output queue.

All ports, about 770 signal pins, are on the north edge, which faces the arm
of the top's spine. They are ordered by lane, lanes 0 and 1 (``req_data`` and
``rsp_data`` bits 143:0) on the west half and lanes 2 and 3 on the east half,
with control near the centre. Request data runs from the north band south to
the macros and read data north again.

Floorplan of the top
--------------------

The four slices stand two by two around a spine in the shape of a cross. Its
arm runs east to west between the two rows of slices, and its column runs the
full height of the die between the west and the east slices. ``u_slice0``
(south-west) and ``u_slice1`` (south-east) are placed at R0, ``u_slice2``
(north-west) and ``u_slice3`` (north-east) at MX, so that every slice's port
edge faces the arm. The margins at the die edge are plain and at most 12 um
wide. No top-level signal net runs over a slice, because no repeater or
register can stand there.

Every NoC pin is on the south edge under the column. The port stages stand at
the south end of the column beside their pins. Each holds the request input
register, the two-entry skid and the ``req_ready`` register, and the response
output register with its two-entry skid, so that ``nocN_rsp_ready`` reaches
only registers beside its pin and the response selects at the junction are
steered by registers. The NoC words climb the column as buffered wire to the
junction with the arm.

The logic that joins ports to slices stands at the junction: the arbiters, the
request muxes and the crossbar output registers, the response buffers, the
response muxes and the order queues. The arm carries each slice's request and
response words between the junction and that slice's registered pins as
buffered wire, with no register stage in it. A stage may be added in the
column where timing needs one, within the 12-cycle latency. It is then a
two-entry skid, or a queue with credits back to the port stage, and never a
single register with a registered ready, which would halve the port's rate.

The FCU and the two log macros stand in the column's north half, central to
the 28 checkers. The log macros stand upright (R0 or MY), because a macro at
R90 cannot be manufactured in this FinFET process, and side by side they take
33.4 um of the column's width. The APB bridge is at the east end of the arm,
next to the APB pins.

The NoC pins are ordered by lane. Lanes 0 and 1 of every port (``req_data``
and ``rsp_data`` bits 143:0) are in the column's west half and lanes 2 and 3
in its east half, with the address and control pins between them and ``clk``
and ``rst_n`` at the centre. The APB pins, ``pclk``, ``presetn`` and
``fault`` are on the east edge and the scan pins on the west edge, both
within the arm.

The port registers beside the pins have almost no wire before them. Their
hold at FF therefore needs about three delay cells per input, about 3,900
cells for the 1,292 NoC inputs (estimate), and the rows of the port stages
are sized for them.

Sizes
~~~~~

The column's width is set by the NoC pins. A port has 614 pins (323 in, 291
out), so the four ports with ``clk`` and ``rst_n`` put 2,458 pins on the south
edge. They use every M5 track (48 nm pitch, 20.8 a micron) and every other M7
track (7.8 a micron), 28.6 pins a micron, and need 86 um. A column of 90 um
leaves 5% of the slots free. The same width carries about 2,550 wires up the
column, the NoC words and their control, against about 3,600 usable tracks at
40 a micron on M3, M5 and M7.

The arm's height is set by the wires that leave the junction east and west.
Each side serves two slices, and a slice has 776 signal pins: 303 request
wires, 292 response wires, 130 event wires, and 51 for the credits,
configuration, reset, ``init_done`` and scan. About 1,550 wires therefore
leave each side. At about 40 usable tracks a micron on M2, M4 and M6 (of 64
in all, and the arm has no M6 bands) they need 39 um, so the arm is planned
at 40 to 45 um with its cell rows.

.. csv-table::
   :header: "Dimension", "Sum", "Plan (um)"
   :widths: 20, 55, 25

   "column", "2,458 pins at 28.6 a micron, 5% of the slots free", "90"
   "arm", "2 x 776 wires at 40 a micron, with cell rows", "40 to 45"
   "width", "2 margin + 278.2 slice + 90 column + 278.2 slice + 2 margin", "650.4"
   "height", "2 margin + 140.3 slice + 45 arm + 140.3 slice + 2 margin", "329.6"

The die is then about 650 x 330 um, 1.97:1 and 214,400 um\ :sup:`2`. The
outline check holds the top to 1.9 to 2.1:1, and the area goal caps the die
at 225,000 um\ :sup:`2`. With the other dimension at its plan value, the arm
can grow to about 58 um before the ratio falls to 1.9, and the column to about
122 um before the area reaches the cap. The column and the arm give about
53,000 um\ :sup:`2` of rows for the top's own cells, after the log macros and
their keep-outs. The top's cells took 19,706 um\ :sup:`2` after routing in top
run 35, and with the delay cells at the ports they fill about 38% of the rows.

The final column width and arm height were set from the global-route
congestion map of the placed top, before the clock tree. With the column at
97.3 um (nine tenths of the pin slots) the port-stage rows at its south end
asked for up to 1.9 times their vertical tracks, because the pin wires and the
port registers' own nets share them, and the arm's ends beside the column
overflowed at 44.1 um. The final floorplan therefore takes three quarters of
the pin slots, and sizes the arm for 1,900 wires, which the band period rounds
to a row pitch of 31 periods.

.. csv-table::
   :header: "Dimension", "Sum", "Final (um)"
   :widths: 20, 55, 25

   "column", "2,456 NoC pins at 28.6 slots a micron, three quarters filled, and 1 um clear at each side, on the 0.144 um grid", "116.352"
   "arm", "31 band periods of 6.144 um less the slice height", "50.208"
   "width", "0.576 margin + 278.208 slice + 116.352 column + 278.208 slice + 0.576 margin", "673.920"
   "height", "0.576 margin + 140.256 slice + 50.208 arm + 140.256 slice + 0.576 margin", "331.872"

The die is 673.9 x 331.9 um, 2.03:1 and 223,655 um\ :sup:`2`, within the
area goal. The rows of the column and the arm hold 62,783 um\ :sup:`2`, and the
port-stage rows (the column's lowest 60 um) 6,843 um\ :sup:`2`, of which the
port registers take 20% at the floorplan. At placement and global route the
top then read an overflow of 1,492 tracks (0.1% of the die over capacity),
against 123,157 for the first cut (top runs 37 and 43).

Layers
------

Slices route on M1 to M6 and the top on M1 to M7. M8 and M9 carry only the
top's power. M6 runs east-west, and a third of its tracks over the slice rows
is left empty for the SoC's links that cross the memory. The bands are blocked
in the slices, and at the same heights in the column and the margins of each
row of slices, so that a link can cross the whole width of the die. The arm
has no bands. Power straps and signals keep out of them. The pattern is
symmetric about each slice's horizontal mid-line, so the MX copies line up
with the R0 copies. The geometry is given in *Aegina-OCM integration notes*.

No top-level signal runs over a slice, so above its own M6 a slice carries
only the top's supply connections.

Power
-----

The slice grid has M1 and M2 rails with M5 and M6 straps, and its supply pins
are on M6 outside the reserved bands. The top connects from M8 and M9 down to
the slices' M6 pins and its own rails, and is fed from an assumed bump grid of
50 um per rail on M9. Each bump is modelled as several points across its pad,
not as one point or as the whole strap.

The static IR drop limit of 3% per rail (18.9 mV at 0.63 V) is split between
the levels, because their drops add. A slice fed on its pins uses about 0.2%,
so it gets 0.6% (3.8 mV) and the top 2.4% (15.1 mV). The drop is computed with
5 mW per 256x128 macro, 2 mW per 256x32 and 3 mW per 256x64, which gives
8 x 5 + 4 x 2 = 48 mW of macros per slice and 198 mW in all. A slice's macro
row covers about 262 x 84 um, so it draws about 2.2 W/mm\ :sup:`2` (estimate), and
the M8 and M9 pitch over the macro rows is set from the slice's measured
current.

Clock tree
----------

The clock trunks of each level, from the clock root to the last buffer level
before the flops, are routed on M5 and above, with a non-default rule of twice
the spacing on M5, and the leaves may use lower layers. The root of the
top's ``clk`` tree is its pin at the centre of the south edge. The trunk runs
up the column on M5 to M7 to the junction, and branches there along the arm to
the four slice clock pins, on the slices' port edges, and to the top's own
flops in the column and the arm. ``pclk`` enters on the east edge within the
arm, next to the APB bridge that it clocks.

Insertion delay is at most 650 ps from the top's ``clk`` pin to any flop. A
slice's own tree takes 238 ps (slice run G), so the top's part to the slice
clock pins has about 410 ps. With the trunk about 165 um up the column and up
to about 320 um along the arm, the insertion delay is about 440 to 480 ps
(estimate until the tree is built). Skew is at most 60 ps within a slice and
120 ps across levels. Clock transitions are limited to 60 ps at every pin of
the tree, at every corner and mode.

The port budgets count from the mean clock arrival, through the register
nearest it. An input port path takes its launch at that register's late
arrival and its capture at the port register's early one, and the timer
removes no common path between the two, so under the grade (1.092 late, 0.95
early) an input path loses about a seventh of the clock latency to the tree,
about 70 ps at SS, even with the port register at the mean. An output path
loses less, because the common path of the launching register and the
reference is removed. Where each port stage's branch arrives is therefore set
from its own paths' setup and hold together:

- The request port stage (the input registers, the skid, the held head and
  ``req_ready``) arrives at the mean, as the rest of the tree. Its inputs end
  in registers behind a port buffer and about three delay cells each, which
  hold at FF asks for, so setup at SS and hold at FF lie on the same short
  paths: on the release 1.0 layout under this grade they read -3.2 ps and
  +2.3 ps. A later branch moves that window by what it gives setup and does
  not widen it; the delay cells set where the window lies. Its other paths
  have room at SS: +110.5 ps in from other registers, +117.2 ps out to
  other registers and +167.4 ps to ``req_ready``.
- The response port stage (``u_response.g_port*``: the output registers and
  their skid, the selects that ``nocN_rsp_ready`` steers and the order
  queues) is aimed 16 ps after the mean at SS, without derate. Setup gains
  0.95 ps of each picosecond on the paths into it and loses 1.092 ps on the
  paths out of it. On the release 1.0 layout under this grade they read -11.4
  ps from ``nocN_rsp_ready`` and +40.8 ps from other registers, and +42.2 ps
  to the NoC outputs and +38.6 ps to other registers, so 24 ps would leave
  about +11 ps on each side. The sign-off, however, holds every port register
  within 5% of the period (35.7 ps) of the mean arrival, and the branch's
  latest registers stand about 14 ps after its own mean: aimed at 24 ps, they
  reached 36.5 ps at SS (top run 55). At 16 ps they stand about 30 ps after
  the mean. Hold at FF loses on the branch's inputs, which delay cells on the
  short paths repair, and gains on its outputs.

The stage after the tree (``flow/port_clock.tcl``) puts a buffer in front of
each leaf driver whose registers all belong to the response port stage, until
the leaf's mean arrival is within half a buffer of the aim. A leaf shared with
other registers keeps its arrival. In top run 56, with the aim at 16 ps, the
tree's mean arrival is 487.0 ps and 85 buffers bring the branch's registers on
their own leaves to a mean of 509.4 ps (494.5 to 519.7 ps). On its final
extraction the response port stage reads +11.9 ps from ``nocN_rsp_ready``,
+43.5 ps to the NoC outputs and +30.9 ps to other registers at SS, with +13.7
ps and +13.5 ps of hold at FF at its inputs and outputs (``runs/top_layout.rst``).

Grade
-----

The grade (``flow/grade.tcl``), which each mode's constraints read, only
tightens the kit:

- On-chip variation of 5% with the 4% aging of the 15-year mission profile
  on top of it: every late cell and net delay, of clock and data paths alike,
  counts 1.05 x 1.04 = 1.092, and every early one 0.95. In a setup check the
  late derate covers the launch clock beyond the common point and the data
  path, and the capture clock takes the early one.
- The timer applies the late clock derate also to the capture clock of a
  hold check. This only tightens hold, and it is kept, so that no delay of a
  setup check is without aging; hold closes at SS, TT and FF under it.
  Release 1.0 derated the late clock by 1.05 alone, so its launch clocks
  carried no aging (design review row L12).
- The SRAM macros' own cells take 1.144 late and 0.90 early, since a cell
  derate replaces the global one (see Budgets).
- Transitions at most 90 ps on data and 60 ps at every clock pin; clock
  trunks on M5 and above, with twice the spacing on M5.

The late clock derate on hold costs delay cells: at the top, hold repair
after the tree puts in 5,128 of them in release 1.1 (top run 56) where
release 1.0 took 3,919, many at the arm's ends beside the column, whose
placement density is therefore held to 60%.

Budgets
-------

.. csv-table::
   :header: "Budget", "Value", "Derivation or note"
   :widths: 16, 30, 54

   "period", "714 ps, 25 ps setup uncertainty", "689 ps remain per stage. With 5% OCV and the 4% aging derate, every late cell and net delay counts 1.05 x 1.04 = 1.092, so a stage has 631 ps of underated delay."
   "macro timing", "clock-to-output 249 ps (estimate)", "The macros' own cells get 1.10 x 1.04 = 1.144 late and 0.90 early, because a cell derate replaces the global one: 218 x 1.144 = 249 ps. The *t*\ +2 stage keeps 689 - 249 = 440 ps for the wire to the read register."
   "hold", "10 ps uncertainty", "closed at SS and FF"
   "transition", "90 ps data, 60 ps clock", ""
   "slice latency", "6 cycles", "pipeline table, *t* to *t*\ +6"
   "top latency", "11 of 12 cycles", "2 port stages in, the crossbar's request skid, 6 in the slice, 2 out. The skid keeps the grant beside the arbiters, so that no path crosses the column between the port stages and the crossbar twice in one cycle. One cycle is spare."
   "credit loops", "6 cycles", "4 cycles of boundary registers. The arm is buffered wire without a stage, so the other 2 are spare."
   "NoC ports", "320 ps input and output delay", "from the mean clock arrival. 714 - 320 - 25 = 369 ps remain between the pin and the port register, 338 ps underated. The port registers stand beside their pins, so that ``nocN_rsp_ready`` fans out to its port's registers within that time, and each input needs about three delay cells for hold at FF."
   "APB", "2.2 ns input and output delay", "5,000 - 2,200 - 25 = 2,775 ps remain inside"
   "``fault``", "350 ps output delay", "339 ps from the fault register in the FCU, in the column's north half, along the arm to the east edge"
   "slice ports", "400 ps input and output delay in ``func``, 5.6 ns in ``shift``", "Every slice port is registered on both sides, so the top's side, the wire along the arm, gets the larger share: 714 - 400 - 25 = 289 ps remain inside the slice, and 400 ps for up to about 320 um from the junction to the far end of a slice's port edge."
   "size", "synthesized: slice 47,747 cells, top's own 77,269 (the sign-off's count, releases 1.0 and 1.1); placed and routed: 81,384 and 126,629 in release 1.0 (slice run J, top run 51), 84,138 and 127,872 in release 1.1 (slice run K, top run 56)", "Against estimates of 65,000 and 36,000 instances. The four slices and the top hold about 452,000 placed instances in release 1.0 (4 x 81,384 + 126,629) and 464,000 in release 1.1 (4 x 84,138 + 127,872), against the 296,000 estimated, taps, fillers and decaps left out. By the layout's own count of top run 51, the top's 126,629 are 79,053 cells of logic from synthesis (the 288-bit crossbar, response buffers and checkers, resized and restructured), 38,276 repair buffers (24,043 of them repeaters in the arm, 10,147 in the column and 4,086 in the port-stage rows), 4,908 hold cells (3,329 of them in the port-stage rows), 2,520 buffers at the NoC pins, 1,698 cells of the clock tree and 174 delay cells at the scan inputs. Top run 56 of release 1.1, counted by instance name on its final DEF, has 79,078, 38,106, 6,422 hold cells, 2,520, 1,572 (85 of them delaying the response port stage) and 174. The sign-off's size check, by its own count, passes at both levels against its ceilings of 130,000 and 72,000."
   "synthesis target", "90% of the period", "The spare time goes back into smaller cells. Synthesis at commit c203079 meets 714 ps with 87 ps to spare in the slice and 94 ps at the top, by its own estimate of the layout."
   "Vt", "SLVT at most 32% of instances", "LVT is the base, SLVT only from timing repair"
   "IR drop", "0.6% slice, 2.4% top", "see Power"

Event capacity
~~~~~~~~~~~~~~

A write of a word with an error is reported by three hop checkers, one cycle
apart, and every read of the stored word adds one bank record until a
write-back clears a single-bit error. An error written and read once therefore
gives four records. Four ports writing bad words in consecutive cycles give 12
events a cycle, against one record a cycle out of the queue.

The queue absorbs a burst as long as, in every window of *n* consecutive
cycles, no more than 31 + *n* events are detected, starting from an empty
queue. Each APB read of LOG_DATA holds the single-port log macros for one
cycle, in which no record is written, and lowers that bound by one. The log then holds 256 records until they are drained over APB. A drain
of one record (four data reads and a pop) takes about 225 core cycles, since
every register access through the bridge takes about 45 ``clk`` cycles (about
six ``pclk`` cycles: the setup and access phases, the request toggle's
synchronizer, the core access and the acknowledge's synchronizer). The
sustained capacity is therefore about one event in 225 cycles, or about
6 million events a second. Injecting errors into 1% of a sustained run of 2.4
accesses a cycle, at about two records an error (three for a write, one for
a read), gives about 0.05 events a cycle, eleven times the drain rate, and
would lose records once the 256 records of the log are full, after about 6,000
cycles, so error injection runs apart from the throughput run, in bursts
within these limits. The rules that a
testbench stays within are given in *Aegina-OCM interface*.

Resets
------

``rst_n`` clears the core domain, the slices through a reset pipeline of a few
registered stages, and the bridge's handshake registers. ``presetn`` clears the
APB slave and the handshake registers. Each reset is synchronized into the
other clock domain for the handshake registers, so that a reset of one side in
mid-transfer neither hangs the other side nor creates a spurious access.

The minimum lengths are counted in the slower clock, ``pclk``. Assertion
through a 2-flop synchronizer into flops with synchronous reset takes up to
four cycles of the receiving clock. ``presetn`` needs those four ``pclk``
cycles and must then still cover three ``clk`` cycles (2.1 ns), which fit in
a fifth ``pclk`` cycle, so its minimum is 5 ``pclk`` cycles (25 ns).
``rst_n`` needs four ``pclk`` cycles (20 ns, 28 ``clk`` cycles) to reach the
bridge's ``pclk`` side and must then cover three ``clk`` cycles and the reset
pipeline to the slices. A minimum of 40 ``clk`` cycles (28.6 ns) leaves 12
cycles for those. The reset rules at the ports are given in *Aegina-OCM
interface*.

Rules settled by the protocol models
------------------------------------

Two Murphi models check the protocols, one of per-port response order across
slices and one of a bank's pipeline cycle by cycle. Their coverage and runs are
described in *Aegina-OCM verification plan*. Writing them fixed the rules
below, which the RTL follows.

.. csv-table::
   :header: "Rule", "Reason"
   :widths: 50, 50

   "An order queue entry is written when the crossbar grants the request and released when the response moves from the slice's response buffer into a port output entry. The buffer entry and its ``rsp_credit`` are freed at the same moment.", "One point of release keeps the order queue and the credits consistent."
   "A port takes only the head entry of a slice's response buffer, and only when that entry is its own.", "This keeps the buffer a FIFO. The cost is back-pressure between ports on one slice, which the order model shows is not a deadlock."
   "The output queue holds at least as many entries as there are input slots.", "With fewer, an issue rule that counts the requests in the slots deadlocks with full slots."
   "A read issued in cycle *r* writes back in *r* + 5. A write issued in cycle *c* is stored at the end of *c*, and a read in *c* + 1 sees it. There is no bypass.", "This fixes the cancel window and the stall bound."
   "The cancel compare covers the read, syndrome, corrected and output registers (*t* + 2 to *t* + 5), including a write issued in the cycle in which the write-back register loads.", "A write in that cycle would otherwise be overwritten by the write-back in the next."
   "A request waits up to 5 cycles behind write-backs, and every later request of the slice waits with it.", "Each of the five reads issued before it can end in a write-back."
   "Reset clears every stage, the write-back register and the waiting request, and returns the scrub pointer to row 0.", "A write-back from before a reset would otherwise wait through initialization and then overwrite the zero word."
   "A faulty first corrector on a single-bit error gives a word with two errors, the comparator disagrees, nothing is written back and the response has ``rsp_error`` = 1.", "The write-back waits for the comparator, so a faulty copy cannot store a double error."

The verification of both levels, the reference models, the sign-off checks
and the project's own check scripts are described in *Aegina-OCM verification
plan*.
