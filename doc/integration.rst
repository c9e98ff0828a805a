Aegina-OCM integration notes
============================

Aegina-OCM is delivered as one hard macro, ``ocm_top``, in the ASAP7 PDK. It
holds four instances of the hardened slice around a spine shaped as a cross,
with the NoC pins on the south edge under the spine's column, and is designed
to close at SS, 0.63 V and 100 C for a 714 ps core clock under the project's
aging grade. The die is about 650 x 330 um (derived in *Aegina-OCM
specification*, Floorplan of the top), and the LEF view gives its final size.
The SoC connects four NoC ports from its safety-domain NoC, an APB4 slave, the
fault line to its safety manager, two clocks, two resets and the scan chains.
The behaviour at these ports is defined in *Aegina-OCM interface*.

Release 1.1 of the block is signed off at both levels under the project's
grade (the README of the project gives its commit and lists the open items),
and every view described here is rebuilt by make from the checkout.

Pin map
-------

.. csv-table::
   :header: "Pins", "Edge", "Position"
   :widths: 28, 10, 62

   "``noc0_*`` to ``noc3_*``", "south", "under the column, lanes 0 and 1 of every port (``req_data`` and ``rsp_data`` bits 143:0) in its west half, lanes 2 and 3 in its east half, address and control between them, on M5 and M7"
   "``clk``, ``rst_n``", "south", "at the centre of the column"
   "``apb_*``, ``pclk``, ``presetn``, ``fault``", "east", "within the arm"
   "``scan_en``, ``scan_in``, ``scan_out``", "west", "within the arm"
   "``VDD``, ``VSS``", "top", "M9 straps, 4 um wide, 50 um apart on each rail (top run 35)"

The 2,458 NoC pins take every M5 track and every other M7 track over about
86 um of the 90 um column, so the SoC's NoC wires reach the block from the
south within the column's width. No pin lies on the north edge or over a
slice. The LEF view gives the position and layer of every pin.

Port budgets
------------

.. csv-table::
   :header: "Pins", "Clock", "Input delay", "Output delay"
   :widths: 34, 16, 25, 25

   "``noc*``", "``clk``", "320 ps", "320 ps"
   "``apb_*``", "``pclk``", "2.2 ns", "2.2 ns"
   "``fault``", "``clk``", "", "350 ps"
   "``rst_n``, ``presetn``", "", "320 ps, 3 ns in shift", ""
   "``scan_en``, ``scan_in``, ``scan_out``", "``clk`` or ``pclk``", "320 ps, 3 ns in shift", "320 ps, 3 ns in shift"

The budgets assume a ``BUFx2_ASAP7_75t_R`` driving each input and a 10 fF
load on each output. They are measured from the mean arrival of the clock at
the block's own port registers, so the SoC's registers on these paths must be
clocked at that arrival. Every NoC input ends on a register beside its pin,
every NoC output starts at one, and ``fault`` comes from a register in the
FCU. The minimum input delay is 0 ps, which the block meets at FF with delay
cells at its NoC inputs. The specification gives the scan and reset pins no
budget, so the block's timing checks hold them to the NoC budget in
functional mode and to 3 ns in shift mode.

Clocks and resets
-----------------

.. csv-table::
   :header: "Clock", "Functional mode", "Shift mode", "Relation"
   :widths: 15, 25, 20, 40

   "``clk``", "1.4 GHz (714 ps)", "100 MHz", "core clock of the NoC ports and of ``fault``"
   "``pclk``", "200 MHz (5 ns)", "100 MHz", "asynchronous to ``clk``"

The block's constraints use 25 ps setup and 10 ps hold uncertainty on both
clocks, and hold is checked at FF as well as SS. The two clocks may have any
phase relation, because every crossing goes through the block's
synchronizers.

The root of the ``clk`` tree is the pin at the centre of the south edge, and
the trunk runs up the column on M5 and above. The insertion delay from the
``clk`` pin to any flop is at most 650 ps, and the Liberty view of each corner
gives the value of the built tree. The tree of release 1.0 reaches 564.0 ps
at SS at its latest flop (own check on top run 51), and the sign-off's mean
clock arrival there is 522.8 ps. The tree of release 1.1 (top run 56)
reaches 528.4 ps, and the mean clock arrival that the sign-off's bound on port
registers counts from is 503.7 ps there. The response port stage is clocked
after that mean by design (*Aegina-OCM specification*, Clock tree). ``pclk`` enters on the east edge beside the APB
bridge.

.. csv-table::
   :header: "Reset", "Active", "Minimum length", "Domain"
   :widths: 15, 15, 35, 35

   "``rst_n``", "low", "40 ``clk`` cycles (28.6 ns)", "core, slices and the bridge"
   "``presetn``", "low", "5 ``pclk`` cycles (25 ns)", "APB slave and the bridge"

