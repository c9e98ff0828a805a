# Aegina-OCM

Aegina-OCM is the 128 KiB shared on-chip SRAM of the safety domain of an automotive
central-compute SoC, designed for ASIL-D with end-to-end SECDED. Four NoC initiator ports
reach four slices through a pipelined crossbar. Every 288-bit word carries four lanes of 64
data bits and 8 check bits of a (72,64) Hsiao code, made by the initiator and carried
unchanged to the SRAM and back. The code is checked at every hop by two independent
decoders, single-bit errors are corrected and written back on read, idle banks are
scrubbed, and a fault collection unit logs every event in time order and drives the fault
line. It is built on ASAP7 for 1.4 GHz at SS, 0.63 V, 100 C under an aging grade, as a
hardened slice (`ocm_slice`, placed four times, two of them mirrored) and the top
(`ocm_top`).

![Top level routed](doc/images/ocm_top_routed.png)

The picture is the routed top, drawn by `flow/image.tcl` in OpenROAD from the final DEF with
M5 to M7 shown and the supply straps hidden, and scaled to 800 pixels with ImageMagick's
`convert` (`make pictures`): the column between the west and east slices, with the NoC pins
along its south edge, the port stages above them and the FCU's log macros in its north half,
and the arm between the slice rows that carries the slices' words. No top-level signal wire
runs over a slice.

## Status

**Release 1.0** is commit dde2130 (tag `v1.0`). From a clean clone of it, `make signoff THREADS=8`
rebuilt both levels from the RTL to GDS (the stages after routing included), ran the
whole sign-off of each level with `--record`, the project's own checks and their planted
faults, and built the hand-off views (`runs/release.rst`). The layouts are slice run J and
top run 51 (`runs/slice_layout.rst`, `runs/top_layout.rst`).

Both levels are **signed off**. The whole sign-off gives **SIGNOFF PASS** for the slice
(28 checks pass, 24 minutes) and **SIGNOFF PASS** for the top (29 checks pass, among them
slack, electrical, drc, lvs, routing, IR drop, clocks, the constraint audit, gate-level
simulation, equivalence, mutants and levels, which found the slice's passing run on the
same GDS; 1 hour 54 minutes) (`runs/slice_signoff.rst`, `runs/top_signoff.rst`). Every
one of the project's own checks passes on both final layouts, with their planted faults
caught, and `signoff/pending` is empty. The commits after the release hold the records and
documents of that run and one fix to the reader of the project's own timing reports (the
SDC read again after the SPEF), whose reports were run again on the same layouts
(`runs/release.rst`).

On a replacement machine of the same kind, a fresh clone of commit 8d1145e ran `make signoff
THREADS=8` again in 138 minutes, exit status 0: SIGNOFF PASS at both levels, and every
figure of `runs/signoff.csv` and every own check's line quoted in the release record came
out equal to the release run's, so the layouts are slice run J and top run 51 again
(`runs/release.rst`, section Repeat on a replacement machine).

Figures come from that run unless the last column names another; they are recorded in
`runs/` and in `runs/signoff.csv`.

**RTL freeze**: the RTL was frozen at commit cbc8b00. The changes since, each with its
reason, are recorded in `runs/`: the scrub interval fix (review row L8,
`runs/scrub_interval.rst`), the crossbar's request skids and the early reset of the NoC
handshake registers (review rows V1 and V2, `runs/top_rtl_rev2.rst`), and 17 scan chains
at the top for the skids' flops (`runs/top_layout.rst`, runs 47 and 48).

