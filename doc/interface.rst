Aegina-OCM interface
====================

``ocm_top`` is reached through four NoC ports, an APB4 slave, the fault line,
two clocks with their resets, and the scan ports. Each NoC port carries
requests of one initiator to a 128 KiB memory of 288-bit words, and receives
exactly one response per request, in request order. This document defines what
is seen at those ports, and at the ports of the slice partition
``ocm_slice``, in enough detail to build a testbench from it. Clock periods
are 714 ps for ``clk`` and 5 ns for ``pclk`` in functional mode. Either clock
may run slower than its rated period if ``rst_n`` lasts at least 4 ``pclk``
cycles plus 12 ``clk`` cycles and ``presetn`` at least 4 ``pclk`` cycles plus
3 ``clk`` cycles. A "cycle" is a ``clk`` cycle unless ``pclk`` is named.

Top ports
---------

In the table *N* is the port number, 0 to 3 (``noc0_req_valid`` to
``noc3_req_valid``).

.. csv-table::
   :header: "Port", "Dir", "Width", "Clock", "Function"
   :widths: 22, 7, 8, 9, 54

   "``nocN_req_valid``", "in", "1", "``clk``", "request valid"
   "``nocN_req_ready``", "out", "1", "``clk``", "request ready"
   "``nocN_req_write``", "in", "1", "``clk``", "1 for a write, 0 for a read"
   "``nocN_req_addr``", "in", "32", "``clk``", "byte address"
   "``nocN_req_data``", "in", "288", "``clk``", "write word in lane format, ignored on a read"
   "``nocN_rsp_valid``", "out", "1", "``clk``", "response valid"
   "``nocN_rsp_ready``", "in", "1", "``clk``", "response ready"
   "``nocN_rsp_error``", "out", "1", "``clk``", "response error"
   "``nocN_rsp_data``", "out", "288", "``clk``", "read word in lane format, all zero for a write"
   "``apb_psel``, ``apb_penable``, ``apb_pwrite``", "in", "1", "``pclk``", "APB4 control"
   "``apb_paddr``", "in", "12", "``pclk``", "byte address of a register"
   "``apb_pwdata``", "in", "32", "``pclk``", "write data"
   "``apb_pstrb``", "in", "4", "``pclk``", "ignored, writes are 32 bits wide"
   "``apb_pprot``", "in", "3", "``pclk``", "ignored"
   "``apb_prdata``", "out", "32", "``pclk``", "read data"
   "``apb_pready``", "out", "1", "``pclk``", "transfer end"
   "``apb_pslverr``", "out", "1", "``pclk``", "transfer error"
   "``fault``", "out", "1", "``clk``", "fault line to the safety manager, registered"
   "``clk``", "in", "1", "", "core clock"
   "``rst_n``", "in", "1", "", "core reset, active low, asynchronous assertion"
   "``pclk``", "in", "1", "", "APB clock, asynchronous to ``clk``"
   "``presetn``", "in", "1", "", "APB reset, active low, asynchronous assertion"
   "``scan_en``", "in", "1", "", "scan shift enable, 0 in functional mode"
   "``scan_in``", "in", "58", "", "scan chain inputs"
   "``scan_out``", "out", "58", "", "scan chain outputs"

Scan chain 10\ *s* + *c* runs through chain *c* (0 to 9) of slice *s*, chains
40 to 56 are the top's ``clk`` chains and chain 57 is its ``pclk`` chain. In
the RTL, ``scan_out`` is driven low and the chains are stitched in the layout
flow.

NoC transfers
-------------

A transfer takes place in a cycle in which valid and ready are both high. A
request may change or be withdrawn before it is transferred. Once
``nocN_rsp_valid`` is high, the response (valid, data and error) is held
unchanged until it is transferred, except by a core reset.
``nocN_req_ready`` does not depend combinationally on ``nocN_req_valid``. The
block registers every NoC input and output. ``nocN_rsp_valid`` and
``nocN_rsp_error`` are reset, but ``nocN_rsp_data`` is not, and it is unknown
until the port's first response.

