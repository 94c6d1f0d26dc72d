# anabranch-tlc

anabranch-tlc is the transmit-leakage canceller of an imaging radar SoC. It
regenerates the binary phase codes of four transmitters, estimates the 4 x 8
coupling into eight receivers by sign-data normalized LMS with eight complex
taps per path, and subtracts the summed replica from every receive sample at
one sample per receiver per cycle. It is built in IHP SG13G2 at 133.33 MHz as
one hardened partition, `tlc_slice`, placed four times, and the top level
`tlc`, with 16 two-port SRAMs holding 16 tap profiles, memory BIST and scan.

![Placed top level: the L with the receive front end in the notch](doc/images/tlc_placed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the review findings with their
tests are in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. The RTL, reference model, testbench and the
flow through detailed placement of both levels are in place. Clock trees,
routing, GDS and whole sign-off runs are open.

The targets against measured figures are given below. Each figure names the
run that gave it; runs are listed in [runs/runs.rst](runs/runs.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1 sample per receiver per cycle | 100% (`bench_throughput_pct`) | B1 |
| Raw-to-cleaned latency | at most 4 cycles | 4 cycles | B1 |
| Error-to-tap-write latency | at most 5 cycles | 5 cycles in every partition | own test, E1 |
| Memory BIST, 10N march, 16 macros | at most 16,000 cycles | 5,146 cycles | B1 |
| BIST pass/fail per macro | register | a planted fault sets exactly its macro's bit | own test, E1 |
| Partition size | about 19,000 cells | 17,190 cells (TAPS = 8) | S1 |
| Top size | about 12,000 cells | 17,691 cells | T1 |
| Setup at placement, partition | WNS at least -0.375 ns | +1.300 ns (detailed placement) | P1 |
| Setup at placement, top | WNS at least -0.375 ns | +0.24 ns (detailed placement) | T2 |
| Partition utilization | 52% | 50.8% at placement; routed layout not yet measured | P1 |
| Scan chains | at most 800 flops, identical in every instance | 5 chains of 704 to 705 in the partition | P1 |
| Plain channels between partitions | at most 40 um | 12.4 um | T2 |
| Macro-path setup slack | 300 ps in func | open (needs the routed layout) | |
| Static IR drop | 1.5% per level | open | |
| Timing with parasitics, both levels flat | no violation | open | |

## Layout

The partition `tlc_slice` after detailed placement (run P1): the four tap
memories in two columns of two, all MX with their pins toward the pin edge at
the top, with the rear channel between the rows and the central gap between
the columns. The top level after detailed placement (run T2) is the picture
above.

![Placed partition tlc_slice](doc/images/tlc_slice_placed.png)

## Use

The test command is `make ci` (which `.ci/run` calls). It runs the model's
self-tests, checks that the generated cases are current, runs the sign-off
bench at both levels, takes the partition through placement with its
floorplan check and equivalence proof, takes the top through placement on the
partition's views, and runs the early sign-off of both levels. It closes with
a line `N passed, N failed`.

Other targets: `make sim-tests` (own simulation tests), `make detail-slice`,
`make views-slice`, `make detail-top`, `make clock-slice`.

Needed tools: the sign-off command `signoff` (only its SIGNOFF PASS signs the
design off), Python 3, OpenROAD, KLayout, Verilator, and the synthesis,
layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
with the IHP SG13G2 kit in `$PDK_ROOT`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | Verilog RTL, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/` | generated cases, own simulation tests, floorplan checks, CI steps |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout flow: a Tcl library and per-level setup, floorplan, clock and ECO files |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration and locked limits |
| `designs/` | design descriptions for the sign-off command |
| `runs/` | run table and run records |
| `doc/` | specification, interface, review and integration notes |
