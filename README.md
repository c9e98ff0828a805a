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

![Top level after placement](doc/images/ocm_top.png)

The picture is the top after placement, made by `make pictures` from the layout database.

## Status

The slice is **signed off**: `signoff run signoff/ocm_slice.toml` gives SIGNOFF PASS on the
layout of commit 9c80780 (`runs/slice_signoff.rst`). The top is **not signed off**: it is
placed within the trial target, and its clock tree and routing are open. So the design as a
whole is not signed off. Figures come from the runs named in the last column, recorded in
`runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| sustained accesses, four ports, uniform addresses | at least 2,400 per 1,000 cycles | 2,630 | top bench workload, commit 47d1e07 |
| idle read latency, top | at most 12 cycles | 10 | top bench latency, commit 47d1e07 |
| idle read latency, slice | at most 6 cycles | 6 | slice sign-off, commit 9c80780 |
| mutants caught, slice bench | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | `runs/bench.rst`, commit d6688d8 |
| mutants caught, top bench | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | sign-off mutants, RTL of 5810666, bench of ef52e6c |
| slice setup and hold slack, every mode at SS and FF | at least 0 | +8.8 ps, +3.6 ps | slice sign-off |
| slice static IR drop | 0.6% | 0.588% | slice sign-off |
| slice clock-pin slew, skew, latency | 60 ps, 60 ps, about 300 ps | 32.2 ps at TT (57.8 ps at SS), 28.8 ps, 238 ps | slice sign-off, slice run G |
| slice outline and utilization | 2:1 at 62% | 278.2 x 140.3 um, 62.31% | slice sign-off |
| top setup slack after placement | -36 ps or better (trial) | -28.3 ps (-21.4 ps in run 8) | CI run at commit ce490b4, top run 8 |
| top setup and hold after the clock tree | at least 0 | -168.9 ps, -40.3 ps | top run 8 |
| top outline | about 2:1 | 592.3 x 352.7 um, 1.68:1 | top run 8 |
| SLVT share | at most 32% of instances | slice 8.6%, top 20.2% placed | slice run G, CI run at commit ce490b4 |
| reserved M6 tracks empty | no wire or via | slice: none on 736 tracks | own check, slice run G |
| clock trunks on M5 and above, pin access aside | all | slice: 223.6 um below M5 away from pins | own check, slice run G |
| top IR drop, insertion delay, skew across levels | 2.4%, 650 ps, 120 ps | not measured | |

## Closed and open

Closed: the specification and interface (`doc/`), the design review table, the two Murphi
models (`make model`), the full RTL of both levels, both benches with their figures and
mutant scores, the constraints by mode, the grade script, synthesis and equivalence of both
levels, the slice signed off, the top placed on its floorplan within the trial target, and
the project's own checks with their planted faults.

Open, each listed in `signoff/pending` with its figure: the top's clock tree, routing and
sign-off; clock trunks below M5 in the slice; the top outline. Weaknesses without a fix are
in `doc/design_review.rst` (rows L1 to L8). The RTL is not frozen yet.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks at both levels, the
layout flow of both levels as far as it goes, the early sign-off on each placed layout, the
project's floorplan, scan, Vt and decoder-copy checks with their planted faults, and the
equivalence of each level's last layout netlist with its RTL.

Other targets: `make signoff` (every level to GDS and the whole sign-off), `make model`
(the protocol models, outside CI), `make synth`, `make ocm_slice-route`, `make ocm_top-place`,
`make checks`, `make pictures`.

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
