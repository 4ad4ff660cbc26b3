# GC recompression engine

A garbage-collection recompression engine for an enterprise SSD controller, in
ASAP7 at 1.35 GHz. During garbage collection it takes live 4 KiB units that
the host path compressed (DEFLATE, 2 KiB window, fixed Huffman code),
recompresses them with an 8 KiB window and the best of four firmware-loaded
literal codes, and packs them into 16 KiB flash pages behind a 16-byte header
with the unit's CRC-32. Four identical hardened lanes (`gcr_lane`) sit under
the top (`gcr_top`), which holds the sequencer, a 256-bit AXI4 manager, unit
staging, two page buffers, the mapping-update FIFO and the register ring.

The **lane is signed off**: the whole sign-off run passes at `gcr_lane`
(run `signoff-lane-2`). The **top is not signed off**: its whole run (run
`signoff-top-2`) passes 27 checks, among them static drop, DRC, LVS,
equivalence, crossings, exceptions, power and the lanes' own runs, and hold in
both modes at every corner, but misses setup by 4.2 ps on two endpoints fed by
lane 3's `src_ready`, and nine pins stay over the slew limit at SS. Open items
stand in `signoff/pending` and below.

![Final top layout (M8 and M9 power straps cover most of it)](runs/top_final.png)

## Targets and results

Figures are from the final layouts: the lane of run `signoff-lane-2` and the
top of run `signoff-top-2`, built from commit `5fae750` (whose flow and
constraints the later commits keep; they add records and the list of open
items), and from the project's own checks on them (`make own-targets`).
Runs and their commits are listed in `runs/runs.csv`.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Throughput, no-match workload, four lanes | at least 1.0 byte a cycle | 1.0128 (top bench) | met |
| Throughput per lane | at least 0.25 bytes a cycle | 0.2536 (lane bench), 0.252 (top bench), 0.2854 stored units | met |
| Setup, both modes, SS | slack at least 0 | lane +21.8 ps; top -4.2 ps on 2 endpoints | lane met, top open |
| Hold, both modes, FF | slack at least 0 | lane +14.5 ps; top +9.5 ps | met |
| Flat timing across the hierarchy | setup and hold met | shift hold -8.8 ps at FF inside lane 1; func setup -271.7 ps on scan paths into the lanes | open |
| Lane utilization | 66% | 55.7% | open: outline set by the macros |
| Channels between lanes | at most 10 um | 8.59 to 8.69 um | met |
| SLVT share | at most 32% of cells | lane 18.3%, top 12.4% | met |
| clk_core insertion from the pin | at most 650 ps | lane 279 ps, top 538 ps | met |
| clk_ring insertion | at most 650 ps | lane 119 ps, top 423 ps | met |
| clk_fab insertion | at most 380 ps | 355 ps | met |
| Skew within a lane | at most 60 ps | 27.6 ps | met |
| Skew across the hierarchy | at most 120 ps | 110.1 ps (clk_core), 14.5 ps (clk_ring) | met |
| Scheduled offset at an SRAM clock pin | at most 100 ps | lane head banks -48.7 and -47.8 ps, two link banks +18.7 and +19.0 ps undeclared; top page buffers +19.0 and +54.0 ps undeclared | open |
| Hold buffers | under 7% of cell area | lane 3.96%, top 10.74% | lane met, top open |
| Scan chains | 8 per level, lengths within 10% | lane 8 x 1045, top 8 x 1663-1664 own flops | met |
| Static IR drop | 0.5% lane, 2.5% top, 3% together | lane 0.32%/0.34%; top 1.72%/2.25%; together 2.05%/2.58% | met |
| Slew, capacitance, fanout | the kit's limits | lane met; top 9 pins over slew at SS | top open |
| DRC and LVS | no class beyond a stock block's | pass at both levels | met |

## Status

