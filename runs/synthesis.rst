Synthesis runs
==============

First synthesis at full size
----------------------------

Both levels were synthesized at full size from their first RTL, LVT at SS with the
grade's constraints, the slice as a black box at the top.

.. csv-table::
   :header: "Level", "Commit", "Cells", "Flops", "Area um2", "Worst path ps"

   "slice", "790ca2c", "47,775", "12,562", "19,890 (12,384 of it macros)", "+3.0"
   "top", "790ca2c", "70,859", "20,893", "13,018", "-35.1"

The slice holds 47,775 cells at BANKS = 4. With taps, repair, the clock tree and hold
buffers it routes at about 76,000 to 80,000 instances, the nearest of the accepted sizes
to the 65,000 planned, so BANKS stays at 4. The top's own logic is twice the 36,000
planned: the response buffers hold about 7,000 flops, the port stages about 3,600, the
FCU about 5,000 and the port output registers about 2,300. It stays under the ceiling of
the specification's limits (72,000, and 1.5 times that for the synthesized netlist).

The slice's scan flops came to 1,571 a chain over eight chains, over the limit of 1,500.
Ten chains a slice were taken (commit e303675), 1,256 or 1,257 flops a chain.

Top timing in the RTL
---------------------

The worst top path at the first synthesis ran from a port's head entry to the count of an
order queue, through the take decision::

    g_port[2] head entry -> u_response.g_port[1].u_order.count[3]   -35.1 ps

The arbiters, response buffers and order queues were changed so that grants and takes read
only registers: one-hot registered requests, registered head owners and queue space, and
both outcomes of each update worked out before the grant picks one (commit 9b919ac).

.. csv-table::
   :header: "Figure", "Before", "After"

   "worst path, synthesis timing", "-35.1 ps", "+4.0 ps"
   "total negative slack", "-935.7 ps", "0"
   "cells / flops", "70,859 / 20,893", "70,274 / 21,017"

Synthesis then aimed at 90% of the period (commit 9ef8a7c), because it spends any time
left over on smaller cells and placement wires took the margin away. Equivalence of both
synthesized netlists with their RTL passed after each change.