Both resets may be asserted asynchronously and released in any order, but both
clocks must run for the whole minimum length, because the flops use
synchronous reset. At power-up the SoC asserts both resets, starts both clocks
and releases each reset after its minimum length.

After ``rst_n`` is released, every slice writes the all-zero codeword into each
of its 256 rows, all banks in parallel, which takes 256 cycles. The NoC ports
hold ``req_ready`` low until then and raise it no later than 300 ``clk``
cycles after ``rst_n`` rises. The SoC can also poll STATUS bit 0 over APB,
which reads 0 once initialization has ended. A request in the first cycle with
``req_ready`` high is served, and a word read before it has been written
returns all zero without an error. From the fourth ``clk`` edge after
``rst_n`` falls the ports take no transfer until they open again. Requests
accepted before then get no response, so the NoC must drop its outstanding
requests to the block when it resets the core.

Reserved M6 bands
-----------------

The SoC's CPU-to-NoC links may cross the block on M6, which runs east-west. In
every period of 96 M6 tracks (6.144 um at the 64 nm pitch) the middle 32
tracks (2.048 um) are kept free of the block's wires and power straps. The
pattern is symmetric about each slice's horizontal mid-line, with a band
centred on the mid-line and further bands every 6.144 um north and south of
it. A slice of 140.3 um height holds 23 bands (736 tracks). The bands continue
at the same heights through the column and the east and west margins, so a
link can cross the full width of the die over each row of slices, 46 bands in
all. The arm between the rows has no bands.

The mid-lines lie 70.704 um and 261.168 um above the south edge of the die. The LEF view has no
M6 obstruction over the bands, across the whole width of the die, and the GDS
has no M6 shape in them. The project's clock routing check finds no wire or
via on the reserved tracks of each routed level (none on 1,472 tracks of top
run 51, none on 736 of slice run J, release 1.0).

Power
-----

The block is powered through M8 and M9, which carry nothing else. M9 is fed
from a bump grid of 50 um pitch per rail, and the block's static IR drop of at
most 3% per rail is computed from that grid. The limit is split between the
levels, because their drops add: 0.6% in a slice and 2.4% at the top. A
coarser feed would need a new analysis. The SRAM macros are counted at 5 mW
per 256x128, 2 mW per 256x32 and 3 mW per 256x64, 198 mW for the 50 macros
(estimates from the typical-only macro views). The sign-off takes the power of
the logic from the activity of the sustained workload run: 134.75 mW a slice
and 633.9 mW for the block, the four slices included (release 1.0), and
134.39 mW and 634.22 mW for release 1.1.

.. csv-table::
   :header: "Level", "Share", "Static IR drop", "Run"
   :widths: 15, 15, 35, 35

   "``ocm_slice``", "0.6%", "0.428% ``VDD``, 0.382% ``VSS``", "whole sign-off of slice run J, release 1.0"
   "``ocm_top``", "2.4%", "1.228% ``VDD``, 1.901% ``VSS``, with the slices' current", "whole sign-off of top run 51, release 1.0"
   "``ocm_slice``", "0.6%", "0.386% ``VDD``, 0.556% ``VSS``", "whole sign-off of slice run K, release 1.1"
   "``ocm_top``", "2.4%", "1.248% ``VDD``, 1.848% ``VSS``, with the slices' current", "whole sign-off of top run 56, release 1.1"

