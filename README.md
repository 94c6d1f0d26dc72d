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

The design is **signed off**. One `make signoff` from a clean checkout of
commit 655413a (run F1, 27 minutes) rebuilt both levels to GDS, gave SIGNOFF
PASS for the partition `tlc_slice` and the top `tlc`, and passed every own
check: flat timing of both levels in every mode at slow and fast, scan shift
through every chain, the routed-layout checks, the IR split and the own
simulations. Its figures equal those of runs G5 and T15. The RTL is frozen
(see below).

The targets against measured figures are given below. Each figure names the
run that gave it; runs, their commits and records are in
[runs/runs.rst](runs/runs.rst). Sign-off figures are at the slow corner with
maximum RC for setup and the fast corner with minimum RC for hold, with 5%
OCV and the specification's uncertainty, in every mode.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1 sample per receiver per cycle | 100% (`bench_throughput_pct`) | G5, T15 |
| Raw-to-cleaned latency | at most 4 cycles | 4 cycles | G5, T15 |
| Error-to-tap-write latency | at most 5 cycles | 5 cycles in every partition (own test) | E1 |
| Memory BIST, 10N march, 16 macros | at most 16,000 cycles | 5,146 cycles | G5, T15 |
| BIST pass/fail per macro | register | a planted fault sets exactly its macro's bit (own test) | E1 |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | G5 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | T15 |
| Partition setup / hold | no violation | +1.261 ns / +0.081 ns | G5 |
| Top setup / hold (top alone, partitions by their views) | no violation | +0.507 ns / +0.045 ns | T15 |
| Flat timing, both levels, every mode, slow and fast | no violation | setup +0.370 ns (func, bist, slow); hold +0.009 ns (fast) | T15 |
| Macro-path setup slack | 300 ps in func | +1.341 ns (own check on the routed partition) | R3 |
| Partition utilization | 52% | 51.70% on the routed layout | G5 |
| Static IR drop | 3%, shared 1.5% per level | partition 0.041%; top 0.188% (VDD), 0.121% (VSS); sums 0.220%, 0.162% | G5, T15 |
| Plain channels between partitions | at most 40 um | 12.48 um | T15 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | 131 lines, none over 5 um wide | T15 |
| Scan chains | at most 800 flops, identical in every instance | partition 5 x 704 to 705; top 8 x 615 to 616 and 79 on cfg_clk; every chain shifted in simulation | T15 |
| Memory paths free of test logic | no test logic | capture registers at the macro pins, BIST compare behind them | G5 |
| Partition size | about 19,000 cells | 17,190 cells (TAPS = 8) | S1 |
| Top size | about 12,000 cells | 17,691 cells | T1 |
| DRC, LVS | clean | partition: 0 markers, LVS pass; top: 0 markers in the main rules, LVS pass | G5, T15 |
| Power on the workload | (reported) | 254.6 mW at typical, 173.5 mW of it in the partitions | T15 |

Not checked, or listed:

- the kit's extra DRC rules were not run on the top (16 mm2, over half an
  hour flat), nor the density rules on either level; the partition ran the
  extra rules;
- the static drop is fed over every top supply pin, not from real bumps;
- flat hold at the fast corner has 9 ps of margin;
- the locked limits give planned sizes twice the requirements' estimates
  (listed in `signoff/pending`).

The RTL is frozen at commit ad6cf04; the runs above asked for no RTL change,
and the RTL files are those of commits e9f916e and c317a8f. From then on an RTL change needs a reason from a report, a review
or a failing test, written in its commit.

## Layout

The partition `tlc_slice` after detailed placement (run P1) and routed (run
R3): the four tap memories in two columns of two, all MX with their pins
toward the pin edge at the top, with the rear channel between the rows and
the central gap between the columns. The top level after detailed placement
(run T2) is the picture above; routed (run T12) it is shown last.

![Placed partition tlc_slice](doc/images/tlc_slice_placed.png)

![Routed partition tlc_slice](doc/images/tlc_slice.png)

![Routed top tlc](doc/images/tlc_routed.png)

## Use

The test command is `make ci` (which `.ci/run` calls). It runs the model's
self-tests, checks that the generated cases are current, runs the sign-off
bench at both levels, takes the partition through placement with its
floorplan check and equivalence proof, takes the top through placement on the
partition's views, and runs the early sign-off of both levels. It closes with
a line `N passed, N failed`.

`make signoff` rebuilds both levels to GDS, runs the sign-off command on the
partition and then the top, and the project's own checks (routed-layout
checks, flat timing, scan shift through every chain, own simulations). It
runs outside CI and takes about an hour and a half. `make handoff` collects
the hand-off views (GDS, LEF, Liberty, netlists, SPEF and constraints) in
`build/handoff/`; [doc/integration.rst](doc/integration.rst) describes them
with the BIST and scan map.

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
