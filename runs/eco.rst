ECO stage
=========

The ECO stage (``flow/eco.tcl``, ``make LEVEL-eco``) runs on each level's routed database
and hands ``eco.odb`` and ``eco.spef`` to the fill stage. It extracts the routed layout,
reads the extraction once for SS and once for FF, and lists what is left: setup and hold
at each corner, data pins over the 90 ps slew limit or over a load limit, and clock pins
over the 60 ps limit. Since commits 650a15d and 9761faa it also counts setup under half
the level's setup margin (the top's is 10 ps, the slice's 0), hold under half the level's
hold margin (the slice's is 10 ps, the top's 0), and trunk steps below M5: a shape of a
trunk net below M5 that does not lie within 1.5 um of one of its pins. After each
extraction it reads the SDC again, so that the port budgets count from the register
nearest the extracted mean clock arrival. A layout with none of these is passed on as it
is, with the route stage's router report, and the stage then takes about 25 seconds at the
top.

Otherwise the stage works in rounds of at most three. A round mends every clock net with
a pin over 56 ps, sizes up each dont_touch buffer whose net misses its slew limit (the
NoC pin buffers, which repair leaves alone) until the net is 4 ps under it, and runs
``repair_design``, then setup repair to the level's setup margin and hold repair to its
hold margin, each where a corner is under half its margin. A trunk with a step below M5
loses its wires together with every net that has M4 or M5 wire within 0.3 um across and
3 um along the step, so that the router can give the trunk its spacing there. Cells that kept their master and place are locked for
``detailed_placement``, so that only new and resized cells move, and the wires of every
net whose pins changed or moved are taken off inside an incremental global route. The
detailed route takes the route stage's options and hook, and its rounds on nets left in a
violation. The layout is then extracted again and the next round starts from what that
extraction shows. Router violations or unrouted nets at the end stop the stage with an
error, and the layout is kept as ``eco_failed.odb``, so that make never takes it for the
stage's result.

A clock net is mended by the first of three edits that brings every clock pin around it
under 56 ps, timed on the estimated wires of the nets that it changes: a larger driver of
the same kind; a copy of the driver on the same inputs for the group of sinks that holds
the worst pin, placed at their centre; or one of the level's clock buffers on the net
itself for that group, smallest first. The sinks are split in two along the wider spread
of the net, where the sum of squared distances to the two centres is least. A new net is
a clock net and takes the trunk rule where the net that it came from had it.

Run 43, routed top
------------------

The stage ran on the routed top of run 43 (the floorplan of commit 2729f32), as make runs
it, on 4 threads. The router had left the NoC output pins slow, since each is driven by a
BUFx2 pin buffer under dont_touch, and one clock gate's root buffer drove 10 leaf buffers
over 126.8 um of trunk wire::

   noc1_rsp_data[271]                     90.00  135.71  -45.71 (VIOLATED)
   noc3_rsp_data[54]                      90.00  133.79  -43.79 (VIOLATED)
   clkbuf_leaf_1__023849_/A               60.00   71.72  -11.72 (VIOLATED)

The first round put a BUFx8 at the centre of the five western leaf buffers of that net,
where a larger root buffer reached only 67.5 ps and a copy of it overloaded the clock
gate's output (149.7 ps on estimated wires). It also sized 521 pin buffers and five clock buffers and added
110 hold buffers::

   eco: round 1, clock net clknet_0__023849_: buffer BUFx8_ASAP7_75t_L of clkbuf_0__023849_ for 5 of 10 sinks, 71.7 to 43.1 ps
   eco: round 1, clock net clknet_0__023828_: clkbuf_0__023828_ sized to BUFx24_ASAP7_75t_L, 58.6 to 55.7 ps
   eco: round 1, 521 dont_touch drivers resized
   eco: round 1: setup ss 41.0, ff 183.6, hold ss 26.1, ff 5.2; data slew 10 pins, worst 93.2 ps; load 0 pins; clock pins over the limit 1, worst 62.1 ps

Rerouted, the resized root buffer's trunk came out worse than before (62.1 ps against
58.6), and ten pin nets ended up to 3.2 ps over their limit. The second round buffered
that trunk and left one port at 90.1 ps, which the third round mended.

============================== ================ ================
Figure                         Route            After the ECO
============================== ================ ================
Setup WNS, SS                  +41.7 ps         +41.1 ps
Setup WNS, FF                  +184.8 ps        +183.2 ps
Hold WNS, SS                   +26.1 ps         +26.1 ps
Hold WNS, FF                   +5.2 ps          +5.2 ps
Data pins over 90 ps           993              0
Worst data slew                135.7 ps         89.9 ps
Clock pins over 60 ps          7                0
Worst clock pin slew           71.7 ps          55.8 ps
Latest register clock arrival  489.1 ps         502.9 ps
Cells                          119,090          119,299
Cell area                      19,136.3 um2     19,161.0 um2
Router violations              0                0
Unrouted nets                  0                0
============================== ================ ================

Each round's detailed route took 55 to 97 seconds. The whole stage took 4.6 to 6.3
minutes in three runs of the same script, with the machine's load, and up to 4.2 GB.
The pin buffers came out as 465 BUFx3, 60 BUFx4, 3 BUFx5 and one BUFx4f, the other 635
staying BUFx2.

The fill and final stages then ran on ``eco.odb`` as make runs them. Fill placed 227,400
fillers with a clean placement check, and the final extraction read setup +40.8 ps and
hold +5.2 ps, no pin over a slew or load limit and a worst clock pin of 55.8 ps, with the
flow gate passing on the final stage.

The stage was also run on its own result, which it passed on untouched in 23 seconds
(setup +40.9 ps at SS there, 0.2 ps under the figure at the end of the ECO, from the
extraction of the same layout read back from disk). It stopped with an error on two
planted faults: that layout with one NoC output net's wire taken off, where the
extraction refused the open, and that layout with one short written into the route
stage's report.

Open points
-----------

The clock buffer adds a stage under the western leaf buffers of that clock gate, so the
latest register clock arrival grew by 13.8 ps. A copy of the gate itself, as the clock
tree stage splits wide gates, would keep the depth. Each round's hold repair also pads
about a hundred endpoints that meet hold narrowly, 205 hold buffers in all, although only
five endpoints missed. The worst NoC output ends 0.1 ps under the limit, and the sign-off
command was not run on the result. The slice level was not run through the stage, and
no detailed route stopped on a pin without access in this test, so the stage's reading
of the router's log for the nets to clear was checked on a written log line only.