Every request accepted outside a core reset gets exactly one response, and a
port's responses come in the order of its requests, whatever slices they
concern. A request takes an entry of its port's order queue of 16 when the
crossbar grants it, and the crossbar grants a port's request only while that
queue has a free entry. A port holds ``nocN_req_ready`` low while its port
stage's skid is full, and while the core is in reset or initializing. With
``nocN_rsp_ready`` held low, a port accepts 23 requests: 16 with order queue
entries, 2 whose responses wait in the output entries, and 5 in the port stage
and the crossbar's request skid. Because ready is computed a cycle ahead,
before the next valid is seen, it can also be low for one cycle while the
port's skid holds a word and its head waits, even if no request was offered in
the cycle before.

Word format and code
--------------------

A word is four lanes. Lane *l* occupies word bits 72\ *l* + 71 to 72\ *l*.
Its data bits *d*\ [63:0] are word bits 72\ *l* + 63 to 72\ *l*, and its check
bits *c*\ [7:0] are word bits 72\ *l* + 71 to 72\ *l* + 64. Each lane is a
codeword of the (72,64) Hsiao code given by the columns below.

Data bit *j* has the 8-bit column *H*\ [*j*]. Bit *i* of a column belongs to
check bit *i*, so check bit *i* is the XOR of the data bits *j* whose column
has bit *i* set. Check bit *i* itself has the column 2\ :sup:`i`. The data
columns in hexadecimal are:

.. csv-table::
   :header: "Data bits", "+0", "+1", "+2", "+3", "+4", "+5", "+6", "+7"
   :widths: 16, 10, 10, 10, 10, 10, 10, 10, 10

   "0 to 7", "07", "0B", "13", "23", "43", "83", "0D", "15"
   "8 to 15", "25", "45", "85", "19", "29", "49", "89", "31"
   "16 to 23", "51", "91", "61", "A1", "C1", "0E", "16", "26"
   "24 to 31", "46", "86", "1A", "2A", "4A", "8A", "32", "52"
   "32 to 39", "92", "62", "A2", "C2", "1C", "2C", "4C", "8C"
   "40 to 47", "34", "54", "94", "64", "A4", "C4", "38", "58"
   "48 to 55", "98", "68", "A8", "C8", "70", "B0", "D0", "E0"
   "56 to 63", "1F", "3E", "7C", "F8", "F1", "E3", "C7", "8F"

Columns 0 to 55 are the three-element subsets of {0, ..., 7} in lexicographic
order, and columns 56 to 63 the five-element cyclic runs starting at 0 to 7.
The same matrix, read by rows, gives each check bit as the parity of the data
under a 64-bit mask:

.. csv-table::
   :header: "Check bit", "Lane bit", "Data mask", "Column"
   :widths: 15, 15, 45, 25

   "0", "64", "F1000000001FFFFF", "01"
   "1", "65", "E300000FFFE0003F", "02"
   "2", "66", "C7003FF003E007C1", "04"
   "3", "67", "8F0FC0F03C207842", "08"
   "4", "68", "1F71C711C4438884", "10"
   "5", "69", "3EB65926488C9108", "20"
   "6", "70", "7CDAAA4A91152210", "40"
   "7", "71", "F8ED348D221A4420", "80"

Examples of lanes (data, check): (0000000000000000, 00),
(0000000000000001, 07), (FFFFFFFFFFFFFFFF, 00) and (0123456789ABCDEF, 24).

Syndrome and decode
~~~~~~~~~~~~~~~~~~~

The syndrome of a lane is the check byte recomputed from the received data,
XOR the received check byte. Each lane is decoded on its own:

.. csv-table::
   :header: "Syndrome *s*", "Class", "Corrected lane"
   :widths: 40, 30, 30

   "0", "no error", "as received"
   "equal to one of the 72 columns", "single-bit error at that bit", "that bit inverted"
   "nonzero, even weight", "uncorrectable (double error)", "as received"
   "odd weight, not a column", "uncorrectable (multi-bit)", "as received"

