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

Both levels give **SIGNOFF PASS**, but the design is **not signed off**: the
project's own flat timing of both levels misses setup at the slow corner by
69 ps on three endpoints in func and bist (two scan outputs fed by the chain
tails of `u_slice3`, and one arm-sum register). The top timed alone keeps
+0.208 ns on them. Four attempts in the flow and the ECO missed, so the miss
stands in `signoff/pending` with its cause (runs T35 to T38,
[runs/closure_top.rst](runs/closure_top.rst)), and the release goes on from
the best routed database.

Release 1.0 is commit ff36d7a. One `make signoff` from a clean checkout of it
is run F2 (56 minutes), and every figure below is F2's. `signoff run --release`
passes at both levels on F2's build and `make handoff` builds every view from
it (run F3). Later commits record these runs and change no layout. Runs, their
commits and records are in [runs/runs.rst](runs/runs.rst) and
[runs/signoff_release.rst](runs/signoff_release.rst).

Closed in this release:

- clock transition limit of 0.30 ns at both levels and data limit of 0.75 ns
  at the top, set in the constraints and met at every corner (worst clock
  edge 0.211 ns, against 0.615 ns before; worst data edge 0.747 ns, 3 ps
  inside the limit, against 2.274 ns), with an own check of every clock-tree pin in
  `make signoff`;
- the kit's whole DRC deck, extra rules included, on both levels;
- flat hold at the fast corner +0.061 ns, against +0.009 ns;
- clock insertion delay and skew of both levels measured flat;
- hand-off views of both levels from `make handoff`, with constraints that
  stand alone, flat timing reports and a traced scan chain list.

Still listed:

- flat setup, 69 ps short on three endpoints (`signoff/pending`,
  `flat_timing`);
- the locked limits give planned sizes twice the requirements' estimates
  (`lock_cells_tlc_slice`, `lock_cells_tlc`);
- the worst data edge at the top keeps only 3 ps of the 0.75 ns limit at
  slow, on an error broadcast net of `u_spine3`;
- the kit's density rules and fill are left to chip assembly;
- the static drop is fed over every top supply line, not from bumps.

The targets against the measured figures are given below. Sign-off figures
are at the slow corner with maximum RC for setup and the fast corner with
minimum RC for hold, with 5% OCV and the specification's uncertainty, in every
mode.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1 sample per receiver per cycle | 100% (`bench_throughput_pct`) | F2 |
| Raw-to-cleaned latency | at most 4 cycles | 4 cycles | F2 |
| Error-to-tap-write latency | at most 5 cycles | 5 cycles in every partition (own test) | F2 |
| Memory BIST, 10N march, 16 macros | at most 16,000 cycles | 5,146 cycles | F2 |
| BIST pass/fail per macro | register | a planted fault sets exactly its macro's bit (own test) | F2 |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS | F2 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS | F2 |
| Partition setup / hold | no violation | +1.257 ns / +0.074 ns | F2 |
| Top setup / hold (partitions by their views) | no violation | +0.208 ns / +0.075 ns | F2 |
| Flat timing, both levels, every mode, slow and fast | no violation | setup -0.069 ns (func, bist, slow; listed); hold +0.061 ns (fast) | F2 |
| Clock transition, both levels, every corner and mode | at most 0.30 ns (own limit) | 0.211 ns (own check) | F2 |
| Data transition at the top | at most 0.75 ns (own limit) | 0.747 ns at slow, no pin over (sign-off) | F2 |
| Macro-path setup slack | 300 ps in func | +1.338 ns (own check on the routed partition) | F2 |
| Partition utilization | 52% | 51.73% on the routed layout | F2 |
| Static IR drop | 3%, shared 1.5% per level | partition 0.028%; top 0.095%; sum 0.123% | F2 |
| Plain channels between partitions | at most 40 um | 12.48 um | F2 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | none closer (own check) | F2 |
| Scan chains | at most 800 flops, identical in every instance | partition 5 x 704 to 705; top 8 x 615 to 616 and 79 on `cfg_clk`; every chain shifted in simulation | F2 |
| Memory paths free of test logic | no test logic | capture registers at the macro pins, BIST compare behind them | F2 |
| Partition size | about 19,000 cells | 17,186 cells (`TAPS` = 8) | F2 |
| Top size | about 12,000 cells | 17,684 cells | F2 |
| DRC, LVS | clean, no waiver | 0 markers with the kit's whole deck at both levels; LVS pass | F2 |
| Power on the workload | (reported) | 261.6 mW at typical, 174.3 mW of it in the partitions (estimate) | F2 |

The RTL is frozen at commit ad6cf04; the runs above asked for no RTL change.
From then on an RTL change needs a reason from a report, a review or a failing
test, written in its commit.

## Use

The test command is `make ci` (which `.ci/run` calls). It runs the model's
self-tests, checks that the generated cases are current, runs the sign-off
bench at both levels with coverage and mutants, takes the partition through
placement with its floorplan check and equivalence proof, takes the top
through placement on the partition's views, and runs the early sign-off of
both levels. It closes with a line `N passed, N failed`.

`make signoff` rebuilds both levels to GDS, runs the sign-off command on the
partition and then the top, and the project's own checks: routed-layout
checks, flat timing, clock slew and clock tree figures, scan shift through
every chain and the own simulations. It runs outside CI and takes about an
hour. `make handoff` then builds the hand-off views in `build/handoff/`
without rerunning the layout.

Needed tools: the sign-off command `signoff` (only its SIGNOFF PASS signs a
level off), Python 3, OpenROAD, KLayout, Verilator, and the synthesis,
layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with the IHP SG13G2 kit in `$PDK_ROOT`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | Verilog RTL, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/` | generated cases, own simulation tests, layout, flat timing and clock checks, CI steps |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout flow: a Tcl library, per-level setup, floorplan, clock and ECO files, and the hand-off |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `designs/` | design descriptions for the sign-off command |
| `runs/` | run table and run records |
| `doc/` | specification, interface, review, integration notes and layout pictures |
