..
   ===========================================================================
   mutants.rst : mutant runs of the testbench
   ===========================================================================

=========================
Runs M1 and M2: Mutants
=========================

1. First run
============

Run M1 (commit 48abd26) drew 30 mutants over all modules and 20 in control
logic. The bench caught 25 of 30, one short of the bar of 26, and 14 of 20.
The survivors showed five gaps in the bench:

::

    0    u_sample_out.clean_i is never reset
    7    u_frame.pending_next: 'accept & ~delay_min' stuck at 0
    26   u_slice2.u_lane2.u_engine.write_data: lower clamp detection stuck at 0
    97   u_slice1.u_lane3.u_engine.host_go: host_clash stuck at 0
    101  u_slice0.u_ports.bist_ren_q stuck at 0
    107  u_slice0.u_lane3.u_engine.bist_men_b_q stuck at 0

A mutant sits in one instance, so a check must reach every partition and
lane. The bench never saw a BIST fail, never met a frame start in the cycle
after an accepted one, reached the lower tap clamp in only some lanes, and
did not judge the cleaned outputs during a core reset.

2. Fix
======

The specification now states the outputs during a core reset and the effect
of ``test_mode`` during a BIST march, and the bench checks both: two BIST runs
stop the macro clocks for four cycles in march A and in march B and expect
all 16 fail bits. The ``profiles`` case adds a frame start one cycle after an
accepted one, the ``saturation`` case drives both clamps in every lane, a
trial in the ``host`` run finds the sweep phase and checks the one-cycle hold
of a clashing host write in all 16 lanes, and the port-reset loops clear the
request fields. A new ``normalization`` case reaches every shift of the
normalization. No RTL was changed.

3. Second run
=============

Run M2 (commit 7edec5a) passed both bars. The figures are given in the
following table.

=============  ========  ==========================
Figure         M1        M2
=============  ========  ==========================
All modules    25 of 30  28 of 30
Control logic  14 of 20  18 of 20
Coverage       passed    100% of lines and branches
=============  ========  ==========================

The four survivors change no output under legal inputs:

- 13, ``A_BIST_REN`` stuck at 1: a BIST write then also reads, but the compare
  uses the engine's own read register, and the next operation is a read.
- 28, ``c_load_odd`` not reset: the stale enable opens a gate for one cycle on
  taps that are themselves held in reset.
- 110, ``a_sweep`` not reset: the sweep starts one cycle early after a reset,
  while every chip is inactive until the first reload.
- 108, ``march_next`` stuck at 1: the BIST enables also rise in the enable and
  disable cycles, writing 0 to address 0 and reading address 255, which leave
  the results unchanged. It breaks the macro's enable-edge rule, which the
  assertion in ``tlc_tap_ram`` checks; assertions are not part of the
  mutated RTL.

M3: the partition's draw
========================

The partition's own draw (``signoff/tlc_slice.toml``) had four survivors
through release 1.3's runs N2 and F11. Two are those of the top's draw in
another instance (7 as 110, 104 as 13). The other two were analysed on a
scratch copy with the mutation applied by hand to the named instance:

- 29, ``~ctrl_bist_hold`` stuck at 1 in ``issue_load``: a gap in the bench.
  A frame during BIST then issues the eight load reads, and the working taps
  of the lane reload from the captured words, which the specification
  (Sections 7.3 and 9.3) forbids. The ``bist`` run raised a frame during
  BIST but read no output while the taps held. It now holds a known tap in
  slots 0 and ``TAPS`` of every lane of every partition through the clean
  BIST run and a frame to a zero profile, and compares every output for
  5,146 cycles (1,440 more cycles). The mutant fails it in ``u_slice0``
  lane 0 and ``u_slice2`` lane 3 (``working taps changed during BIST``), and
  the partition's draw then kills it (M3, 29 of 30).
- 105, ``host_take`` stuck at 1, so ``pend_addr`` loads ``host_addr`` in
  every cycle: no output changes. The address is read only while a request
  is pending, and the top changes ``host_addr`` only with a new request,
  which it raises after the acknowledgement (interface, Section 5, now
  states that the request fields hold).

=============  ========================
Figure         M3 (partition's draw)
=============  ========================
All modules    29 of 30
Control logic  18 of 20
=============  ========================


M4: the bench of release 1.5
============================

Run W2 drew the top's mutants again with the reworked bench at both grades
(commit d0b7a69, on release 1.4's build). The figures are given in the
following table.

=============  ==============  ==============
Figure         133.33 MHz      150 MHz
=============  ==============  ==============
All modules    28 of 30        28 of 30
Control logic  19 of 20        18 of 20
Coverage       100% of lines   100% of lines
               and branches    and branches
=============  ==============  ==============

The survivors 13, 28 and 108 are those of M2 at both grades. At 150 MHz
mutant 102 survives too: ``take`` stuck at 1 as the load condition of the
held request fields, so that they follow the pins on every ``cfg_clk`` edge.
The core reads the fields by R + 1, at most three ``clk`` periods after C
(19.998 ns at 6.666 ns), and the next ``cfg_clk`` edge that could load new
ones comes 20.010 ns after C, so no output changes at that grade. At 7.5 ns
R + 1 can fall 22.5 ns after C, and the ``resets`` run, whose requester
clears the fields with a register-port reset, kills it there.


M5: release 1.6
===============

Run F20 drew the top's mutants with release 1.6's RTL and bench (commit
04d6fd5). The RTL changed, so the draw changed where it met the changed
lines; the figures are given in the following table.

=============  ==============  ==============
Figure         133.33 MHz      150 MHz
=============  ==============  ==============
All modules    28 of 30        28 of 30
Control logic  18 of 20        17 of 20
=============  ==============  ==============

The survivors 12 (``A_BIST_REN`` stuck at 1, the former 13), 28 and 108 are
those of M2 and M4, and 102 survives at 150 MHz alone, as in M4. One is new
at both grades: 110, ``a_sweep`` of one engine without its reset. During a
core reset the engine's sweep condition is high, so the mutant holds the
flag at 1 where the design clears it, and in the first cycle after the
reset the engine loads working tap 0 of its even receiver from the macro's
last read before the reset, one cycle ahead of the sweep's own load of the
same tap from the same slot. That tap multiplies chip 0 of the history,
whose active bit the reset cleared, and the first active chip of a frame
raised in the first cycle after the reset reaches the taps only after the
generators' reload offset and the spine, by when the sweep has loaded the
tap again. No output can change, so no test is added; the
bench's output and tap read-backs after every core reset stand as they
are.
