Top layout runs
===============


All runs at SS (0.63 V, 100 C), 714 ps, with the grade (5% OCV, 4% aging on late data, macro derates, 90 ps data and 60 ps clock transition). Placement figures are from ``estimate_parasitics -placement`` after ``detailed_placement``, ideal clocks. Each stage is run as its make rule runs it, on 4 threads, with one copy of the slice views for all stages of a run.

Summary
-------


.. csv-table::
   :header: "Run", "Stage", "WNS (ps)", "TNS (ns)", "Hold (ps)", "SLVT", "Cells", "Cell area (um2)", "Die (um)", "Notes"

   "0 (before)", "place", "-875.6", "-256.6", "+9.9", "22.6%", "114,207", "18,058", "560.3 x 319.9 (1.75:1)", "slice LEF 262.2 x 132.3, old RTL"
   "1", "place", "failed", "", "", "", "", "", "592.3 x 352.4 (1.68:1)", "scan stitch refused the dont_touch port registers"
   "1b", "place", "-644.0", "-156.0", "+13.9", "27.0%", "", "17,952", "592.3 x 352.4", "port registers fixed above pins, no climb buffers"
   "2", "place", "-111.5", "-16.1", "+8.4", "14.9%", "111,139", "17,969", "592.3 x 352.4 (1.68:1)", "climb buffers, climb nets left alone by repair"


.. csv-table::
   :header: "3", "place", "-75.3", "-3.6", "+12.4", "12.0%", "109,870", "17,889", "592.3 x 352.4 (1.68:1)", "head mux and skid read steered by registers (RTL)"

   "3b", "place", "-88.1", "-3.0", "+10.8", "12.1%", "109,789", "17,908", "same", "run 3's floorplan, resynthesized, crossing bound of two periods"
   "4", "place", "-392.4", "-231.7", "+19.7", "34.0%", "139,276", "20,774", "same", "all wide registers fixed in bit columns, FCU queue fixed: rejected"
   "5", "place", "-132.6", "-16.5", "+8.6", "20.1%", "108,216", "17,868", "same", "output registers left free, only the climb buffer fixed: rejected"
   "6", "place", "-67.6", "-0.6", "+9.4", "15.0%", "109,630", "17,969", "same", "per-lane copies of the wide selects (RTL), output registers fixed again"
   "7", "place", "-223.1", "-117.6", "+9.4", "0.0%", "115,654", "17,970", "same", "ready registered at the pin for the lane skid flags (RTL), climb ending in a buffer for rsp_ready; repair taken back by the tool"
   "8", "place", "-21.4", "-0.21", "+9.7", "19.4%", "110,319", "17,973", "592.3 x 352.4 (1.68:1)", "crossbar output registers fixed in bit columns"
   "8", "cts", "-168.9", "-5.8", "-40.3", "9.3%", "135,766", "20,324", "same", "tree: latency 249-456 ps, 27 ps tree skew, 112 ps between registers by the timer; 22,750 hold buffers (tool limit)"
   "8b", "cts", "-168.9", "-5.8", "-40.3", "9.3%", "135,766", "20,324", "same", "run 8 with the tree allowed to wait for late inputs: no change"
   "9", "place", "-141.5", "-87.9", "+9.9", "12.0%", "110,866", "17,938", "same", "output data held by a mux on the ready pin instead of its clock gate: rejected"
   "10", "place", "-32.3", "-0.10", "+8.8", "13.4%", "111,848", "18,031", "592.3 x 352.4 (1.68:1)", "output data with a clock gate per lane (RTL)"
   "10", "cts", "-211.7", "-17.8", "-34.0", "12.9%", "136,872", "20,360", "same", "lane gates clocked 160 ps before the reference register: worse than one gate, reverted"
   "11", "place", "-49.3", "-0.55", "+9.9", "22.1%", "110,844", "18,115", "same", "skid clock gate opened by every take (RTL); worst path arbiter grant to the lane copies of the order head"
   "11", "cts", "-158.8", "-10.3", "-40.5", "11.3%", "137,001", "20,610", "same", "skid gate paths gone; output gate on rsp_ready remains"
   "12", "place", "-73.3", "-2.8", "+9.3", "19.0%", "108,608", "17,858", "same", "lane copies of the order head leave out the push (RTL); worst paths now the checkers and the FCU"
   "12", "cts", "-151.3", "-3.2", "-32.7", "", "", "", "same", ""
   "13", "place", "-21.4", "-0.21", "+9.7", "19.4%", "110,319", "17,973", "592.3 x 352.7 (1.68:1)", "run 8's RTL and floorplan again (the working tree): same figures, so placement is repeatable"
   "13c", "cts", "-168.9", "-5.8", "-40.3", "", "", "", "", "run 13 with clock gate copies allowed: tree unchanged"
   "8", "global route (in the route stage)", "-268", "-160.6", "-99", "", "", "", "", "no edge over full capacity; 52,580 gcell edges over the 75% adjusted capacity by 69,795 tracks; hold repair stopped at the tool's buffer limit"
   "8", "detailed route", "not finished", "", "", "", "", "", "", "38,920 violations after the first pass, about 30,000 in iteration 2 after 17 min, when the run was stopped"


