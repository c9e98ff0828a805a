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

**Release 1.1 is commit 8807777, signed off.** A clean clone of it ran `make signoff
THREADS=8` (118 minutes, exit status 0): it rebuilt both levels from the RTL to GDS (slice
run K, top run 56), ran the whole sign-off of each level with `--record`, the project's
own checks and their planted faults, and built the hand-off views and grade reports
(`runs/release.rst`). Both levels give **SIGNOFF PASS** (the slice 28 checks, the top 29,
levels included) under the corrected grade, and every own check passes. `signoff/pending`
is empty, so that run judged every check.

Release 1.0 is commit dde2130, signed off under the grade that it had (`runs/release.rst`).

What changed since release 1.0 (commit dde2130; every change below is in a later commit, so that commit builds as it did):

- The grade. Release 1.0 derated late clock delays by 1.05 and late data delays by 1.092, so
  the launch clock carried no aging. Every late cell and net delay now takes 1.092, clock
  and data alike, and every layout stage takes the grade as an input (specification,
  Grade; design review row L12). Release 1.0's layouts read -11.4 ps of setup at the top
  and +6.3 ps in the slice under it.
- The response port stage is clocked after the mean arrival that the port budgets count
  from, 16 ps at the aim, built by the tree stage (`flow/port_clock.tcl`); the request port
  stage stays at the mean (specification, Clock tree).
- The top's placement is spread to 60% at most, so that the arm's ends beside the column
  keep room for the hold cells that the corrected grade adds (top runs 52 to 54).
- The top's trunk cells keep 3 um from the log macros' sides, where the first release
  candidate's sign-off found 2.71% of drop on VSS (top run 55).
- The interface and the specification state the order queue's grant, the 23 requests that
  a port takes with `rsp_ready` low, the top's read pipeline to *T*+11, the drain time of
  a log record (about 225 cycles), the clock trunk rule as built and the APB, reset,
  fault-line and scrub details that they had left open.
- The README's picture is the routed top; the specification's size row and review row L7
  give the released cell counts.

Figures come from the release 1.1 run (commit 8807777, slice run K, top run 56) unless the
last column names another; they are recorded in `runs/release.rst` and in
`runs/signoff.csv`.

**RTL freeze**: the RTL was frozen at commit cbc8b00, and release 1.1 changes none of it.
The changes after the freeze, each with its reason, are recorded in `runs/`: the scrub
interval fix (review row L8, `runs/scrub_interval.rst`), the crossbar's request skids and
the early reset of the NoC handshake registers (review rows V1 and V2,
`runs/top_rtl_rev2.rst`), and 17 scan chains at the top for the skids' flops
(`runs/top_layout.rst`, runs 47 and 48).