| Target | Limit | Measured | Run |
|---|---|---|---|
| sustained accesses, four ports, uniform addresses | at least 2,400 per 1,000 cycles | 2,608 | top sign-off bench (release run) |
| idle read latency, top | at most 12 cycles | 11 | top sign-off bench (release run) |
| one port alone, requests to consecutive words | about one a cycle | 1,000 per 1,000 cycles | top sign-off bench (release run) |
| idle read latency, slice | at most 6 cycles | 6 | slice sign-off bench (release run) |
| mutants caught, slice bench | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | slice sign-off mutants (release run) |
| mutants caught, top bench | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | top sign-off mutants (release run) |
| coverage, lines and branches | 90% at each level | slice 100% and 100%, top 99.6% and 97.9% | sign-off coverage (release run) |
| slice setup and hold, every mode at SS, TT and FF | at least 0 | setup +16.2 ps, hold +11.2 ps | slice sign-off (release run) |
| top setup and hold, sign-off | at least 0 | setup +12.2 ps at SS, hold +7.3 ps at FF, both modes | top sign-off (release run) |
| top setup and hold, flat across the levels, and the grade reports | at least 0 | setup +9.8 ps at SS, hold +7.7 ps at FF, both modes | own flat timing (release run); grade reports after the reader fix, on the same layouts (`runs/release.rst`) |
| router violations, unrouted nets | none | 0 and 0 at both levels | slice run J, top run 51, both sign-offs |
| data slew | 90 ps | no pin over at either level in the sign-off; the flow's final extraction of the top holds 4 pins at most 1.5 ps over | both sign-offs' electrical checks; final stage of top run 51 |
| clock-pin slew, every tree pin | 60 ps | slice 50.5 ps, top 58.1 ps at SS (all corners and modes) | own check (release run) |
| skew, insertion | 60 ps in a slice, 120 ps across the levels, 650 ps | slice 33.7 ps; across the levels 67.3 ps; insertion 564.0 ps at SS | own check (release run) |
| static IR drop | 3% in all, 0.6% in a slice, 2.4% at the top | slice 0.43% VDD, 0.38% VSS; top 1.23% VDD, 1.90% VSS with the slices' current; split 0.428% + 1.901% = 2.329% | both sign-offs and the own IR split (release run) |
| power | | slice 134.75 mW; top 633.9 mW, of which 552.8 mW in its macros, the four slices included (the SRAMs' power is an estimate) | both sign-offs (release run) |
| outline and area | slice 38,300 to 40,000 um2 at 2:1; top 1.9 to 2.1:1, at most 225,000 um2 | slice 278.2 x 140.3 um, 39,020 um2, 62.5%; top 673.9 x 331.9 um, 2.03:1, 223,655 um2 | own floorplan check (release run) |
| port-stage rows | room for the input hold cells | 61.7% filled after hold repair (3,930 hold cells at the tree) | own floorplan check (release run) |
| SLVT share | at most 32% of instances | slice 7.8%, top 15.3% | own Vt check (release run) |
| reserved M6 tracks empty | no wire or via | none on 736 tracks (slice) and 1,472 (top, whole die width) | own check (release run) |
| clock trunks on M5 and above, pin access aside | all | below M5 beyond 1.5 um of a pin: 0.0 um at both levels | own check (release run) |
| scan chains | at most about 1,500 flops, every chain shifts | slice 1,257, top 1,463; 68 of 68 chains shift | own checks (release run) |

## Closed and open

Closed: the specification, interface and integration notes for revision 2 of the top
floorplan (`doc/`), the design review table with rows V1 to V3, the two Murphi models
(`make model`), the RTL of both levels with the scrub interval fix, the crossbar's request
skids and the early reset of the NoC handshake, both benches with their figures, coverage
and mutant scores, the constraints by mode, the grade script, synthesis and equivalence of
both levels, the cross-shaped top floorplan (outline, die goal, pins, M6 bands across the
die width, port-stage rows) with its own checks and planted faults, the clock trunks of
both levels on M5 and above, the stage after routing with its setup and hold margins and
trunk reroute, both levels routed to GDS with no router violation and no slew miss in the
sign-off, the
hand-off views and grade reports, scan shift through every chain, four-state reset, flat
timing across the levels at SS and FF in both modes, the clock-pin slew, skew and
insertion checks, and the whole sign-off of both levels from one `make signoff`.

Open: nothing is listed in `signoff/pending`. What rests on estimates or stays a known
limit: the SRAM macros have typical-only timing views, so paths through them and their
power are estimates (the sign-off's notes); the flow's own repair does not time TT, which
the sign-off does; the stage after routing left two clock-gate nets of the top at 58.1
and 56.8 ps of slew, under the 60 ps limit and over its 56 ps aim; the sign-off's DRC ran
its deck on the windows that it draws (84 of the slice's 420, 463 of the top's 2,312);
the flow's final extraction of the top holds 4 data pins at most 1.5 ps over 90 ps, which
the sign-off's electrical check passes on its own extraction. Weaknesses without a fix are
in `doc/design_review.rst`. A clean-clone CI rehearsal of the records commit f21eb56
passed in 34 minutes, and one of commit 8d1145e on the replacement machine in 33 minutes,
with the same flow figures (`runs/ci.rst`).

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks at both
levels, the slice's layout flow to its final database and the top's through the stage
after routing (`flow/eco.tcl`), the early sign-off on each placed layout, the flow gate
(router violations, unrouted nets and slack of each level's last stage, against
`signoff/pending`), the project's floorplan, scan, Vt and decoder-copy checks with their
planted faults, and the equivalence of each level's last layout netlist with its RTL. The
layout steps run with 8 threads, as the recorded runs did, so that CI repeats them.

Other targets: `make signoff THREADS=8` (the release command: every level to GDS, the
whole sign-off of each level with `--record` and 8 workers, the slice first, then the
project's checks on the final layouts, among them clock routing, clock slew, skew and
insertion, flat timing across the levels, scan shift, four-state reset, the IR split,
floorplan, Vt and copies, their planted faults and layout equivalence, then the hand-off
views; 165 minutes on 15 cores in the release run), `make handoff` (GDS, DEF, LEF,
Liberty and SPEF at SS, TT and FF, netlist and SDC of each mode for both levels, the grade
and its timing reports, in `build/handoff/`; `doc/integration.rst`), `make grade-reports`,
`make flat-timing`, `make model`
(the protocol models, outside CI), `make synth`, `make ocm_slice-route`, `make ocm_top-gds`,
`make checks`, `make pictures`. The top's supply feed points in its sign-off configuration
are written by `scripts/bump_sources.py`.

Needed tools: `signoff`, the project's sign-off command (only its SIGNOFF PASS counts as
signed off); the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst` with their versions; OpenROAD and KLayout for pictures and the GDS merge;
Verilator; rumur for `make model`. The ASAP7 kit is read from `$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `ocm_pkg.sv` holds the sizes and the code |
| `tb/` | benches, reference models and the plain-write SRAM models |
| `model/` | Murphi models of response order and the bank pipeline |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts by stage, settings by level, the grade script |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | design descriptions for the sign-off command |
| `doc/` | specification, interface, integration notes, verification plan, design review |
| `runs/` | the table of runs and their records |
| `tests/` | scan shift and reset benches; `tests/cases/` holds the project's own test inputs |
| `tools/` | everything that names the tools, and their versions |
