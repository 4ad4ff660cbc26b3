# GC recompression engine

A garbage-collection recompression engine for an enterprise SSD controller, in
ASAP7 at 1.35 GHz. During garbage collection it takes live 4 KiB units that
the host path compressed (DEFLATE, 2 KiB window, fixed Huffman code),
recompresses them with an 8 KiB window and the best of four firmware-loaded
literal codes, and packs them into 16 KiB flash pages behind a 16-byte header
with the unit's CRC-32. Four identical hardened lanes (`gcr_lane`) sit under
the top (`gcr_top`), which holds the sequencer, a 256-bit AXI4 manager, unit
staging, two page buffers, the mapping-update FIFO and the register ring.

The design is **not signed off**. It is at the trial-netlist stage: the RTL,
model and benches are complete at full size, and both levels are placed. See
[Status](#status).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lane throughput, no-match workload | at least 0.25 bytes a cycle | 0.2536 | lane bench `test=workload` |

Figures come from the runs named in `runs/`, and each run record gives the
commit it was made from.

## Status

Closed and open items are listed in `signoff/pending` and below.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, review table |
| `rtl/` | SystemVerilog of the lane (`rtl/lane`), the top (`rtl/top`) and shared wrappers (`rtl/common`) |
| `model/` | bit-exact Python reference model; `make model` writes the vectors in `tests/cases/` |
| `tb/` | self-checking lane and top benches, simulation models of the macros |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | floorplan, pins, power grid, scan and placement scripts in OpenROAD Tcl |
| `tools/` | the bindings to the synthesis, layout, simulation and equivalence tools, with versions |
| `signoff/` | sign-off configuration for each level, the specification's locked limits, pending items |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the installed ASAP7 kit, OpenROAD-flow-scripts, Verilator
and the tools named in `tools/README.rst`, and the `signoff` command, which is
the project's sign-off: only its `SIGNOFF PASS` counts as signed off.

## Test

    make ci

runs what CI runs: the model's self-test, the sign-off command's lock,
design, bench and mutant checks, the flow at full size as far as it goes, the
early constraint check on each placed layout, and the floorplan check.
`make signoff` rebuilds every level from a clean checkout and runs the whole
sign-off.