The sum of the worst shares is 2.329% in release 1.0 and 2.404% in release 1.1 (the
project's IR split check).

Scan
----

The block has 58 scan chains with at most 1,500 flops each, so loading one
pattern takes at most 15 us at the 100 MHz shift clock. Chains 0 to 39 run
through the slices (chain 10\ *s* + *c* through chain *c* of slice *s*, about
1,260 flops each), chains 40 to 56 through the top's ``clk`` flops and chain
57 through its ``pclk`` flops, which shifts on ``pclk``. In shift mode
``scan_en`` is 1 and both clocks run at 100 MHz. In functional mode
``scan_en`` must be held at 0. Clock gates take ``scan_en`` as their test
enable, so every flop shifts.

Abstracts and their corners
---------------------------

The LEF view is written from the final database by ``write_abstract_lef``
with every occupied layer blocked over the whole die, and the M6 blockage is
then cut along the reserved bands. The build stops when a band holds an M6
pin or the layout has no band blockage. The slice's LEF, which the top's own
flow reads, keeps M6 blocked and gives each supply strap as pieces of one band
period, so that the top's drop analysis feeds a slice's current in all along
its straps.

Each Liberty view is a timing model of the routed block at one corner, SS,
TT or FF, written by a layout tool run that has only that corner's libraries
loaded. With several corners loaded, the fast view would take the slow
corner's clock-to-output and hide hold misses at the SoC. The views are
written from the functional constraints without their ``set_driving_cell``
line, because a driving cell on the clock port is counted into every arc. The
model leaves out the constraints' exceptions that name ``-to`` or
``-through`` cells, such as the bounds on the APB crossings, so it can be
tighter than the block there. The top's views read each slice through the
slice's own view of the same corner.

The SPEF of each corner is extracted from the final database. The kit's
extraction rules hold one model, which the sign-off also reads at every
corner, so the three files carry the same parasitics. The top's SPEF covers
its own nets, and each slice's parasitics are in the slice's SPEF, read under
the instance path (``u_slice0`` to ``u_slice3``) for timing across the
levels.

What is an estimate
-------------------

* Every delay through an SRAM macro is an estimate, since the kit's macro
  views are typical only. They are read at every corner with 1.144 late and
  0.90 early on the macros' own cells.
* The top's Liberty views and the top's own timing reports rest on the
  slices' timing views. The flat reports read the slices' netlists and
  parasitics instead.
* Static IR drop and power rest on the assumed macro powers.
* The three corners' parasitics come from the one model of the kit's rules,
  as in the sign-off, so they show no spread of the metal.

Each timing report names the estimates that apply to it in its header lines.

Hand-off views
--------------

None of the views is committed. ``make handoff`` builds them from the
checkout, and ``make THREADS=N`` sets the threads of each layout tool run. The
views of a level come from its final database, so the layout flow runs first
where that database is missing or out of date.

.. csv-table::
   :header: "Target", "Builds", "Files"
   :widths: 24, 38, 38

   "``LEVEL-gds``", "GDS with the cells, macros and slices merged in", "``build/LEVEL/layout/final.gds``"
   "``LEVEL-final``", "final database, DEF and netlist", "``build/LEVEL/layout/final.odb``, ``.def``, ``.v``"
   "``LEVEL-abstract``", "LEF and Liberty at SS, TT and FF", "``build/LEVEL/layout/abstract/LEVEL.lef``, ``LEVEL_ss.lib``, ``_tt.lib``, ``_ff.lib``"
   "``LEVEL-parasitics``", "SPEF at SS, TT and FF", "``build/LEVEL/layout/abstract/LEVEL_ss.spef``, ``_tt.spef``, ``_ff.spef``"
   "``LEVEL-handoff``", "all views of the level under its name", "``build/handoff/LEVEL/``"
   "``grade-reports``", "timing under the grade at SS and FF in both modes, both levels and flat", "``build/handoff/timing/``"
   "``handoff``", "both levels, the grade and its reports", "``build/handoff/``"

``LEVEL`` is ``ocm_top`` or ``ocm_slice``. The slice's views are for
reference, since the SoC uses only the top.

.. csv-table::
   :header: "View", "File in ``build/handoff/ocm_top/``", "Content"
   :widths: 12, 38, 50

   "GDS", "``ocm_top.gds``", "layout with the cells and slices merged in, the SRAM macros as empty cells, since the kit has no layout for them"
   "DEF", "``ocm_top.def``", "placed and routed top level"
   "LEF", "``ocm_top.lef``", "pins, supply straps, obstructions up to M9 with the M6 bands open"
   "Liberty", "``ocm_top_ss.lib``, ``ocm_top_tt.lib``, ``ocm_top_ff.lib``", "timing model per corner, functional mode"
   "netlist", "``ocm_top.v``", "final netlist with the slices as instances of ``ocm_slice``, without taps and fill"
   "SPEF", "``ocm_top_ss.spef``, ``ocm_top_tt.spef``, ``ocm_top_ff.spef``", "parasitics of the top's nets per corner"
   "SDC", "``ocm_top_func.sdc``, ``ocm_top_shift.sdc``", "the block's constraints per mode, with the grade written in"

The constraints of the checkout read the grade from the flow folder, so the
hand-off SDC has the grade's derates and transition limits written in its
place. It still sources the sign-off command's SDC procedures
(``/opt/signoff/sdc.tcl``), whose ``at_mean_arrival`` counts the port delays
from the mean clock arrival at the port registers, so a tool that reads the
SDC needs that file.

``build/handoff/grade.tcl`` is the grade itself. ``build/handoff/timing/``
holds the setup, hold and transition reports of each level, corner and mode
(``LEVEL_CORNER_MODE_setup.rpt`` and so on), the top's flat setup and hold
reports (``ocm_top_flat_CORNER_MODE_setup.rpt``), and ``summary.txt`` with
the header and figures of each. The first build of these views and reports
is recorded in the run record *Hand-off views*.