A single-bit error in a check bit is corrected like one in a data bit.

Address map
-----------

``nocN_req_addr`` is a byte address of 32-byte words.

.. csv-table::
   :header: "Field", "Address bits", "Note"
   :widths: 20, 20, 60

   "ignored", "4:0", ""
   "slice", "6:5", "consecutive words go to different slices"
   "bank", "8:7", "must be less than ``BANKS`` (4)"
   "row", "16:9", "256 rows"
   "must be zero", "31:17", ""

The word address is ``addr[16:5]``, 12 bits. A request has an address error
when any of ``addr[31:17]`` is set, or when the bank field is ``BANKS`` or
more (never with four banks). It then makes no memory access and gets an
error response in its place in the port's order.

Responses
---------

.. csv-table::
   :header: "Request", "``rsp_error``", "``rsp_data``"
   :widths: 50, 15, 35

   "read, every lane clean or with a single-bit error", "0", "corrected word"
   "read, any lane uncorrectable", "1", "corrected word, uncorrectable lanes as read"
   "read, the bank checker's copies disagree", "1", "first corrector's word"
   "write", "0", "all zero"
   "any request with an address error", "1", "all zero"

A write stores the word exactly as received, even with bad check bits, and its
response does not report them. The hop checkers log them, and a later read
corrects or flags them. Response data is not checked inside the block after
the bank checker, so initiators decode the responses they receive.

Until a row has been written after reset it holds the all-zero codeword, so a
read of it returns all zero with ``rsp_error`` = 0.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

A request accepted in cycle *T* at an idle block, whose response is taken at
once, has ``nocN_rsp_valid`` high in cycle *T* + 11, for reads and writes
alike. The limit is 12 cycles. Under uniform random addresses on all four ports
with ``rsp_ready`` held high, the block sustains at least 2.4 accesses a cycle
(2,400 per 1,000 cycles) over the four ports. A single port that offers a
request in every cycle to consecutive words, alone and with ``rsp_ready`` held
high, has at least 990 of them accepted per 1,000 cycles. A read that finds a
single-bit error takes one more bank cycle for the write-back.

When ``rsp_ready`` is held low on one port, that port's responses wait in the
slice response buffers at the top. Once a slice's buffer holds responses
owed to the stalled port, other ports' traffic to that slice also stops. No
request or response is lost, and all traffic resumes when ``rsp_ready`` rises.

Requests that meet
------------------

Requests of one port to one word take effect in the port's order. Requests of
different ports are ordered only by their arrival at the slice, which the
crossbar's arbitration decides and which need not follow the order in which
the ports accepted them. A request accepted on any port after a write's
response has been delivered sees the written data, or that of a later write.

.. csv-table::
   :header: "Case", "Outcome"
   :widths: 35, 65

   "two ports write one word in one cycle", "The order is free. The slice's arrival order decides. Both get normal responses, and the stored word is one of the two, whole. Later reads return that word."
   "one port reads and another writes one word in one cycle", "The order is free. The read returns the old or the new word, whole, never a mix of lanes."
   "a write to a row with a pending write-back or scrub write-back", "The new data wins. If the write issues after the read that found the error and before its write-back lands (slice cycles *t* + 2 to *t* + 6 of the read), the write-back is cancelled. A later write overwrites it."
   "two reads of one row before its write-back lands", "Both responses carry the corrected word, two events are logged, and two write-backs store the same corrected word."
   "a scrub read and a request on one bank", "The request goes first. A scrub read uses only a bank cycle that initialization, write-back and requests leave idle, so it never delays a request. A scrub write-back takes one bank cycle like any write-back, so consecutive ones can delay a request by up to 5 cycles."
   "an APB access during a core reset", "See Resets. It waits with ``apb_pready`` low, an access that the reset interrupts ends with ``apb_pslverr`` and no effect, and STATUS is answered without waiting for the core."
   "a self-test and a real error at the same checker", "The real error is reported from the first decoder with its masks, and an uncorrectable lane raises ``fault``. A double error stays a double error. See Self-test."
   "events when the queue or the log is full", "Further events are lost and counted, ``fault`` is raised, and the kept records keep their order. See Event capacity."
   "a SELFTEST arm and checks in flight", "The arm reaches the checker before the APB write ends. A check made while the write is in progress may or may not carry the test. Arm only when the checker is idle to test a chosen check."
   "SELFTEST written again while a checker is armed", "Every checker keeps its own arm, lane and bit, so several can be armed at once and a write that arms another checker leaves a pending test as it is. ``arm`` shows only the checker selected by the last write."
   "a FAULT clear and a new fault event in the same cycle", "The event wins, and the line is high again after the clear."
   "a LOG_POP and a record write in the same cycle", "Both take effect and LOG_COUNT changes by the sum, except when the log holds 256 records. The record is then lost and counted, and the pop still takes effect."
   "a LOG_DATA read and records waiting in the queue", "The read holds the log macros for one cycle, in which no record is written. The queue keeps the events, within the limits of Event capacity."

