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

Release 1.4 is one layout of both levels, closed at 6.666 ns, at commit
e658ef8. One `make signoff` from a clean checkout of that commit with an
empty build folder (run F14) rebuilt both levels and the rehearsal and gave:

- at **133.33 MHz, signed off**: **SIGNOFF PASS** for `tlc_slice` and `tlc`
  (the kit's whole DRC deck), every own check passing;
- at **150 MHz, not signed off**: **SIGNOFF OPEN** for `tlc_slice-150` and
  `tlc-150`. Every check passes but the testbench's `host` run, with the
  gate-level, coverage and mutant runs that repeat it. The run aims tap
  writes by a phase of `cfg_clk` against `clk` that it learned, and at
  6.666 ns against 20 ns the phase drifts. It passes with `cfg_clk` at
  19.998 or 17.776 ns, where the phases repeat (run H8). The bench must
  change for the grade and is locked, so the four items stand open in
  `tb/pending`. Every own check passes at 150 MHz, flat timing of both
  levels in every mode at slow and fast included;
- the metal-only ECO rehearsal on the new base: **SIGNOFF PASS** for
  `tlc_rehearsal` at 133.33 MHz, and its flat timing passes at 150 MHz.

`signoff run --release` passes at both levels at 133.33 MHz on F14's build
(run F15). At 150 MHz it was not run, since the release bar admits nothing
open. `make handoff` on F14's build gives the views of both levels with
each grade's constraints and flat timing, and the manifest names commit
cd5e7c0, which adds only the scan chain table that the hand-off regenerates
(run F16). Every figure below is F14's; the commits after e658ef8 record
these runs and change no layout.

Changed from release 1.3:

- the 150 MHz grade's constraints (`constraints/*/*_150.sdc`, the grade table
  `constraints/grades.tcl`), its sign-off configurations (`tlc_slice-150`,
  `tlc-150`, variants of each level's, so that the locked limits bind) and
  every own check at both grades (`GRADE=150`); the hand-off gives each
  grade's constraints and flat timing (specification, Section 18;
  integration notes, Section 9);
- release 1.3's layouts at 6.666 ns missed by 0.595 ns, on the arm sums'
  adders behind 1.8 mm of spine, the junction's subtraction and one host
  read path (run H1). Both levels are now synthesized and laid out for
  6.666 ns. The arm sums and the junction get synthesis-only budgets, which
  build their adders with carry look-ahead. The partition is synthesized
  with a 10% late derate at high effort. Its read capture registers stand in
  a band at each macro's pins. The top's hold margin after routing is
  0.10 ns (runs H2 to H10);
- the clock edge limit is 0.26 ns and the top's data edge limit 0.66 ns at
  150 MHz, each derived from the period as at 133.33 MHz; the insertion
  delay bound stays 3.0 and 1.4 ns, since it follows from the distribution's
  structure;
- no RTL, bench, model or case changed. `ID` still reads 0x544C_4302.

Releases 1.0 (commit ff36d7a), 1.1 (4bfa74d), 1.2 (0812775) and 1.3 (99ccdfa)
stay in the history. To rebuild one, check out its commit into a clean
folder, with `build/` empty, and run `make signoff` there,
which rebuilds that release as it was signed off (release 1.2 applies its ECO
patch to a copy of release 1.1's sources). Runs, their commits and records
are in [runs/runs.rst](runs/runs.rst), with the grade's runs in
[runs/grade150_causes.rst](runs/grade150_causes.rst),
[runs/grade150_closure.rst](runs/grade150_closure.rst) and
[runs/release14.rst](runs/release14.rst).

Still listed:

- the testbench's `host` run at 150 MHz, above;
- `ID` does not tell release 1.4 from 1.3; a metal change of the revision
  sources can set another revision;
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
- a register built from a spare flop is in no scan chain;
- the rehearsal's netlist is not shifted in the own scan simulation (its
  chains are those of the base, which is), and the rehearsal is signed off at
  133.33 MHz and timed flat at 150 MHz, not signed off there.

The targets against the measured figures are given below, from run F14 on
commit e658ef8 unless the row says otherwise. Sign-off figures are at the
slow corner with maximum RC for setup and the fast corner with minimum RC
for hold, with 5% OCV and the specification's uncertainty, in every mode.