| Target | Limit | Measured | Run |
|---|---|---|---|
| sustained accesses, four ports, uniform addresses | at least 2,400 per 1,000 cycles | 2,608 | top sign-off bench |
| idle read latency, top | at most 12 cycles | 11 | top sign-off bench |
| one port alone, requests to consecutive words | about one a cycle | 1,000 per 1,000 cycles | top sign-off bench |
| idle read latency, slice | at most 6 cycles | 6 | slice sign-off bench |
| mutants caught, slice bench | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | slice sign-off mutants |
| mutants caught, top bench | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | top sign-off mutants |
| coverage, lines and branches | 90% at each level | slice 100% and 100%, top 99.6% and 97.9% | sign-off coverage |
| slice setup and hold, every mode at SS, TT and FF, corrected grade | at least 0 | setup +6.6 ps, hold +10.3 ps | slice sign-off |
| top setup and hold, sign-off, corrected grade | at least 0 | setup +14.6 ps at SS, hold +6.8 ps at FF, both modes | top sign-off |
| top setup and hold, flat across the levels, corrected grade | at least 0 | setup +8.0 ps at SS, hold +7.1 ps at FF, both modes | own flat timing |
| port registers' clock, sign-off bound | within 35.7 ps of the mean arrival | 27.0 ps at SS, 19.5 ps at TT, 15.3 ps at FF (0 of 3,661 over); slice 8.6 ps at most | both sign-offs, clocks |
| router violations, unrouted nets | none | 0 and 0 at both levels | slice run K, top run 56, both sign-offs |
| data slew | 90 ps | no pin over at either level, in the sign-off and in the flow's final extraction | both sign-offs' electrical checks; final stage of top run 56 |
| clock-pin slew, every tree pin | 60 ps | slice 53.5 ps, top 56.9 ps at SS (all corners and modes) | own check |
| skew, insertion | 60 ps in a slice, 120 ps across the levels, 650 ps | slice 33.0 ps; across the levels 45.1 ps; insertion 528.4 ps at SS | own check |
| static IR drop | 3% in all, 0.6% in a slice, 2.4% at the top | slice 0.39% VDD, 0.56% VSS; top 1.25% VDD, 1.85% VSS with the slices' current; split 0.556% + 1.848% = 2.404% | both sign-offs and the own IR split |
| power | | slice 134.39 mW; top 634.22 mW, the four slices included (the SRAMs' power is an estimate) | both sign-offs |
| outline and area | slice 38,300 to 40,000 um2 at 2:1; top 1.9 to 2.1:1, at most 225,000 um2 | slice 278.2 x 140.3 um, 39,020 um2, 63.0%; top 673.9 x 331.9 um, 2.03:1, 223,655 um2 | own floorplan check |
| port-stage rows | room for the input hold cells | 61.1% filled before hold repair (5,128 hold cells at the top after the tree) | own floorplan check; count on top run 56's tree database |
| SLVT share | at most 32% of instances | slice 7.9%, top 17.1% | own Vt check |
| reserved M6 tracks empty | no wire or via | none on 736 tracks (slice) and 1,472 (top, whole die width) | own check |
| clock trunks on M5 and above, pin access aside | all | below M5 beyond 1.5 um of a pin: 0.0 um at both levels | own check |
| scan chains | at most about 1,500 flops, every chain shifts | slice 1,257, top 1,463; 68 of 68 chains shift | own checks |

## Closed and open

Closed: release 1.1, signed off at both levels under the corrected grade by the
clean-clone `make signoff` of commit 8807777 (`runs/release.rst`); the specification,
interface and integration notes (`doc/`), with the grade of release 1.1 and the port
stages' clock arrival; the design review table with rows L12 (the grade) and V1 to V3; the
two Murphi models (`make model`); the RTL of both levels, unchanged since release 1.0; both
benches with their figures, coverage and mutant scores; the constraints by mode and the
corrected grade script; synthesis and equivalence of both levels; the cross-shaped top
floorplan with its own checks and planted faults; the hand-off views and grade reports;
scan shift through every chain, four-state reset, flat timing across the levels, clock-pin
slew, skew and insertion; a clean-clone CI rehearsal of commit 83e4593, with an empty HOME, in 23 minutes (`runs/ci.rst`).

Open:

- The top's hold at FF is +6.8 ps in the sign-off and +7.1 ps flat, inside the FCU's
  event queue on a scan input; it passes.
- The slice's VSS drop is 0.556% against its 0.6% share, at a clock buffer; release 1.0 read
  0.38%.
- The slice's worst setup path (+6.0 ps in the flow, +6.6 ps in the sign-off) is
  `req_valid` into the input stage's clock gate, which the tree clocks early; the RTL stays
  frozen while it passes.
- A clean `make signoff` writes the slice's views twice (the second time for the hand-off
  step, from the same database and extraction), because the view stage lists the final
  extraction among its inputs only where it exists when make starts; the two writings were
  not compared.
- The whole sign-off of top run 56 reads 1.248% and 1.848% of drop, where its IR check run
  alone on the same layout read 1.20% and 1.64%; the cause was not looked into.
- The SRAM macros have typical-only timing views, so paths through them and their power are
  estimates; the flow's own repair does not time TT, which the sign-off does; the sign-off's
  DRC ran its deck on the windows that it draws (84 of the slice's 420, 463 of the top's
  2,312).
- Design review row R10 keeps the drain time of 140 cycles that the review found; the
  specification and the interface give about 225 cycles.
- Weaknesses without a fix are in `doc/design_review.rst`, and the four mutant survivors in
  `doc/verification.rst`.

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
views; 118 minutes on 15 cores for release 1.1), `make handoff` (GDS, DEF, LEF,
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