Checkers and events
-------------------

Each checker runs two independent decoders and compares them. Hop checkers
check every write once, in the first cycle it is in the watched register. They
check no reads, which carry no data, and no writes with an address error,
which are not stored. They pass data on unchanged. Bank checkers check every macro read, of a
request or of the scrubber.

.. csv-table::
   :header: "Checker id", "Checker", "Watches"
   :widths: 15, 30, 55

   "0 to 3", "crossbar input, port 0 to 3", "the port stage register"
   "4 to 7", "crossbar output, slice 0 to 3", "the crossbar output register"
   "8 to 11", "slice input, slice 0 to 3", "the slice input register"
   "12 + 4\ *s* + *b*", "bank *b* of slice *s*", "every read of the bank"

A checker reports an event in a cycle when its single-bit mask, its
uncorrectable mask, its disagreement flag or its test flag is set. It reports
at most one event a cycle. The event bundle (25 bits) is:

.. csv-table::
   :header: "Bits", "Field", "Meaning"
   :widths: 12, 16, 72

   "3:0", "sbe_mask", "lanes with a single-bit error, from the first decoder"
   "7:4", "ue_mask", "lanes with an uncorrectable error, from the first decoder"
   "8", "disagree", "the two copies differ other than by an applied self-test difference"
   "9", "test", "the check carried an armed self-test"
   "10", "scrub", "the check was of a scrub read"
   "12:11", "port", "initiator port of the request, 0 for a scrub read"
   "24:13", "word", "word address ``addr[16:5]``, for slice events {row, bank, slice}"

Without a self-test, ``disagree`` is set when the two syndromes differ in any
lane, or, at a bank checker, when the two corrected words differ.

Detection cycle
~~~~~~~~~~~~~~~

The detection cycle of an event is the cycle in which the checker's event
register holds it. For a hop checker it is two cycles after the write is in
the watched register. For a bank checker it is the cycle in which the read's
response is in the slice output register, five cycles after the read issued.
For an uncontended write accepted at a NoC port in cycle *T*, the three hop
events are detected in *T* + 3 (crossbar input), *T* + 5 (crossbar output) and
*T* + 6 (slice input). For an uncontended read accepted in *T*, the bank event
is detected in *T* + 9. A request that waits at a stage delays its later
detections by the wait.

Self-test
---------

Writing SELFTEST with ``arm`` = 1 selects a checker, a lane *L* and a syndrome
bit *k*. On the checker's next check (the next write through a hop checker,
the next read of a bank, request or scrub) its second decoder sees syndrome bit
*k* of lane *L* inverted. The check then follows the exact-difference rule:

* The second syndrome of lane *L* must equal the first XOR 2\ :sup:`k`, and
  the other lanes must match as usual. Any other result sets ``disagree``,
  including no difference at all.
* At a bank checker the corrected words of lane *L* are not compared, because
  the second corrector works from the inverted syndrome. The other lanes are.
* The masks come from the first decoder, the response and any correction
  use the first corrector's word, and nothing is written back for that read.