| Target | Specification | 1.4 at 133.33 MHz | 1.4 at 150 MHz | 1.3 (F11) |
|---|---|---|---|---|
| Core clock | 7.5 ns; 6.666 ns at 150 MHz | 7.5 ns | 6.666 ns | 7.5 ns |
| Throughput | 1 sample per receiver per cycle | 100% | 100% | 100% |
| Raw-to-cleaned latency | at most 4 cycles | 4 cycles | 4 cycles | 4 cycles |
| Error-to-tap-write latency | at most 5 cycles | 5 cycles (own test) | 5 cycles (same RTL) | 5 cycles |
| Memory BIST, 10N march, 16 macros | at most 16,000 cycles | 5,146 cycles | 5,146 cycles (34.3 us) | 5,146 cycles |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF OPEN (bench `host`) | SIGNOFF PASS |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS (whole DRC deck) | SIGNOFF OPEN (bench `host`) | SIGNOFF PASS |
| Partition setup / hold | no violation | +1.069 / +0.084 ns | +0.373 / +0.084 ns | +1.049 / +0.081 ns |
| Top setup / hold (partitions by their views) | no violation | +1.061 / +0.069 ns | +0.535 / +0.069 ns | +0.239 / +0.059 ns |
| Flat timing, func and bist | no violation | setup +0.822 slow, +2.662 fast; hold +0.244 slow, +0.067 fast | setup +0.321 slow, +1.828 fast; hold +0.244, +0.067 | setup +0.239 / +2.956; hold +0.184 / +0.044 |
| Flat timing, shift | no violation | setup +26.323 slow, +28.332 fast; hold +0.245, +0.067 | same | +26.773 / +28.456; +0.186 / +0.044 |
| Views against flat timing | within 0.02 ns (own limit) | within 0.001 ns in every port group, slow and fast | within 0.001 ns | within 0.002 ns |
| Clock insertion delay, latest register | at most 3.0 ns slow, 1.4 ns fast (own limit) | 2.623 / 1.229 ns | same tree | 2.707 / 1.255 ns |
| Clock skew over every `clk` register | (reported) | 0.220 ns slow, 0.156 ns fast | same tree | 0.275 / 0.164 ns |
| Clock transition, every corner and mode | at most 0.30 ns; 0.26 ns at 150 MHz (own limits) | 0.187 ns (own check) | 0.187 ns (own check) | 0.225 ns |
| Data transition at the top | at most 0.75 ns; 0.66 ns at 150 MHz (own limits) | 0.456 ns at slow (sign-off) | 0.456 ns | 0.700 ns |
| Macro-path setup slack | 300 ps in func | +1.334 ns (own check) | +0.500 ns (own check) | +1.339 ns |
| Partition utilization, spares counted | 52% | 51.72%, die 1,605,283 um2 | same layout | 51.92%, same die |
| Static IR drop | 3%, 1.5% per level | partition 0.030%, top 0.097% | 0.034%, 0.109% | 0.040%, 0.132% |
| Plain channels between partitions | at most 40 um | 12.48 um | same layout | 12.48 um |
| Scan chains | at most 800 flops, identical in every instance | partition 5 x 704 to 705, top 8 x 615 to 616 and 79 on `cfg_clk`; every chain shifted in simulation | same | same |
| Partition size | about 19,000 cells | 16,769 at synthesis | same | 17,186 |
| Top size | about 12,000 cells | 18,842 at synthesis | same | 17,688 |
| Spare groups, distance from every planned register | within the stated bound (own check) | top: corner 49.4 um of 60, seeds 45.4 of 70, paths 99.6 of 110, port 66.6 of 110; partition 195.3 of 210 | same layout | corner 48.9, seeds 45.7, paths 99.2, port 49.1; partition 167.3 |
| Release 1.2's seed change on the spares | 2 free inverters within 100 um of each of 162 registers (own check) | 324 of 1,144 taken, farthest 72.0 um | same layout | 324 of 1,128, farthest 88.2 um |
| DRC, LVS | clean, no waiver | 0 markers with the kit's whole deck at both levels; LVS pass | same GDS | same |
| Power on the workload | (reported) | 268.0 mW at typical, 177.0 mW in the partitions (estimate) | 301.2 mW, 198.9 mW in the partitions (estimate) | 264.2 mW |
| Rehearsal: cells added / removed / resized / moved | 0 / 0 / 0 / 0 (own ceilings) | 0 / 0 / 0 / 0 | flat timing passes | 0 / 0 / 0 / 0 |
| Rehearsal: nets rerouted | at most 35 (own ceiling) | 8 | - | 19 |

At 133.33 MHz release 1.4 takes 1.4% more power than release 1.3, for the
faster adders that the 150 MHz grade asks. The RTL was frozen at commit
ad6cf04, with two changes since, each with its reason in its commit: the
reset seeds of release 1.2 and the revision byte of release 1.3.

## Use

The test command is `make ci` (which `.ci/run` calls). It runs the model's
self-tests, checks that the generated cases are current, runs the sign-off
bench at both levels with coverage and mutants and again at the 150 MHz
grade's period, then the rehearsal's patched model tests and its patched
bench with coverage, takes the partition through placement with its
floorplan check and equivalence proof, takes the top through placement on
the partition's views, and runs the early sign-off of both levels at both
grades. It closes with a line `N passed, N failed`.

`make signoff` rebuilds both levels to GDS, runs the sign-off command on
the partition and the top at both grades and the project's own checks at
each: routed-layout checks, the spare checks, flat timing, clock slew and
clock tree figures with the insertion delay bound, the partition's views
against flat timing, scan shift through every chain and the own
simulations. It then rehearses the metal-only ECO on the top's routed
database, sees the stage stop where the spares are out of reach, signs off
the changed top and times it flat at 150 MHz. It runs outside CI and takes
about two and a half hours. `make handoff` then builds the hand-off views of
both levels in `build/handoff/`, with each grade's constraints and flat
timing, without rerunning the layout. The own checks take `GRADE=150` for
the faster grade (`make flat-timing GRADE=150`).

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
