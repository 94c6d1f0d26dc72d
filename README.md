# anabranch-tlc

anabranch-tlc is the transmit-leakage canceller of an imaging radar SoC. It
regenerates the binary phase codes of four transmitters, estimates the 4 x 8
coupling into eight receivers by sign-data normalized LMS with eight complex
taps per path, and subtracts the summed replica from every receive sample at
one sample per receiver per cycle. It is built in IHP SG13G2 as one hardened
partition, `tlc_slice`, placed four times, and the top level `tlc`, with 16
two-port SRAMs holding 16 tap profiles, memory BIST and scan. One layout
serves two speed grades, 133.33 MHz and 150 MHz.

![Routed top level tlc: the L with the receive front end in the notch](doc/images/tlc_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review findings with their
tests in [doc/design_review.rst](doc/design_review.rst), and the hand-off views,
budgets, clocks, power and the BIST and scan map in
[doc/integration.rst](doc/integration.rst). Pictures of both levels placed and
routed are in [doc/layout.rst](doc/layout.rst).

## Status

Release 1.6 is a new layout of both levels that mends three faults of
release 1.5, at commit 5be90a6. One `RELEASE=1 make signoff` from a clean
checkout of that commit with an empty build folder (run F21) rebuilt both
levels and gave:

- at **133.33 MHz, signed off**: **SIGNOFF PASS** for `tlc_slice` and `tlc`
  with the release bars (`signoff run --release`), every own check passing;
- at **150 MHz, signed off**: **SIGNOFF PASS** for `tlc_slice-150` and
  `tlc-150` with the release bars, every own check passing.

The whole DRC deck, extra rules included, found no marker on the GDS of
both levels (run F22), and `make handoff` gives the views of both levels
(run F23). Every figure below is F21's. Changed from release 1.5:

- a `TAP_DATA` access whose request is still raised when the core leaves a
  core reset is refused (acknowledged without effect, `STATUS.tap_error`
  set, read 0), where release 1.5 served it again on the reset `TAP_ADDR`,
  in word 0 of partition 0. The interface document's outcome table gives
  the edges at which a cut write reaches its own word;
- the sweep resumes after a load or a BIST hold at a restart slot that every
  frame moves on by one, where it resumed at slot 0. On 123 frames of 256
  chips on the reset seeds the cleaned power ends 40.6 dB under the raw,
  where release 1.5's ended 15.9 dB over it (specification, Section 6.2);
- the clears that a core reset makes are timed into every pin that no reset
  clears at that edge, by the flat timing at every corner and mode of both
  grades and by the macro slack check, which failed on release 1.5's layout
  (`clean_valid` 1.753 ns late at 150 MHz). The outputs of `clean_*` now
  clear from a reset register of their own, a cycle later (0 from the third
  edge after `rst_n` falls); the spine's registers towards the top, the tap
  access's partition select and the BIST address and data registers lost
  their resets; both levels build their reset trees by place, with the timed
  clears on a faster subtree; the partition's `rst_n` budget is 25% outside;
- the testbench cuts tap accesses with a core reset at every edge of their
  path and expects them refused, runs the repeated-frame workload with its
  power check, and fails on release 1.5's RTL (`runs/release16.rst`);
- the routing stage reroutes a net whose wire the sign-off extraction would
  read apart, which happened once to a spare tie net;
- the partition's central gap is 124.32 um, for a die of 1,609,757 um2
  under the 1,610,000 um2 goal at 51.94% utilization;
- the metal-only ECO rehearsal, made on release 1.5's layout, stays in the
  tree but runs only at commit 0cba8cf ([eco/README.rst](eco/README.rst)).
  `ID` still reads 0x544C_4302.

Releases 1.0 (commit ff36d7a), 1.1 (4bfa74d), 1.2 (0812775), 1.3 (99ccdfa),
1.4 (e658ef8) and 1.5 (d4c0c23) stay in the history. To rebuild one, check
out its commit into a clean folder, with `build/` empty, and run `make
signoff` there, which rebuilds that release as it was signed off (release
1.2 applies its ECO patch to a copy of release 1.1's sources). Runs, their
commits and records are in [runs/runs.rst](runs/runs.rst), with this
release's in [runs/release16.rst](runs/release16.rst).

Still listed:

- a core reset that cuts a held tap write is placed by `reg_ack` to within
  7 to 9 cycles of hold, so the bench cannot tell a write that reaches its
  word one edge early there; the output monitor cannot tell a clear of
  `clean_*` later than the third edge, which the upstream registers hide;
- a core that let an access withdrawn by a register-port reset acknowledge
  the next request is caught at 7.5 ns only; at 6.666 ns no legal request
  reaches the fault (design review, Section 3);
- `reg_ack` places a tap access's hold to within one cycle at 7.5 ns and
  three at 6.666 ns, so the bench's one-cycle bounds rest on its clash
  scan's loads, and its core-reset rounds, one trial a cycle of a transfer,
  meet fewer tenths of the `clk` period than the register-port resets;
- mutants 12, 28 and 108 survive at both grades as in release 1.5
  (`runs/mutants.rst`);
- the partition's utilization stands 0.06% under its 52% limit;
- `ID` does not tell releases 1.3 to 1.6 apart; a metal change of the
  revision sources can set another revision;
- the kit's density rules and fill are left to chip assembly;
- the static drop is fed over every top supply line, not from bumps;
- frames longer than 65,535 chips (`FRAME_LENGTH` 0) are not bounded by the
  code correlation figure;
- the metal-only stage carries asynchronous reset values and revision bits
  only: a synchronous reset value, a change of logic on the spare gates and
  any change in the partition need a script of their own (specification,
  Section 17.3), and it has not run on this release's layout;
- no spare antenna diode is held, so a rerouted net that broke the antenna
  rule would stop a metal-only change;
- a register built from a spare flop is in no scan chain.

The targets against the measured figures are given below, from run F21 on
commit 5be90a6, beside release 1.5's run F17 on commit d4c0c23. Sign-off
figures are at the slow corner with maximum RC for setup and the fast
corner with minimum RC for hold, with 5% OCV and the specification's
uncertainty, in every mode.

| Target | Specification | 1.6 at 133.33 MHz | 1.6 at 150 MHz | 1.5 (F17), 133.33 / 150 MHz |
|---|---|---|---|---|
| Core clock | 7.5 ns; 6.666 ns at 150 MHz | 7.5 ns | 6.666 ns | both grades |
| Throughput | 1 sample per receiver per cycle | 100% | 100% | 100% |
| Raw-to-cleaned latency | at most 4 cycles | 4 cycles | 4 cycles | 4 cycles |
| Error-to-tap-write latency | at most 5 cycles | 5 cycles (own test) | 5 cycles (same RTL) | 5 cycles |
| Adaptation on 123 frames of 256 chips, reset seeds | cleaned 30 dB under raw (own bench limit) | -40.6 dB | -40.6 dB | +15.9 dB (not checked then) |
| Memory BIST, 10N march, 16 macros | at most 16,000 cycles | 5,146 cycles | 5,146 cycles (34.3 us) | 5,146 cycles |
| Register port against `clk` phase | every tenth of the period (own bench limit) | every tenth in `host` and `resets` | every tenth | every tenth |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS (release bars) | SIGNOFF PASS (release bars) | PASS / PASS |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS (release bars, 3 faults caught) | SIGNOFF PASS (release bars) | PASS / PASS |
| Partition setup / hold | no violation | +1.272 / +0.086 ns | +0.438 / +0.086 ns | +1.069 / +0.084, +0.373 / +0.084 ns |
| Top setup / hold (partitions by their views) | no violation | +0.924 / +0.081 ns | +0.423 / +0.081 ns | +1.061 / +0.069, +0.535 / +0.069 ns |
| Flat timing, func and bist | no violation | setup +0.863 slow, +2.689 fast; hold +0.232 slow, +0.060 fast | setup +0.362 slow, +2.151 fast; hold +0.232, +0.060 | setup +0.822, +0.321 slow; hold +0.067 fast |
| Flat timing, shift | no violation | setup +26.313 slow, +28.236 fast; hold +0.233, +0.066 | same | setup +26.323; hold +0.067 |
| Reset edge, flat, func | no violation; macro pins 300 ps (own check) | setup +1.299 (register), macro +2.839; hold +0.355 fast | setup +0.465 (register), macro +2.005; hold +0.355 | fails: output -0.919, register -0.883 / output -1.753, register -1.717 ns (run Y1) |
| Views against flat timing | within 0.02 ns (own limit) | within 0.001 ns in every port group, slow and fast | within 0.001 ns | within 0.001 ns |
| Clock insertion delay, latest register | at most 3.0 ns slow, 1.4 ns fast (own limit) | 2.746 / 1.288 ns | same tree | 2.623 / 1.229 ns |
| Clock skew over every `clk` register | (reported) | 0.305 ns slow, 0.176 ns fast | same tree | 0.220 / 0.156 ns |
| Clock transition, every corner and mode | at most 0.30 ns; 0.26 ns at 150 MHz (own limits) | 0.226 ns (own check) | 0.226 ns (own check) | 0.187 ns |
| Macro-path setup slack | 300 ps in func | +1.342 ns (own check, reset edge included) | +0.508 ns | +1.334 / +0.500 ns, reset edge not timed |
| Partition utilization, spares counted | 52% | 51.94%, die 1,609,757 um2 | same layout | 51.72%, die 1,605,283 um2 |
| Plain channels between partitions | at most 40 um | 8.16 um | same layout | 12.48 um |
| Scan chains | at most 800 flops, identical in every instance | partition 5 x 707 to 708, top 8 x 615 to 616 and 79 on `cfg_clk`; every chain shifted in simulation | same | partition 5 x 704 to 705 |
| Partition size | about 19,000 cells | 16,958 at synthesis | same | 16,769 |
| Top size | about 12,000 cells | 18,835 at synthesis | same | 18,842 |
| Spare groups, distance from every planned register | within the stated bound (own check) | top: corner 48.3 um of 60, seeds 48.3 of 70, paths 101.1 of 110, port 57.8 of 110; partition 177.9 of 210 | same layout | corner 49.4, seeds 45.4, paths 99.6, port 66.6, partition 195.3 um |
| Release 1.2's seed change on the spares | 2 free inverters within 100 um of each of 162 registers (own check) | 324 of 1,144 taken, farthest 84.8 um | same layout | farthest 72.0 um |
| Data transition at the top | at most 0.75 ns; 0.66 ns at 150 MHz (own limits) | 0.539 ns at slow (sign-off) | 0.539 ns | 0.456 ns |
| Static IR drop | 3%, 1.5% per level | partition 0.028%, top 0.109% | 0.031%, 0.123% | 0.030%, 0.097%; 0.034%, 0.109% |
| DRC, LVS | clean, no waiver | 0 markers at both levels with the release bars' deck (590 rules) and the whole deck (F22); LVS pass | same GDS | 0 markers with the whole deck (F19) |
| Mutants caught (top's draw) | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | 28 of 30, 17 of 20 | 28 of 30, 19 of 20; 28 of 30, 18 of 20 |
| Power on the workload | (reported) | 267.7 mW at typical, 178.2 mW in the partitions (estimate) | 300.9 mW, 200.3 mW in the partitions (estimate) | 267.5 mW; 300.8 mW |

The RTL was frozen at commit ad6cf04, with changes since, each with its
reason in its commit: the reset seeds of release 1.2, the revision byte of
release 1.3, and release 1.6's three mends.

## Use

The test command is `make ci` (which `.ci/run` calls). It runs the model's
self-tests, checks that the generated cases are current, runs the sign-off
bench at both levels with coverage and mutants and again with coverage at
the 150 MHz grade's period, takes the partition through
placement with its floorplan check and equivalence proof, takes the top
through placement on the partition's views, and runs the early sign-off of
both levels at both grades. It closes with a line `N passed, N failed`.

`make signoff` rebuilds both levels to GDS, runs the sign-off command on
the partition and the top at both grades and the project's own checks at
each: routed-layout checks, the spare checks, flat timing, clock slew and
clock tree figures with the insertion delay bound, the partition's views
against flat timing, scan shift through every chain and the own
simulations, and sees the flat timing and the macro slack check fail on a
clear planted late. The top's sign-off also plants the faults of
`tests/faults/` in copies of the project. `RELEASE=1 make signoff` signs
both levels off with the release bars, which admit nothing open and run the
kit's DRC deck without its extra rules. It runs outside CI and takes about
an hour and a quarter, or 45 minutes with `RELEASE=1`. `make handoff` then builds the
hand-off views of both levels in `build/handoff/`, with each grade's
constraints and flat timing, without rerunning the layout. The own checks
take `GRADE=150` for the faster grade (`make flat-timing GRADE=150`).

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
| `constraints/` | SDC by level, mode and speed grade, and synthesis's own path budgets |
| `flow/` | the layout flow: a Tcl library, per-level setup, floorplan, clock and ECO files, and the hand-off |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `eco/` | the metal-only ECO rehearsal's patch of RTL, model and testbench, and its make rules, run at commit 0cba8cf |
| `signoff/` | sign-off configuration of each level and of the rehearsal's changed top, and the locked limits |
| `designs/` | design descriptions for the sign-off command |
| `runs/` | run table and run records |
| `doc/` | specification, interface, review, integration notes and layout pictures |