* The event has ``test`` = 1 and is logged even when the word is clean.

A self-test event with ``disagree`` = 0 and ``ue_mask`` = 0 does not raise
``fault``. A real error found by a self-tested check is reported in full from
the first decoder. A single-bit error is corrected in the response but stays
in memory until a later read or scrub writes it back. An uncorrectable lane
sets ``ue_mask``, raises ``fault`` and sets ``rsp_error``, so a self-test can
never hide a double error or make one look correctable.

``arm`` reads 1 from the write until the tested check's event has reached the
FCU. A checker that sees no traffic stays armed and reports nothing. A core
reset clears the arm. A checker number of 28 or more arms nothing, and ``arm``
then reads 0.

Each of the 28 checkers keeps its own arm state, and takes the lane and bit
when it is armed. Several checkers can be armed at once. ``arm`` reads the
state of the checker named in the last SELFTEST write, so software that needs
the outcome of each test waits for ``arm`` = 0 before it selects another
checker. A write with ``arm`` = 0 changes the selection and arms nothing.

Fault line
----------

``fault`` rises when an event with ``ue_mask`` not zero or ``disagree`` = 1 is
detected, or when an event is lost, and is high no later than 8 cycles after
that event's detection cycle. It stays high until FAULT is written with bit 0
set. The line is low before the clearing write's transfer ends. An event
detected before that transfer begins is cleared with it, and one detected
during the transfer may raise the line again. FAULT bits 1 to 3 record the
causes when the event is detected, whether or not it is logged.

Event log
---------

The FCU stamps each event with its detection cycle, queues it, and writes one
128-bit record a cycle into a 256-record FIFO log. Records are in order of
detection cycle and, within a cycle, in checker order.

.. csv-table::
   :header: "Bits", "Field", "Meaning"
   :widths: 12, 16, 72

   "31:0", "stamp", "detection cycle"
   "36:32", "checker", "checker id, 0 to 27"
   "40:37", "sbe_mask", "as in the event"
   "44:41", "ue_mask", "as in the event"
   "45", "disagree", "as in the event"
   "46", "test", "as in the event"
   "47", "scrub", "as in the event"
   "49:48", "port", "as in the event"
   "61:50", "word", "word address ``addr[16:5]``"
   "63:62", "", "zero"
   "79:64", "sequence", "number of records written since the core reset, first record 0, wraps at 16 bits"
   "127:80", "", "zero"

The stamp is the value of the time counter (TIME) in the detection cycle. The
counter has 32 bits, counts ``clk`` cycles from 0 in the first cycle after the
core reset ends inside the block, and wraps. The end of the reset is an
internal cycle, so a testbench compares stamps with each other: events
detected *k* cycles apart carry stamps *k* apart.

Event capacity
~~~~~~~~~~~~~~

The event queue holds 32 events. The events of one detection cycle reach the
queue together, a fixed number of cycles later. With *q* events queued at that
point and *e* events arriving, the first min(*e*, 32 - *q* + *p*) in checker
order enter the queue and the rest are lost, where *p* is 1 if the oldest event
leaves in the same cycle and 0 otherwise. The oldest event leaves in every
cycle in which the queue is not empty, except a cycle in which a LOG_DATA read
holds the log macros. It is written to the log if the log holds fewer than 256
unread records, and is counted lost otherwise.
A testbench that loses no event keeps within these numbers:

.. csv-table::
   :header: "Limit", "Value"
   :widths: 55, 45

   "events detected in any *n* consecutive cycles, queue empty before", "at most 31 + *n*, less one for each LOG_DATA read in those cycles"
   "simple burst rule that meets the line above", "at most 30 events in any 32 consecutive cycles"
   "unread records in the log", "at most 256"
   "sustained rate with the log drained continuously", "one event per drain time, about one in 225 cycles"
   "events in one cycle", "at most 28 (one per checker)"

.. csv-table::
   :header: "Cause", "Records"
   :widths: 60, 40

   "a write with an error in any lane, valid address", "3, one per hop"
   "a read of a stored single-bit error", "1, then none after its write-back"
   "a read of a stored uncorrectable word", "1 per read"
   "a scrub read of a stored error", "1"
   "a self-tested check", "1"

