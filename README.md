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

Release 1.5 is release 1.4's layout with a reworked testbench, at commit
d4c0c23. One `RELEASE=1 make signoff` from a clean checkout of that commit
with an empty build folder (run F17) rebuilt both levels and the rehearsal
and gave:

- at **133.33 MHz, signed off**: **SIGNOFF PASS** for `tlc_slice` and `tlc`
  with the release bars (`signoff run --release`), every own check passing;
- at **150 MHz, signed off**: **SIGNOFF PASS** for `tlc_slice-150` and
  `tlc-150` with the release bars, every own check passing;
- the metal-only ECO rehearsal: **SIGNOFF PASS** for `tlc_rehearsal` at
  133.33 MHz (the kit's whole DRC deck) and `tlc_rehearsal-150` at 150 MHz,
  its netlist shifted through every chain.

The release bars run the kit's DRC deck without its extra rules on these
dies, so the whole deck (862 rules) then ran on F17's GDS of both levels
and found no marker (run F19). The partition's GDS is byte for byte release
1.4's (run F14), and the top's differs from it only in the dates of its
records. `make handoff` on F17's build gives
the views of both levels with each grade's constraints and flat timing
(run F18). Every figure below is F17's.

Changed from release 1.4:

- the testbench alone. `cfg_clk` is a free oscillator 500 ppm slower than
  20 ns, so its edges meet every phase of `clk` at both grades, and every
  register-port check counts `clk` cycles from the crossing's own edges
  (interface document, Section 2.3) instead of a time learned per phase.
  The `host` and `resets` runs fail unless their checks meet every tenth of
  the `clk` period. A review of the new bench added early requests,
  register-port resets aimed at every phase in each cycle of a write, resets
  of either port during a held write, a core reset in each cycle of a
  write, exact timing after each reset and exact one-cycle holds (design review,
  W1 to W8, and its table of changed checks). The 150 MHz grade's bench,
  gate-level, coverage and mutant runs, open in release 1.4, pass;
- three faults planted by the top's sign-off at each grade (a race or a
  load that does not hold a tap write, and a `cfg_clk` that meets too few
  phases of that grade's `clk`) are each caught by the `host` run
  (`tests/faults/`);
- the specification gives the crossing's timing edge by edge, after each
  reset too;
- the rehearsal is signed off at 150 MHz as well, and its netlist is
  shifted in the own scan simulation;
- no RTL, constraint, flow or layout input changed. `ID` still reads
  0x544C_4302.

Releases 1.0 (commit ff36d7a), 1.1 (4bfa74d), 1.2 (0812775), 1.3 (99ccdfa)
and 1.4 (e658ef8) stay in the history. To rebuild one, check out its commit
into a clean folder, with `build/` empty, and run `make signoff` there,
which rebuilds that release as it was signed off (release 1.2 applies its ECO
patch to a copy of release 1.1's sources). Runs, their commits and records
are in [runs/runs.rst](runs/runs.rst), with this release's in
[runs/release15.rst](runs/release15.rst).

Still listed:

- a core that let an access withdrawn by a register-port reset acknowledge
  the next request is caught at 7.5 ns only; at 6.666 ns no legal request
  reaches the fault (design review, Section 3);
- `reg_ack` places a tap access's hold to within one cycle at 7.5 ns and
  three at 6.666 ns, so the bench's one-cycle bounds rest on its clash
  scan's loads, and its core-reset rounds, one trial a cycle of a transfer,
  meet fewer tenths of the `clk` period than the register-port resets;
- mutant 102 (the held request fields loaded on every `cfg_clk` edge)
  survives at 150 MHz, where the core has read the fields before the next
  edge, and is killed at 133.33 MHz; 13, 28 and 108 survive at both grades
  as in release 1.4 (`runs/mutants.rst`);
- `ID` does not tell releases 1.3 to 1.5 apart; a metal change of the
  revision sources can set another revision;
- the kit's density rules and fill are left to chip assembly;
- the static drop is fed over every top supply line, not from bumps;
- frames longer than 65,535 chips (`FRAME_LENGTH` 0) are not bounded by the
  code correlation figure;
- the metal-only stage carries asynchronous reset values and revision bits
  only: a synchronous reset value, a change of logic on the spare gates and
  any change in the partition need a script of their own (specification,
  Section 17.3);
- no spare antenna diode is held, so a rerouted net that broke the antenna
  rule would stop a metal-only change;
- a register built from a spare flop is in no scan chain.

The targets against the measured figures are given below, from run F17 on
commit d4c0c23, beside release 1.4's run F14 on commit e658ef8. Sign-off
figures are at the slow corner with maximum RC for setup and the fast
corner with minimum RC for hold, with 5% OCV and the specification's
uncertainty, in every mode. Every layout figure and every own check of F17
equals F14's.

| Target | Specification | 1.5 at 133.33 MHz | 1.5 at 150 MHz | 1.4 (F14) |
|---|---|---|---|---|
| Core clock | 7.5 ns; 6.666 ns at 150 MHz | 7.5 ns | 6.666 ns | both grades |
| Throughput | 1 sample per receiver per cycle | 100% | 100% | 100% |
| Raw-to-cleaned latency | at most 4 cycles | 4 cycles | 4 cycles | 4 cycles |
| Error-to-tap-write latency | at most 5 cycles | 5 cycles (own test) | 5 cycles (same RTL) | 5 cycles |
| Memory BIST, 10N march, 16 macros | at most 16,000 cycles | 5,146 cycles | 5,146 cycles (34.3 us) | 5,146 cycles |
| Register port against `clk` phase | every tenth of the period (own bench limit) | every tenth in `host` and `resets` | every tenth | three phases at 133.33 MHz; failed at 150 MHz |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS (release bars) | SIGNOFF PASS (release bars) | PASS at 133.33 MHz, OPEN at 150 MHz (bench `host`) |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS (release bars, 4 faults caught) | SIGNOFF PASS (release bars) | PASS (whole DRC deck) at 133.33 MHz, OPEN at 150 MHz |
| Rehearsal sign-off | SIGNOFF PASS | SIGNOFF PASS (whole DRC deck) | SIGNOFF PASS | PASS at 133.33 MHz, timed flat at 150 MHz |
| Partition setup / hold | no violation | +1.069 / +0.084 ns | +0.373 / +0.084 ns | same |
| Top setup / hold (partitions by their views) | no violation | +1.061 / +0.069 ns | +0.535 / +0.069 ns | same |
| Flat timing, func and bist | no violation | setup +0.822 slow, +2.662 fast; hold +0.244 slow, +0.067 fast | setup +0.321 slow, +1.828 fast; hold +0.244, +0.067 | same |
| Flat timing, shift | no violation | setup +26.323 slow, +28.332 fast; hold +0.245, +0.067 | same | same |
| Views against flat timing | within 0.02 ns (own limit) | within 0.001 ns in every port group, slow and fast | within 0.001 ns | same |
| Clock insertion delay, latest register | at most 3.0 ns slow, 1.4 ns fast (own limit) | 2.623 / 1.229 ns | same tree | same |
| Clock skew over every `clk` register | (reported) | 0.220 ns slow, 0.156 ns fast | same tree | same |
| Clock transition, every corner and mode | at most 0.30 ns; 0.26 ns at 150 MHz (own limits) | 0.187 ns (own check) | 0.187 ns (own check) | same |
| Data transition at the top | at most 0.75 ns; 0.66 ns at 150 MHz (own limits) | 0.456 ns at slow (sign-off) | 0.456 ns | same |
| Macro-path setup slack | 300 ps in func | +1.334 ns (own check) | +0.500 ns (own check) | same |
| Partition utilization, spares counted | 52% | 51.72%, die 1,605,283 um2 | same layout | same |
| Static IR drop | 3%, 1.5% per level | partition 0.030%, top 0.097% | 0.034%, 0.109% | same |
| Plain channels between partitions | at most 40 um | 12.48 um | same layout | same |
| Scan chains | at most 800 flops, identical in every instance | partition 5 x 704 to 705, top 8 x 615 to 616 and 79 on `cfg_clk`; every chain shifted in simulation, the rehearsal's too | same | the rehearsal's not shifted |
| Partition size | about 19,000 cells | 16,769 at synthesis | same | same |
| Top size | about 12,000 cells | 18,842 at synthesis | same | same |
| Spare groups, distance from every planned register | within the stated bound (own check) | top: corner 49.4 um of 60, seeds 45.4 of 70, paths 99.6 of 110, port 66.6 of 110; partition 195.3 of 210 | same layout | same |
| Release 1.2's seed change on the spares | 2 free inverters within 100 um of each of 162 registers (own check) | 324 of 1,144 taken, farthest 72.0 um | same layout | same |
| DRC, LVS | clean, no waiver | 0 markers with the kit's whole deck at both levels (F19) and on the rehearsal; LVS pass | same GDS | same |
| Mutants caught (top's draw) | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | 28 of 30, 18 of 20 | 28 of 30, 19 of 20 at 133.33 MHz |
| Power on the workload | (reported) | 267.5 mW at typical, 176.5 mW in the partitions (estimate) | 300.8 mW, 198.5 mW in the partitions (estimate) | 268.0 mW; 301.2 mW |
| Rehearsal: cells added / removed / resized / moved | 0 / 0 / 0 / 0 (own ceilings) | 0 / 0 / 0 / 0 | 0 / 0 / 0 / 0 | 0 / 0 / 0 / 0 |
| Rehearsal: nets rerouted | at most 35 (own ceiling) | 8 | 8 | 8 |

Power moves by 0.2% with the bench's slower `cfg_clk`, whose register
transfers fall at other times in the workload's window. The RTL was frozen
at commit ad6cf04, with two changes since, each with its reason in its
commit: the reset seeds of release 1.2 and the revision byte of release
1.3.

## Use

The test command is `make ci` (which `.ci/run` calls). It runs the model's
self-tests, checks that the generated cases are current, runs the sign-off
bench at both levels with coverage and mutants and again with coverage at
the 150 MHz grade's period, then the rehearsal's patched model tests and its
patched bench with coverage, at both grades, takes the partition through
placement with its floorplan check and equivalence proof, takes the top
through placement on the partition's views, and runs the early sign-off of
both levels at both grades. It closes with a line `N passed, N failed`.

`make signoff` rebuilds both levels to GDS, runs the sign-off command on
the partition and the top at both grades and the project's own checks at
each: routed-layout checks, the spare checks, flat timing, clock slew and
clock tree figures with the insertion delay bound, the partition's views
against flat timing, scan shift through every chain and the own
simulations. The top's sign-off also plants the faults of `tests/faults/`
in copies of the project. It then rehearses the metal-only ECO on the top's
routed database, sees the stage stop where the spares are out of reach,
signs off the changed top at both grades, times it flat at 150 MHz and
shifts its netlist through every chain. `RELEASE=1 make signoff` signs both
levels off with the release bars, which admit nothing open and run the
kit's DRC deck without its extra rules. It runs outside CI and takes about
three hours, or an hour and a half with `RELEASE=1`. `make handoff` then builds the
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
| `eco/` | the metal-only ECO rehearsal's patch of RTL, model and testbench, and its make rules |
| `signoff/` | sign-off configuration of each level and of the rehearsal's changed top, and the locked limits |
| `designs/` | design descriptions for the sign-off command |
| `runs/` | run table and run records |
| `doc/` | specification, interface, review, integration notes and layout pictures |