Per corner after the clock tree (run 8, placement parasitics, propagated clocks): SS setup -176 ps / -6.1 ns, hold -42.7 ps / -5.4 ns; FF setup +34.6 ps, hold -32.4 ps / -23.0 ns. Skew 258 ps at SS and 142 ps at FF as reported (a clock gate against its last register); 112 ps between registers by the timer. Insertion 249 to 456 ps at the top's registers; the slice clock pins get 209 ps plus their own 135 to 212 ps.

Run 0 to 2: port paths and the spine
------------------------------------


Before: ``u_response.g_port[0].output_data[200] -> noc0_rsp_data[200]`` at -875.6 ps. The output register sat about 200 um east of its pin and repair put a chain of 20 buffers on the way, and every input pin fed decoding (address range OR tree, ready, head request) before its first register.

In run 1b the port registers were fixed above their pins, but the climb still went bad: repair buffered the 140 um nets (placement prices them with the average layer, on which 140 um always misses the 90 ps slew limit) and legalization put each buffer at one end of the climb or the other, so the net crossed the slice up to eight times (``load_slew54620 (337.1, 0.8)``, ``load_slew54621 (304.7, 151.7)``, ``load_slew54622 (297.6, 1.9)`` ...). Fix: a buffer in the south margin at each pin, a buffer beside each output register, and the climb net between them kept out of repair. Run 2: -644.0 to -111.5 ps.

Fence regions for the lanes were tried on a copy: the placer takes a group's boxes as a fence that keeps every other cell out, and repair's new buffers join no group. Of 3,003 buffers repair put in a test box, detailed placement moved all out (up to 262 um). So the lanes are held by fixed registers (port registers over their pins, crossbar output registers in bit columns), not by regions.

Run 2 to 8: RTL
---------------


Port stage: every request pin now enters one register, address check and skid control behind it, with the head and skid of the cycle put together from the port register and lagging registers. A random comparison against the old module with a ready that assumes a transfer whenever it is high showed no difference in 2.4 million cycles (6 seeds, resets, address errors, self-test). The one behaviour change: ready may drop for a cycle when the skid holds one word, the head is stalled and no request was offered.

Run 2's worst was ``input_valid -> checker syndrome`` (-111.5 ps): the wide head mux was steered by the input valid. Run 3 steers it by registers only (-75.3 ps). Run 3's worst were the response muxes (``read_select -> output_data``, -68.9 ps, 258 ps to spread the select across the spine). Run 6 added per-lane copies of the response read select, order head and skid flag and of the port's held flag (-67.6 ps, TNS -0.6 ns); the copies of the skid flag now needed the ready pin across the spine (-67.6 ps), so run 7 rebuilt them from the ready registered at the pin. Run 7 ended at -223 ps because the setup repair was taken back whole. Run 8 fixed the crossbar output registers in bit columns (the grant path had 190 ps of wire after its mux): -21.4 ps, TNS -0.21 ns, SLVT 19.4%.

Rejected: run 4 (all wide registers in bit columns, -392 ps: every select of the port stage then spans the spine), run 5 (output registers free, -132.6 ps), run 9 (output data held by a mux on the ready pin, -141.5 ps), run 10 (one clock gate per lane, -211.7 ps after the tree), run 11 and 12 (skid gate opened by every take, order head copies without the push: -49.3 and -73.3 ps placed; the worst paths moved to the checkers and the FCU, so the difference is placement noise rather than the change, but they miss the -36 ps target and were taken back).

Clock tree and routing (run 8)
------------------------------


The clock gates of the wide groups each drive registers across the whole spine, so the tree reaches a gate about 250 ps before its last register. Three consequences: ``noc1_rsp_ready -> u_response.g_port[1].u_skid_gate.u_icg/ENA`` at -168.9 ps (input budget from the reference register at 437.6 ps, gate clocked at 193.7 ps, gate setup 65.9 ps); the input port registers, behind ``u_input_gate``, are clocked late against the reference register, which gives -178 ps hold at ``g_port[1].u_port_stage.input_data[115]`` after global routing; and 3,736 of 3,880 hold misses after the tree are scan hops (SI pins) between registers of different gates. Hold repair stopped at the tool's buffer limit (22,750 buffers).

Not done: routed timing at SS and FF, the DRC count and the checks on the routed layout. The detailed route of run 8 was stopped at about 30,000 violations (iteration 3, 19 min); it was not converging fast enough to finish in the session.

Pictures: ``build/ocm_top/layout/run0/place.png`` (before), ``run2/place.png``, ``run8/place.png`` (= ``build/ocm_top/layout/place.png``), ``build/ocm_top/layout/cts.png`` (run 8 after the clock tree).

Bench on the final RTL (run 8's): ``signoff run signoff/ocm_top.toml --only design,bench``, design 14 of 14, bench 16 of 16, 2,630 accesses per kcycle, idle read latency 10. 