A write with a single-bit error that is read once gives four records, so 64
such errors fill an empty log. When events are lost, LOST counts them (up to
65,535), FAULT bit 3 and ``fault`` are set, and the records that were kept stay
in order, so every detected event is either in the log or in LOST.

APB registers
-------------

Registers are 32 bits at the byte offsets below. An access to any other offset,
including one with ``paddr[1:0]`` not zero, ends with ``apb_pslverr`` = 1, reads
zero and has no effect. It is answered in the ``pclk`` domain like STATUS,
without waiting for the core. Unlisted bits read 0 and ignore writes. A write
to a read-only register is ignored without an error, and LOG_POP reads 0. Every
register except STATUS is in the core domain and is reached through the
bridge.

.. csv-table::
   :header: "Offset", "Name", "Access", "Reset", "Fields"
   :widths: 9, 13, 8, 13, 57

   "0x000", "ID", "RO", "0x4F434D01", "identification"
   "0x004", "STATUS", "RO", "live", "[0] core_reset: the core is in reset or initializing. [1] pending: an access has been interrupted by a core reset since ``presetn`` last ended. Answered in the ``pclk`` domain without a core access. STATUS and an access to an unlisted offset end after one wait state, and after up to three in an access that starts within 3 ``pclk`` cycles after ``presetn`` rises. ``core_reset`` is 1 in a read whose access phase starts 3 ``pclk`` cycles or more after ``rst_n`` falls and before initialization ends, and 0 in one that starts 3 ``pclk`` cycles or more after the ports open."
   "0x008", "FAULT", "RW", "0", "[0] fault line, [1] uncorrectable seen, [2] disagreement seen, [3] event lost. A write with bit 0 = 1 clears all four bits and LOST and drops the line. A write with bit 0 = 0 has no effect."
   "0x00C", "LOST", "RO", "0", "[15:0] lost events, saturating"
   "0x010", "LOG_COUNT", "RO", "0", "[8:0] unread records, 0 to 256"
   "0x014", "LOG_POP", "WO", "", "any write drops the oldest unread record, no effect when empty"
   "0x018", "TIME", "RO", "0", "[31:0] time counter"
   "0x020", "LOG_DATA0", "RO", "0", "bits 31:0 of the oldest unread record, 0 when empty"
   "0x024", "LOG_DATA1", "RO", "0", "bits 63:32"
   "0x028", "LOG_DATA2", "RO", "0", "bits 95:64"
   "0x02C", "LOG_DATA3", "RO", "0", "bits 127:96"
   "0x030", "SCRUB", "RW", "0x01000000", "[0] enable, [31:16] interval in cycles"
   "0x040", "SELFTEST", "RW", "0", "[4:0] checker, [6:5] lane, [10:8] syndrome bit, [31] arm (write 1 to arm, reads 1 until done)"

The oldest unread record does not change until LOG_POP, so four LOG_DATA reads
made while LOG_COUNT is not zero return one record. A read that races a record
write returns the record at the read pointer when the core side performs the
read. The core side performs register accesses in the order of the APB
transfers.

With scrubbing enabled, each bank reads its next row (0 to 255, wrapping,
starting at row 0 after a core reset) in an idle cycle once at least
*interval* cycles have passed since its last scrub read. An interval of 0
behaves as 1. A bank that is idle then reads exactly *interval* cycles after
its previous scrub read. A scrub read makes no response. It logs events with
``scrub`` = 1 and writes back a single-bit error like a request read.

The interval that a scrub read must keep is the one in force when the read is
made, counted from the bank's previous scrub read and not from the SCRUB
write. Cycles with scrubbing disabled count toward it. A SCRUB write changes
the enable and the interval together, in one core cycle for every bank,
before its APB transfer ends. A longer interval therefore delays a bank that
was already due under the old one, even when the same write enables
scrubbing, and a shorter interval lets a bank read in its next idle cycle if
its last scrub read is at least that far back. The first scrub read of a bank
after a core reset has no earlier read to wait for.

