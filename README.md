# anabranch-tlc

anabranch-tlc is the transmit-leakage canceller of an imaging radar SoC. It
regenerates the binary phase codes of four transmitters, estimates the 4 x 8
coupling into eight receivers by sign-data normalized LMS with eight complex
taps per path, and subtracts the summed replica from every receive sample at
one sample per receiver per cycle. It is built in IHP SG13G2 at 133.33 MHz as
one hardened partition, `tlc_slice`, placed four times, and the top level
`tlc`, with 16 two-port SRAMs holding 16 tap profiles, memory BIST and scan.

![Routed top level tlc: the L with the receive front end in the notch](doc/images/tlc_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review findings with their
tests in [doc/design_review.rst](doc/design_review.rst), and the hand-off views,
budgets, clocks, power and the BIST and scan map in
[doc/integration.rst](doc/integration.rst). Pictures of both levels placed and
routed are in [doc/layout.rst](doc/layout.rst).

## Status

Release 1.2 is **signed off**: one `make signoff` from a clean checkout of
commit 0812775 (run F8) rebuilds both levels and release 1.1's top, applies
the reset-seed ECO to the top's routed database, and gives **SIGNOFF PASS**
for `tlc_slice` and for the changed top (`signoff/tlc_seeds.toml`), with its
frozen table and ceilings met, on the kit's current cell Liberty. Every own
script passes on the changed layout, flat timing of both levels in every mode
at slow and fast included. Every figure below is F8's unless the table says
otherwise. `signoff run --release` passes at both levels on F8's build (run
F9), and `make handoff` builds the views of the changed top and the partition,
the manifest naming the commit and the ECO's patch (run F10). Later commits
record these runs and draw the ECO's picture, and change no layout.

Changed from release 1.1 (commit 4bfa74d, run F6):

- the seed registers reset to states a fifth of each register's period
  apart, so the four codes out of reset are unrelated: their largest
  cross-correlation over a frame stays under 4.91 / sqrt(N) at every frame
  length from 256 chips, where release 1.1's transmitters 1 and 3 sent
  transmitter 0's code one and two chips ahead (specification, Section 3.4);
- the change is a functional ECO ([eco/README.rst](eco/README.rst)): release
  1.1's RTL, model and testbench stay as they are and make rebuilds its
  databases, the patch in `eco/` is applied to a copy, and an ECO stage on
  the top's routed database adds an inverter pair to each of the 162
  registers whose reset value changed (324 cells, 718 nets rerouted, no
  start cell moved, the partitions untouched);
- sign-off reads the kit's own cell Liberty (revision 0.1.4), the one that
  the flow, the views and flat timing read, in place of the flow platform's
  revision 0.1.3; the top's setup at slow reads +0.397 ns on it, against
  +0.643 ns ([runs/library.rst](runs/library.rst));
- the locked cell limits are stated in the specification as growth ceilings,
  which both levels meet, and have left the pending list.

Release 1.1 (commit 4bfa74d) and release 1.0 (commit ff36d7a) stay in the
history and rebuild as they did; `make signoff-top-base` signs off release
1.1's top on the current library (run L3: SIGNOFF PASS). Runs, their commits
and records are in [runs/runs.rst](runs/runs.rst),
[runs/eco_seeds.rst](runs/eco_seeds.rst) and
[runs/library.rst](runs/library.rst).

Still listed:

- the kit's density rules and fill are left to chip assembly;
- the static drop is fed over every top supply line, not from bumps;
- the top holds no spare cells, so a later change of logic needs cells, as
  this ECO did (specification, Section 17.4);
- frames longer than 65,535 chips (`FRAME_LENGTH` 0) are not bounded by the
  code correlation figure.

