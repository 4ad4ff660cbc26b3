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
(run `signoff-lane`). The **top is not signed off**: it is routed to GDS and
meets setup and hold in both modes at every corner, DRC, LVS, crossings,
power and the lanes' own runs, but its whole run misses static drop, a few
slew limits and the check that every exception matches a path (run
`signoff-top`). Open items stand in `signoff/pending` and below.

![Final top layout](runs/top_final.png)

## Targets and results

Figures are from the final layouts: the lane of run `signoff-lane` and the
top of run `signoff-top`, both built from commit `7524d05` (whose flow and
constraints the later commits keep; they add records, checks and
configuration). Runs and their commits are listed in `runs/runs.csv`.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Throughput, no-match workload, four lanes | at least 1.0 byte a cycle | 1.0128 (top bench) | met |
| Throughput per lane | at least 0.25 bytes a cycle | 0.2536 (lane bench), 0.252 (top bench), 0.2854 stored units | met |
| Setup, both modes, SS | slack at least 0 | lane +38.8 ps; top met (sign-off) | met |
| Hold, both modes, FF | slack at least 0 | lane +14.5 ps; top +13.1 ps (sign-off) | met |
| Flat timing across the hierarchy | setup and hold met | func met; shift hold -46.6 ps at FF inside the lanes | open |
| Lane utilization | 66% | 55.6% | open: outline set by the macros |
| Channels between lanes | at most 10 um | 8.59 to 8.69 um | met |
| SLVT share | at most 32% of cells | lane 14.5%, top 12.4% | met |
| clk_core insertion from the pin | at most 650 ps | lane 296 ps, top 537 ps | met |
| clk_ring insertion | at most 650 ps | lane 123 ps, top 504 ps | met |
| clk_fab insertion | at most 380 ps | 350 ps | met |
| Skew within a lane | at most 60 ps | 38.3 ps | met |
| Skew across the hierarchy | at most 120 ps | 92.6 ps (clk_core), 35.6 ps (clk_ring) | met |
| Scheduled offset at an SRAM clock pin | at most 100 ps | head banks about -22 ps (`runs/offsets.rst`); three history banks +18 to +28 ps undeclared | open |
| Hold buffers | under 7% of cell area | lane 3.80%, top 9.53% | lane met, top open |
| Scan chains | 8 per level, lengths within 10% | lane 8 x 1045, top 8 x 1663-1664 own flops | met |
| Static IR drop | 0.5% lane, 2.5% top, 3% together | lane 0.32%/0.34%; top 9.28%/10.16% | lane met, top open |
| Slew, capacitance, fanout | the kit's limits | lane met; top 6 pins over slew at SS | top open |
| DRC and LVS | no class beyond a stock block's | pass at both levels | met |

## Status

Closed: specification, model and vectors; the lane and top RTL at full
size with both benches, mutants (27 of 30 and 19 of 20 at each level) and
coverage over 97% of lines and 95% of branches; the lane's layout and its
whole sign-off run; the top routed to GDS with setup and hold met; equivalence
of both levels' final netlists to the RTL; scan shift through every chain of
both levels; the four-state reset check; the offset table (`make
offset-table`).

Open, each listed in `signoff/pending` with its figure:

- Static drop at the top: 9.28% (VDD) and 10.16% (VSS) against 2.5%. The
  worst points are the lanes' centres, where the analysis draws each lane's
  132.8 mW at one node; the strip's rows drop at most 2.8%, also over 2.5%.
- Six pins over the slew limit at the top; the top's ECO repairs hold only,
  because setup and slew repair there broke the routed layout.
- Two scan false paths in the top's functional SDC that the sign-off command
  finds no path for, while the router's timer needs them.
- Hold buffers at 9.53% of the top's cell area, from shift-mode hold between
  the three clocks.
- Flat timing in shift mode: hold -46.6 ps at FF inside the lanes between
  clk_core and clk_ring, because the top clocks clk_ring later than the lane
  alone assumed.
- Lane utilization 55.6% against 66%: with about 31,000 cells the lane's
  outline is set by its macro columns (specification, "Floorplan and sizes").
- Three history banks clocked 18 to 28 ps late without a declared offset.

**RTL freeze** is declared at this landing (specification, "RTL freeze"):
both levels have been through a whole sign-off run, and none of the open items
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
