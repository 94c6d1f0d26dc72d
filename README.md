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

Release 1.3 is **signed off** at commit 99ccdfa. One `make signoff` from a
clean checkout of commit 8f55b56 (run F11) rebuilt both levels and gave
**SIGNOFF PASS** for `tlc_slice` (30 checks) and `tlc` (31 checks, the kit's
whole DRC deck), passed every own script, flat timing of both levels in
every mode at slow and fast included, and signed off the metal-only ECO
rehearsal. Commit 99ccdfa differs from 8f55b56 only in a check added to the
testbench's `bist` run and in documents, so it builds the same layouts;
`signoff run --release` passes at both levels at 99ccdfa on F11's build,
the new bench included (run F12), and `make handoff` builds the views of
both levels on F11's build with the manifest naming commit 4c234ec, which
adds only the scan chain table that the hand-off regenerates (run F13).
Every figure below
is F11's, with release 1.2's (commit 0812775, run F8) beside it. Later
commits record these runs and change no layout.

Changed from release 1.2:

- the reset seeds of release 1.2 are in the RTL, model, testbench and cases
  (they were a patch over release 1.1's sources and 324 inverters on its
  routed top), so both levels are new layouts from the new RTL;
- `ID` reads 0x544C_4302: its low byte is the revision, 0x01 for releases
  1.0 to 1.2 and 0x02 for 1.3, and every revision bit has a tie-high and a
  tie-low cell beside the register file, so a later layout can set it in
  metal alone ([doc/interface.rst](doc/interface.rst), Section 2.2);
- both levels carry spare cells, planned from the changes that they must
  carry (specification, Section 17.2): 141 groups at the top (1,128
  inverters, 236 NAND2, 236 NOR2, 118 MUX2, 118 drive-8 buffers, 118 flops
  with reset, 377 ties; 23,007 um2) and 16 in every partition (64
  inverters, 16 each of NAND2, NOR2, MUX2, drive-8 buffer and flop, 32
  ties; 2,264 um2), with every register of the planned areas within a
  stated distance of a group and release 1.2's seed change carried by the
  top's spares in the project's own capacity check;
- a metal-only ECO stage (`flow/tlc/eco_metal.tcl`) maps a reset-value
  change onto spare inverters and a revision change onto the revision
  sources, and reroutes only the touched nets. Its rehearsal
  ([eco/README.rst](eco/README.rst), not a release) sets the revision to
  0x03 and `CODE_DELAY`'s reset value to 8 with 2 spare inverters, no cell
  added, removed, moved or resized, 6 nets routed again by the stage and 19
  counted as rerouted by sign-off (ceiling 35), and gives SIGNOFF PASS
  against a frozen table that keeps the base layers (run F11).

Releases 1.0 (commit ff36d7a), 1.1 (4bfa74d) and 1.2 (0812775) stay in the
history: check out the commit into a clean folder, with `build/` empty, and
run `make signoff` there, which rebuilds that release as it was signed off
(release 1.2 applies its ECO patch to a copy of release 1.1's sources).
Runs, their commits and records are in [runs/runs.rst](runs/runs.rst) and
[runs/release13.rst](runs/release13.rst).

Still listed:

- the kit's density rules and fill are left to chip assembly;
- the static drop is fed over every top supply line, not from bumps;
- frames longer than 65,535 chips (`FRAME_LENGTH` 0) are not bounded by the
  code correlation figure;
- the metal-only stage carries asynchronous reset values and revision bits
  only: a synchronous reset value, a change of logic on the spare gates and
  any change in the partition need a script of their own; the stage stops
  on the first, and sign-off's equivalence would fail on a change of logic
  that it left out (specification, Section 17.3);
- no spare antenna diode is held, so a rerouted net that broke the antenna
  rule would stop a metal-only change;
- a register built from a spare flop is in no scan chain;
- the rehearsal's netlist is not shifted in the own scan simulation (its
  chains are those of the base, which is).

The targets against the measured figures are given below. Sign-off figures
are at the slow corner with maximum RC for setup and the fast corner with
minimum RC for hold, with 5% OCV and the specification's uncertainty, in every
mode.