Resets and initialization
-------------------------

.. csv-table::
   :header: "Reset", "Minimum length", "Clears"
   :widths: 12, 22, 66

   "``rst_n``", "40 ``clk`` cycles (28.6 ns)", "the core domain: ports, crossbar, response path, FCU queue and log pointers, TIME, the core registers (FAULT, LOST, SCRUB, SELFTEST and the arm), the slices, and the bridge's handshake registers in both domains"
   "``presetn``", "5 ``pclk`` cycles (25 ns)", "the APB slave, the pending mark and the bridge's handshake registers in both domains"

Both clocks must run during either reset, because the flops use synchronous
reset. ``pclk`` may stop between APB transfers while neither reset is
asserted. Either reset is asserted asynchronously and released in any order.

Core reset alone
~~~~~~~~~~~~~~~~

The reset reaches the logic behind the NoC ports through a synchronizer.
Counting the rising edges of ``clk`` after ``rst_n`` falls, that logic takes
its reset values at the fourth edge and at every edge after it while the reset
lasts. Every ``nocN_req_ready`` and ``nocN_rsp_valid`` falls at the third edge
at the latest, so no transfer takes place at the fourth edge or later until
the ports open after initialization. A request accepted at one of the first
three edges gets no response, and a pending response is withdrawn without a
transfer. ``fault`` is low from the fourth edge on. After ``rst_n`` rises
the slices write the all-zero codeword into all rows (256 cycles), and
``nocN_req_ready`` rises no later than 300 cycles after ``rst_n`` rises. A
request in the first cycle in which ``req_ready`` is high is served normally.
The log macros keep their contents, but the log pointers are cleared, so
LOG_COUNT reads 0 and old records cannot be read. TIME restarts from 0 and the
record sequence from 0.

While the core is in reset, an APB access to a core register waits with
``apb_pready`` low and ends normally after the core leaves reset. During
initialization such an access may be served at once or wait until it ends.
Either is correct. An access that was in progress when the core reset began
is marked pending, and it ends after the core leaves reset with
``apb_pslverr`` = 1, read data zero and no effect. An access that the core had
already performed when the reset reached the bridge ends normally, even after
``rst_n`` has fallen. STATUS is answered throughout without waiting for the
core, with the wait states and the ``core_reset`` timing that its row in APB
registers gives. ``pending`` is set when an access is interrupted and stays
set after that access has ended, until ``presetn``.

APB reset alone
~~~~~~~~~~~~~~~

``presetn`` returns the APB slave to idle and clears the pending mark.
``apb_pready`` is low within four ``pclk`` cycles after ``presetn`` falls. A core
register write that was in flight when ``presetn`` fell either takes effect
once or not at all, and no other access is made. The NoC ports, the log, FAULT
and the configuration are not affected. The first APB access after
``presetn`` rises is served normally.

Both resets
~~~~~~~~~~~

With both asserted, each for at least its minimum, the block behaves as after
a core reset and an APB reset together: all registers take their reset values,
no access is pending, and the ports accept requests after initialization.
STATUS is answered as soon as ``presetn`` is released.

Slice ports
-----------

``ocm_slice`` is placed four times at the top. Every slice port is registered
inside the slice, and the top registers the other side.