The targets against the measured figures are given below. Sign-off figures
are at the slow corner with maximum RC for setup and the fast corner with
minimum RC for hold, with 5% OCV and the specification's uncertainty, in every
mode.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1 sample per receiver per cycle | 100% (`bench_throughput_pct`) | F8 |
| Raw-to-cleaned latency | at most 4 cycles | 4 cycles | F8 |
| Error-to-tap-write latency | at most 5 cycles | 5 cycles in every partition (own test) | F8 |
| Memory BIST, 10N march, 16 macros | at most 16,000 cycles | 5,146 cycles | F8 |
| BIST pass/fail per macro | register | a planted fault sets exactly its macro's bit (own test) | F8 |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS | F8 |
| Top sign-off (changed top, `signoff/tlc_seeds.toml`) | SIGNOFF PASS | SIGNOFF PASS | F8 |
| Partition setup / hold | no violation | +1.146 ns / +0.086 ns | F8 |
| Top setup / hold (partitions by their views) | no violation | +0.397 ns / +0.075 ns | F8 |
| Flat timing, both levels, every mode, slow and fast | no violation | setup +0.397 ns (slow); hold +0.075 ns (fast) | F8 |
| Views against flat timing | within 0.02 ns (own limit) | within 0.001 ns in every port group, slow and fast | F8 |
| Clock insertion delay, latest register | at most 3.0 ns slow, 1.4 ns fast (own limit) | 2.603 ns / 1.217 ns (own check) | F8 |
| Clock transition, both levels, every corner and mode | at most 0.30 ns (own limit) | 0.171 ns (own check) | F8 |
| Data transition at the top | at most 0.75 ns (own limit) | 0.618 ns at slow, no pin over (sign-off) | F8 |
| Macro-path setup slack | 300 ps in func | +1.348 ns (own check on the routed partition) | F8 |
| Partition utilization | 52% | 51.58% on the routed layout, die area 1,605,283 um2 | F8 |
| Static IR drop | 3%, shared 1.5% per level | partition 0.030%; top 0.123%; sum 0.153% | F8 |
| Plain channels between partitions | at most 40 um | 12.48 um | F8 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | none closer (own check) | F8 |
| Scan chains | at most 800 flops, identical in every instance | partition 5 x 704 to 705, each from and to a register beside the pin edge; top 8 x 615 to 616 and 79 on `cfg_clk`; every chain shifted in simulation | F8 |
| Memory paths free of test logic | no test logic | capture registers at the macro pins, BIST compare behind them | F8 |
| Partition size | about 19,000 cells | 17,186 cells (`TAPS` = 8) | F8 |
| Top size | about 12,000 cells | 17,684 cells | F8 |
| DRC, LVS | clean, no waiver | 0 markers with the kit's whole deck at both levels; LVS pass | F8 |
| Power on the workload | (reported) | 261.1 mW at typical, 174.8 mW of it in the partitions (estimate) | F8 |
| ECO: frozen ports, pins, outline, placement, clock tree | no change | no change (sign-off) | F8 |
| ECO: cells added / removed / resized / moved | at most 340 / 0 / 16 / 16 (own ceilings) | 324 / 0 / 0 / 0 | F8 |
| ECO: nets rerouted | at most 972 (own ceiling) | 718 | F8 |
| Code correlation of the reset seeds, frames of 256 to 65,535 chips | under 4.91 / sqrt(N) (own bound) | at most 0.67 of the bound (0.0360 at 8,192 chips); release 1.1: 0.9961 and more | F8, model |

The RTL is frozen at commit ad6cf04, and `rtl/` is still release 1.1's. The
one change since, the reset values of the seed registers, comes from the
review's finding E1 and stands as the ECO's patch, applied to a copy.

## Use

The test command is `make ci` (which `.ci/run` calls). It runs the model's
self-tests, checks that the generated cases are current, runs the sign-off
bench at both levels with coverage and mutants, then the patched model's
tests and the patched bench with coverage and mutants of the reset-seed ECO,
takes the partition through placement with its floorplan check and
equivalence proof, takes the top through placement on the partition's
views, and runs the early sign-off of both levels. It closes with a line
`N passed, N failed`.

`make signoff` rebuilds both levels to GDS, applies the reset-seed ECO to the
top's routed database, runs the sign-off command on the partition and on the
changed top, and the project's own checks on the changed layout:
routed-layout checks, flat timing, clock slew and clock tree figures with the
insertion delay bound, the partition's views against flat timing, scan shift
through every chain and the own simulations on the patched RTL. It runs
outside CI and takes about an hour. `make signoff-top-base` signs off the
unchanged top of release 1.1. `make handoff` then builds the hand-off views
of the changed top and the partition in `build/handoff/` without rerunning
the layout.

Needed tools: the sign-off command `signoff` (only its SIGNOFF PASS signs a
level off; the partition's timing views are also timed on its extraction), Python 3, OpenROAD, KLayout, Verilator, and the synthesis,
layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with the IHP SG13G2 kit in `$PDK_ROOT`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | Verilog RTL, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/` | generated cases, own simulation tests, layout, flat timing, clock and view checks, CI steps |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout flow: a Tcl library, per-level setup, floorplan, clock and ECO files, and the hand-off |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `eco/` | the reset-seed ECO's patch of RTL, model and testbench, and its make rules |
| `signoff/` | sign-off configuration of each level and of the changed top, and the locked limits |
| `designs/` | design descriptions for the sign-off command |
| `runs/` | run table and run records |
| `doc/` | specification, interface, review, integration notes and layout pictures |