| Target | Specification | Release 1.3 (F11, F12) | Release 1.2 (F8) |
|---|---|---|---|
| Throughput | 1 sample per receiver per cycle | 100% | 100% |
| Raw-to-cleaned latency | at most 4 cycles | 4 cycles | 4 cycles |
| Error-to-tap-write latency | at most 5 cycles | 5 cycles in every partition (own test) | 5 cycles |
| Memory BIST, 10N march, 16 macros | at most 16,000 cycles | 5,146 cycles | 5,146 cycles |
| BIST pass/fail per macro | register | a planted fault sets exactly its macro's bit (own test) | same |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS (30 checks) | SIGNOFF PASS |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS (31 checks, whole DRC deck) | SIGNOFF PASS (changed top) |
| Partition setup / hold | no violation | +1.049 ns / +0.081 ns | +1.146 ns / +0.086 ns |
| Top setup / hold (partitions by their views) | no violation | +0.239 ns / +0.059 ns | +0.397 ns / +0.075 ns |
| Flat timing, both levels, func and bist | no violation | setup +0.239 ns slow, +2.956 ns fast; hold +0.184 ns slow, +0.044 ns fast | +0.397 / +2.430; +0.246 / +0.075 |
| Flat timing, shift | no violation | setup +26.773 ns slow, +28.456 ns fast; hold +0.186 ns slow, +0.044 ns fast | +26.236 / +28.264; +0.246 / +0.075 |
| Views against flat timing | within 0.02 ns (own limit) | within 0.002 ns in every port group, slow and fast | within 0.001 ns |
| Clock insertion delay, latest register | at most 3.0 ns slow, 1.4 ns fast (own limit) | 2.707 ns / 1.255 ns | 2.603 ns / 1.217 ns |
| Clock skew over every `clk` register | (reported) | 0.275 ns slow, 0.164 ns fast | 0.234 ns / 0.150 ns |
| Clock transition, both levels, every corner and mode | at most 0.30 ns (own limit) | 0.225 ns (own check) | 0.171 ns |
| Data transition at the top | at most 0.75 ns (own limit) | 0.700 ns at slow, no pin over (sign-off) | 0.619 ns |
| Macro-path setup slack | 300 ps in func | +1.339 ns (own check on the routed partition) | +1.348 ns |
| Partition utilization, spares counted | 52% | 51.92%, die area 1,605,283 um2 | 51.58%, same die |
| Static IR drop | 3%, shared 1.5% per level | partition 0.040%; top 0.132%; sum 0.172% | 0.030%; 0.123% |
| Plain channels between partitions | at most 40 um | 12.48 um | 12.48 um |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | none closer (own check) | same |
| Scan chains | at most 800 flops, identical in every instance | partition 5 x 704 to 705; top 8 x 615 to 616 and 79 on `cfg_clk`; spare flops in no chain; every chain shifted in simulation | same chains |
| Memory paths free of test logic | no test logic | capture registers at the macro pins, BIST compare behind them | same |
| Partition size | about 19,000 cells | 17,186 cells at synthesis; 22,390 placed, 176 of them spares | 17,186 |
| Top size | about 12,000 cells | 17,688 cells at synthesis; 32,969 placed, 2,331 of them spares | 17,684 |
| Spare groups, distance from every planned register | within the stated bound (own check) | top: corner 48.9 um of 60, seeds 45.7 of 70, paths 99.2 of 110, port 49.1 of 110; partition 167.3 um of 210 | none |
| Release 1.2's seed change on the spares | 2 free inverters within 100 um of each of 162 registers (own check) | 324 of 1,128 taken, farthest 88.2 um | none |
| DRC, LVS | clean, no waiver | 0 markers with the kit's whole deck at both levels; LVS pass | same |
| Power on the workload | (reported) | 264.2 mW at typical, 176.4 mW of it in the partitions (estimate) | 261.1 mW |
| Rehearsal: frozen ports, pins, outline, placement, clock tree, base layers | no change | no change (sign-off) | (ECO of 1.2: no change, base layers not held) |
| Rehearsal: cells added / removed / resized / moved | 0 / 0 / 0 / 0 (own ceilings) | 0 / 0 / 0 / 0 | (ECO of 1.2: 324 / 0 / 0 / 0) |
| Rehearsal: nets rerouted | at most 35 (own ceiling) | 19 | (ECO of 1.2: 718 of 972) |
| Code correlation of the reset seeds, frames of 256 to 65,535 chips | under 4.91 / sqrt(N) (own bound) | at most 0.67 of the bound (model) | same seeds |

The RTL was frozen at commit ad6cf04. Two changes have come since, each with
its reason in its commit: the reset seeds of release 1.2 (review finding E1,
folded into the RTL by E8) and the revision byte (E9).

## Use

The test command is `make ci` (which `.ci/run` calls). It runs the model's
self-tests, checks that the generated cases are current, runs the sign-off
bench at both levels with coverage and mutants, then the rehearsal's
patched model tests and its patched bench with coverage, takes the
partition through placement with its floorplan check and equivalence proof,
takes the top through placement on the partition's views, and runs the
early sign-off of both levels. It closes with a line `N passed, N failed`.

`make signoff` rebuilds both levels to GDS, runs the sign-off command on
the partition and the top and the project's own checks: routed-layout
checks, the spare checks, flat timing, clock slew and clock tree figures
with the insertion delay bound, the partition's views against flat timing,
scan shift through every chain and the own simulations. It then rehearses
the metal-only ECO on the top's routed database, sees the stage stop where
the spares are out of reach, and signs off the changed top. It runs outside
CI and takes about two hours. `make handoff` then builds the hand-off views
of both levels in `build/handoff/` without rerunning the layout.

Needed tools: the sign-off command `signoff` (only its SIGNOFF PASS signs a
level off; the partition's timing views are also timed on its extraction),
Python 3, OpenROAD, KLayout, Verilator, and the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
with the IHP SG13G2 kit in `$PDK_ROOT`.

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
| `eco/` | the metal-only ECO rehearsal's patch of RTL, model and testbench, and its make rules |
| `signoff/` | sign-off configuration of each level and of the rehearsal's changed top, and the locked limits |
| `designs/` | design descriptions for the sign-off command |
| `runs/` | run table and run records |
| `doc/` | specification, interface, review, integration notes and layout pictures |