.. csv-table::
   :header: "Port", "Dir", "Width", "Function"
   :widths: 22, 7, 8, 63

   "``clk``", "in", "1", "core clock"
   "``rst_n``", "in", "1", "synchronous reset, active low, already synchronized by the top's reset pipeline"
   "``req_valid``", "in", "1", "one request in this cycle"
   "``req_write``", "in", "1", "1 for a write"
   "``req_error``", "in", "1", "address error, answer without a bank access"
   "``req_port``", "in", "2", "initiator port, returned in ``rsp_port``"
   "``req_index``", "in", "10", "[9:8] bank = ``addr[8:7]``, [7:0] row = ``addr[16:9]``"
   "``req_data``", "in", "288", "write word"
   "``req_credit``", "out", "1", "one-cycle pulse per freed input slot"
   "``rsp_valid``", "out", "1", "one response in this cycle"
   "``rsp_port``", "out", "2", "initiator port of the request"
   "``rsp_error``", "out", "1", "response error"
   "``rsp_data``", "out", "288", "response word"
   "``rsp_credit``", "in", "1", "one-cycle pulse per freed response buffer entry at the top"
   "``evt_valid``", "out", "5", "event valid per slice checker"
   "``evt_info``", "out", "125", "event bundle of slice checker *k* in bits 25\ *k* + 24 to 25\ *k*"
   "``cfg_scrub_enable``", "in", "1", "SCRUB enable"
   "``cfg_scrub_interval``", "in", "16", "SCRUB interval"
   "``cfg_test_arm``", "in", "1", "one-cycle pulse, arm the selected checker"
   "``cfg_test_checker``", "in", "3", "slice checker, 0 to 4, and 5 to 7 arm nothing"
   "``cfg_test_lane``", "in", "2", "self-test lane"
   "``cfg_test_bit``", "in", "3", "self-test syndrome bit"
   "``init_done``", "out", "1", "initialization has ended"
   "``scan_en``", "in", "1", "scan shift enable"
   "``scan_in``", "in", "10", "scan chain inputs"
   "``scan_out``", "out", "10", "scan chain outputs, driven low in the RTL"

Slice checker 0 is the slice input checker and checker 1 + *b* the checker of
bank *b*, so slice *s*'s checker *k* is FCU checker 8 + *s* for *k* = 0 and
12 + 4\ *s* + *k* - 1 otherwise. The slice does not know its own index, so
the slice field (bits 14:13) of the ``evt_info`` word field is 0 and the top fills
it in.

Slice protocol
~~~~~~~~~~~~~~

The top holds 6 request credits per slice after reset and spends one per
request. The slice holds 6 response credits and spends one per response. Each
credit pulse returns one credit, and neither side sends without one.

The slice registers ``rst_n`` once. Its outputs are quiet (``req_credit``,
``rsp_valid``, ``evt_valid`` and ``init_done`` low) from the third cycle after
``rst_n`` falls. After ``rst_n`` rises the slice initializes all rows, returns
no request credits and holds ``init_done`` low. ``init_done`` rises between 256
and 259 cycles after the first cycle in which ``rst_n`` is high, and stays high
until the next reset. The top sends no request before ``init_done`` is high.
``rsp_data`` is not reset.

The slice issues requests strictly in arrival order and sends responses in
issue order. A request with ``req_error`` = 1 is answered in its place with
``rsp_error`` = 1 and all-zero data, with no bank access and no event, even
when it is a write. With request *t* at the slice port, its bank free and a
response credit available, ``rsp_valid`` is high in *t* + 6, for reads, writes
and address errors alike.

A request issues only while fewer than 12 responses have issued and not yet
been sent. With response credits withheld, exactly 18 requests stay without a
response once the 6 credits are spent, 6 in the input slots and 12 issued, and
no response is lost. A request for a bank that has a write-back in that cycle
waits, up to 5 cycles in all behind consecutive write-backs, and the requests
behind it wait too. Whether a write that meets a write-back cycle of its bank
waits is not part of the interface, because the outcome is the same.

The slice input checker's event for a write at the slice port in cycle *t* is
at the slice's event port in *t* + 4. A bank event is at the event port 6
cycles after the read issues, which is *t* + 7 for an uncontended read and one
cycle after its response. Events of a scrub read appear at the same point of
the scrub read's pipeline.

With scrubbing enabled, each bank makes its first scrub read right after
initialization ends. Later scrub reads of an idle bank are spaced by the
interval, in increasing row order. A bank is not
idle in a cycle with a write-back, nor while the oldest request targets it,
even when that request is held by the output queue rule. The values of
``cfg_scrub_enable`` and ``cfg_scrub_interval`` in cycle *t* govern together
the scrub reads issued from *t* + 2 on.