Closed: specification, model and vectors; the lane and top RTL at full
size with both benches, mutants (27 of 30 and 19 of 20 at each level) and
coverage over 97% of lines and 95% of branches; the lane's layout and its
whole sign-off run; the top routed to GDS with hold met, static drop within
its share and every exception matching a path; equivalence of both levels'
final netlists to the RTL in the sign-off runs, and in the project's own run
for the lane; scan shift through every chain of both levels; the four-state
reset check.

Open, each listed in `signoff/pending` with its figure:

- Setup at the top: -4.2 ps on two endpoints from lane 3's `src_ready` into
  staging 3's feed logic, which is placed under lane 1, about 225 um away.
  The routed-layout ECO repairs the failing paths alone and reached -0.5 ps in
  the router's extraction.
- Nine pins over the slew limit at the top at SS: eight on one net that an
  INVx1 drives over 131 um, one on lane 0's `ring_out_data[47]` at 329 ps. A
  trial ECO that sized the INVx1 cleared the eight but cost setup (run
  `signoff-top-2`).
- Hold buffers at 10.74% of the top's cell area: shift mode times the three
  clocks together, and every path from `clk_fab` (355 ps) into `clk_core`
  (538 ps) is padded for the difference.
- Flat timing: shift hold -8.8 ps at FF inside lane 1 from `clk_core` to
  `clk_ring`, because the top clocks the lanes' `clk_ring` pins 65 to 182 ps
  after their `clk_core` pins; and func setup on scan paths from the lockup
  latches into the lanes' first scan flip-flops, which the top's false path
  names at the lanes' pins, a point that the flat netlist passes through.
- SRAM clock offsets without a declaration: two lane link banks (+18.7,
  +19.0 ps), the top's second pair of page buffers (+19.0, +54.0 ps), and the
  lane's head banks at -48 ps against the -22 ps that their declared offset
  gave on the earlier lane. The SRAM leaf buffers hang on tree nets chosen by
  distance alone. `runs/offsets.rst` still shows the earlier lane, because
  its generator refuses to rewrite it while undeclared offsets stand.
- Lane utilization 55.7% against 66%: with about 31,000 cells the lane's
  outline is set by its macro columns (specification, "Floorplan and sizes").

**RTL freeze** stands (specification, "RTL freeze"): none of the open items
above calls for an RTL change. The outlines are the lane's 109.2 x 226 um and
the top's 560 x 373.3 um. A later RTL change needs a reason from a report, a
review or a failing test, written in its commit.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, review table, verification, integration notes |
| `rtl/` | SystemVerilog of the lane (`rtl/lane`), the top (`rtl/top`) and shared wrappers (`rtl/common`) |
| `model/` | bit-exact Python reference model; `make model` writes the vectors in `tests/cases/` |
| `tb/` | self-checking lane and top benches, simulation models of the macros |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | floorplan, pins, power grid, scan, clock tree, routing and ECO scripts in OpenROAD Tcl |
| `scripts/` | the project's own checks: floorplan, scan shift, targets outside the sign-off command, flat timing |
| `tools/` | the bindings to the synthesis, layout, simulation and equivalence tools, with versions |
| `signoff/` | sign-off configuration for each level, the specification's locked limits, `pending` |
| `runs/` | table of runs, a record of each run that decided something, sign-off excerpts, pictures |

## Tools

The project needs the installed ASAP7 kit, OpenROAD-flow-scripts, OpenROAD,
Verilator and the tools named in `tools/README.rst`, and the `signoff`
command, which is the project's sign-off: only its `SIGNOFF PASS` counts as
signed off.

## Test

    make ci

runs what CI runs: the model's self-test, the sign-off command's lock,
design, bench and mutant checks at both levels, the flow at full size through
detailed routing, ECO and GDS at both levels, the early constraint check on
each placed layout, the routed lane's layout and slack checks, the floorplan
check, and the equivalence, scan shift and reset checks. A miss fails it
unless `signoff/pending` lists it.

`make signoff` rebuilds every level from a clean checkout, runs the sign-off
command at the lane and then at the top, and runs the project's own checks
(`make own-targets` among them). `make handoff` collects the views of both
levels in `build/handoff/`, and `make pictures` draws the layouts in `runs/`.
