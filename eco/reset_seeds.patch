--- a/rtl/tlc_reg_file.v
+++ b/rtl/tlc_reg_file.v
@@ -224,8 +224,15 @@
     assign bist_start = register_write & (request_addr == ADDR_BIST_CONTROL) & request_wdata[0];
 
     // ------------------------------------------------------------------------
-    // Seeds, reset to t + 1
+    // Seeds
     // ------------------------------------------------------------------------
+    // Transmitter t resets each register to the state that it reaches (t + 1)
+    // fifths of its period after state 1, so that the four codes are unrelated.
+    localparam [91:0]  RESET_SEED_A = {23'h147D90, 23'h2EC8FD, 23'h37A3B9, 23'h5DE9E1};
+    localparam [115:0] RESET_SEED_B = {29'h1C784E3A, 29'h01AC0E8D, 29'h11096CA4, 29'h00EDD1A2};
+    localparam [123:0] RESET_SEED_C = {31'h2664BD93, 31'h18705043, 31'h153A8003, 31'h07816A04};
+    localparam [23:0]  RESET_SEED_S = {6'h35, 6'h2D, 6'h23, 6'h05};
+
     genvar t;
 
     generate
@@ -239,10 +246,10 @@
 
             always @(posedge clk or negedge rst_n) begin
                 if (!rst_n) begin
-                    seed_a_reg <= t + 1;
-                    seed_b_reg <= t + 1;
-                    seed_c_reg <= t + 1;
-                    seed_s_reg <= t + 1;
+                    seed_a_reg <= RESET_SEED_A[23 * t +: 23];
+                    seed_b_reg <= RESET_SEED_B[29 * t +: 29];
+                    seed_c_reg <= RESET_SEED_C[31 * t +: 31];
+                    seed_s_reg <= RESET_SEED_S[6 * t +: 6];
                 end else begin
                     if (register_write && request_addr == BASE) begin
                         seed_a_reg <= request_wdata[22:0];
--- a/model/README.rst
+++ b/model/README.rst
@@ -19,8 +19,20 @@
 perform register-port accesses between streams, including host tap access and
 BIST, whose result is applied at once.
 
-``gen_cases.py`` writes the testbench cases into ``tests/cases/`` (see the
-README there). The model's own tests are run by the command below.
+The files are listed in the following table.
+
+=========================  ====================================================
+File                       Content
+=========================  ====================================================
+``tlc_model.py``           cycle model, reset seeds and LFSR jumps
+``gen_cases.py``           testbench cases
+``code_correlation.py``    correlation of the four codes against its bound
+``reset_workload.py``      adaptation on the reset seeds, new and former
+=========================  ====================================================
+
+``gen_cases.py`` writes the testbench cases into ``tests/cases/`` of the tree
+that holds it (see the README there, and section 4 for the two reset cases).
+The model's own tests are run by the command below.
 
 ::
 
@@ -67,7 +79,54 @@
 8    ``BIST_STATUS`` reads 0x0001_0000 after a run without fails.           every case
 ===  =====================================================================  ==========================
 
-The reset seeds (``t + 1``) make the codes of transmitters 0, 1 and 3 copies
-of one sequence shifted by a chip or two, so their taps cannot be told apart
-by adaptation. The cases program distinct seeds, except ``normalization``,
-which uses zero seeds for constant codes.
+Every case but the two reset cases writes seeds: distinct ones, or zero seeds
+in ``normalization`` for constant codes. ``reset_codes`` and ``reset_seeds``
+write none and run on the reset seeds.
+
+4. Reset Seeds
+==============
+
+Each LFSR of transmitter ``t`` resets to the state that it reaches
+``floor((t + 1) * P / 5)`` shifts after state 1, with ``P = 2^n - 1`` its
+period. ``reset_seed()`` derives these states by a GF(2) matrix power of the
+shift (``lfsr_advance()``), and the tests hold ``RESET_SEEDS`` to it.
+``FORMER_RESET_SEEDS`` keeps the values of release 1.1 (``t + 1``), and
+``Canceller(reset_seeds)`` models either set.
+
+The codes are checked by the commands below. ``code_correlation.py`` prints,
+for each frame length of its set, the largest cross-correlation of any two
+codes over the relative lags -7 to +7 and the largest own sidelobe over lags
+1 to 7, against its bound, and exits with 1 when a value is over it. Seeds
+are given as ``A,B,C,S`` for each transmitter, in decimal or ``0x`` hex, and
+the reset seeds are used without them. ``reset_workload.py`` runs the
+``reset_seeds`` case on the model with the new and with the former reset
+seeds and prints the tap error of each transmitter and the cleaned-to-raw
+power.
+
+::
+
+    python3 model/code_correlation.py
+    python3 model/code_correlation.py 1,1,1,1 2,2,2,2 3,3,3,3 4,4,4,4
+    python3 model/reset_workload.py
+
+The model's tests require the first command to pass and the second to fail.
+On the new seeds every transmitter's tap error must be under -30 dB and the
+cleaned power 30 dB under the raw. On the former seeds the tap error of
+transmitters 0, 1 and 3 must be over -10 dB.
+
+The two cases that run on the reset seeds are given in the following table.
+
+===============  ======  ==================================================================
+Case             Cycles  Content
+===============  ======  ==================================================================
+``reset_codes``  6,000   the 16 seed registers read at their reset values, BIST, one host
+                         tap per transmitter (tap 0 of receiver ``2t``, profile 11),
+                         adaptation off, zero raw samples and frames at cycles 10 and
+                         3,000, so that receiver ``2t`` shows the chips of transmitter
+                         ``t``; the seeds are read again at the end
+``reset_seeds``  10,000  BIST, every transmitter enabled, a dense coupling on all 32
+                         paths in profile 0, adaptation from cleared taps with
+                         ``mu_shift`` 0, frames every 2,000 cycles, then every tap word
+                         of profile 0 read
+===============  ======  ==================================================================
+
--- a/model/code_correlation.py
+++ b/model/code_correlation.py
@@ -0,0 +1,123 @@
+#!/usr/bin/env python3
+# ===========================================================================
+# code_correlation.py : correlation of the four transmitter codes
+# ===========================================================================
+
+import math
+import os
+import sys
+
+sys.dont_write_bytecode = True
+sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
+
+import tlc_model as model
+from tlc_model import TAPS, TRANSMITTERS
+
+FRAME_LENGTHS = (256, 512, 1024, 2048, 4096, 8192, 16384, 32768, 65535)
+FALSE_ALARM   = 1e-3
+
+PAIRS = tuple((first, second) for first in range(TRANSMITTERS) for second in range(first + 1, TRANSMITTERS))
+LAGS  = tuple(range(-(TAPS - 1), TAPS))
+
+VALUES_PER_LENGTH = len(PAIRS) * len(LAGS) + TRANSMITTERS * (TAPS - 1)
+
+
+# ---------------------------------------------------------------------------
+# Bound
+# ---------------------------------------------------------------------------
+
+def bound_factor(values=VALUES_PER_LENGTH * len(FRAME_LENGTHS), false_alarm=FALSE_ALARM):
+    # smallest k, in hundredths, for which unrelated codes exceed k / sqrt(N)
+    # in any of the values with at most the false-alarm probability
+    k = 0.0
+    while values * math.erfc(k / math.sqrt(2.0)) > false_alarm:
+        k = round(k + 0.01, 2)
+    return k
+
+
+# ---------------------------------------------------------------------------
+# Correlation
+# ---------------------------------------------------------------------------
+
+def code_word(seeds, length):
+    # bit j holds chip j, 1 for a chip sent as -1
+    word = 0
+    for position, chip in enumerate(model.chip_sequence(seeds, length)):
+        word |= chip << position
+    return word
+
+
+def correlation(first, second, length, lag):
+    # sum over the frame of first[j] * second[j + lag] in +1/-1, over N;
+    # chips outside the frame are inactive and add nothing
+    if lag < 0:
+        first, second, lag = second, first, -lag
+    overlap = length - lag
+    differ = ((first ^ (second >> lag)) & ((1 << overlap) - 1)).bit_count()
+    return (overlap - 2 * differ) / length
+
+
+def correlation_table(seeds, lengths=FRAME_LENGTHS, factor=None):
+    if factor is None:
+        factor = bound_factor(VALUES_PER_LENGTH * len(lengths))
+    longest = max(lengths)
+    words = [code_word(seeds[transmitter], longest) for transmitter in range(TRANSMITTERS)]
+
+    rows = []
+    for length in lengths:
+        frame = [word & ((1 << length) - 1) for word in words]
+        cross = max((abs(correlation(frame[first], frame[second], length, lag)), (first, second), lag)
+                    for first, second in PAIRS for lag in LAGS)
+        sidelobe = max((abs(correlation(frame[transmitter], frame[transmitter], length, lag)), transmitter, lag)
+                       for transmitter in range(TRANSMITTERS) for lag in range(1, TAPS))
+        bound = factor / math.sqrt(length)
+        rows.append({
+            "length": length, "bound": bound,
+            "cross": cross[0], "pair": cross[1], "cross_lag": cross[2],
+            "sidelobe": sidelobe[0], "code": sidelobe[1], "sidelobe_lag": sidelobe[2],
+            "pass": cross[0] <= bound and sidelobe[0] <= bound,
+        })
+    return factor, rows
+
+
+# ---------------------------------------------------------------------------
+# Report
+# ---------------------------------------------------------------------------
+
+def print_table(seeds, factor, rows, lengths=FRAME_LENGTHS):
+    print("Seeds          SEED_A     SEED_B       SEED_C       SEED_S")
+    for transmitter, (seed_a, seed_b, seed_c, seed_s) in enumerate(seeds):
+        print("transmitter %d  0x%06X   0x%08X   0x%08X   0x%02X" % (transmitter, seed_a, seed_b, seed_c, seed_s))
+    print()
+    print("Bound k / sqrt(N), k = %.2f: %d values (%d per frame length) at a false-alarm probability of %g"
+          % (factor, VALUES_PER_LENGTH * len(lengths), VALUES_PER_LENGTH, FALSE_ALARM))
+    print()
+    print("    N     bound    cross   pair  lag   sidelobe  code  lag   verdict")
+    for row in rows:
+        print("%5d   %7.4f  %7.4f   %d-%d  %+3d   %7.4f      %d  %+3d   %s"
+              % (row["length"], row["bound"], row["cross"], row["pair"][0], row["pair"][1], row["cross_lag"],
+                 row["sidelobe"], row["code"], row["sidelobe_lag"], "pass" if row["pass"] else "FAIL"))
+
+
+def parse_seeds(arguments):
+    # one argument per transmitter: A,B,C,S in decimal or 0x hex
+    if len(arguments) != TRANSMITTERS:
+        raise SystemExit("usage: code_correlation.py [A,B,C,S A,B,C,S A,B,C,S A,B,C,S]")
+    seeds = []
+    for argument in arguments:
+        values = [int(text, 0) for text in argument.split(",")]
+        if len(values) != 4:
+            raise SystemExit("seeds of one transmitter are A,B,C,S: %s" % argument)
+        seeds.append(tuple(value & mask for value, mask in zip(values, model.SEED_MASKS)))
+    return tuple(seeds)
+
+
+def main(arguments):
+    seeds = parse_seeds(arguments) if arguments else model.RESET_SEEDS
+    factor, rows = correlation_table(seeds)
+    print_table(seeds, factor, rows)
+    return 0 if all(row["pass"] for row in rows) else 1
+
+
+if __name__ == "__main__":
+    sys.exit(main(sys.argv[1:]))
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -23,6 +23,9 @@
 # invalid samples and no frame at the end of every stream
 TAIL_CYCLES = 64
 
+# (I, Q) of the one tap of each transmitter in reset_codes
+RESET_CODE_TAPS = ((150, -90), (210, -130), (270, -170), (330, -210))
+
 
 # ---------------------------------------------------------------------------
 # Pseudo-random numbers (splitmix64, so the files do not depend on Python)
@@ -137,7 +140,7 @@
         self.code_delay = 12
         self.tx_enable = 0
         self.frame_length = 0
-        self.seeds = [[t + 1] * 4 for t in range(TRANSMITTERS)]
+        self.seeds = [list(seeds) for seeds in model.RESET_SEEDS]
         self.cycles = 0
         self.frames = []
         self.spurious_frames = []
@@ -461,9 +464,7 @@
                     model.ADDR_BIST_STATUS, model.ADDR_BIST_CYCLES, model.ADDR_TAP_ADDR):
         case.read(address, 0)
     case.read(model.ADDR_CODE_DELAY, 12)
-    for transmitter in range(TRANSMITTERS):
-        for which in range(4):
-            case.read(model.ADDR_SEED_BASE + 4 * transmitter + which, transmitter + 1)
+    read_reset_seeds(case)
     for address in (0x005, 0x00E, 0x020, 0x7FF, 0xFFF):
         case.read(address, 0)
 
@@ -485,6 +486,12 @@
     case.write(model.ADDR_TAP_ADDR, 0)
 
 
+def read_reset_seeds(case, ops=None):
+    for transmitter in range(TRANSMITTERS):
+        for which in range(4):
+            case.read(model.ADDR_SEED_BASE + 4 * transmitter + which, model.RESET_SEEDS[transmitter][which], ops)
+
+
 def distinct_seeds(sequence):
     return [[sequence.between(1, mask) for mask in model.SEED_MASKS] for _ in range(TRANSMITTERS)]
 
@@ -722,8 +729,49 @@
     return case
 
 
+def reset_codes_case():
+    case = Case("reset_codes", "codes of the reset seeds, each on its own receiver through one host-written "
+                "tap, with adaptation off and zero raw samples", 0x5EED0008)
+    read_reset_seeds(case)
+    case.bist()
+    case.tx_enable = 0xF
+    case.write(model.ADDR_TX_ENABLE, case.tx_enable)
+
+    # tap 0 of receiver 2t (lane t, slot 0) carries transmitter t alone, so
+    # that receiver's cleaned sample is minus the tap times the chip
+    profile = 11
+    words = {}
+    for transmitter, (value_i, value_q) in enumerate(RESET_CODE_TAPS):
+        words[(transmitter, transmitter, 0)] = model.join_word(64 * value_i, 64 * value_q)
+    case.write_taps(profile, words, read_back=len(words))
+
+    case.noise = 0
+    case.cycles = 6000
+    case.frames = [(10, profile), (3000, profile)]
+    read_reset_seeds(case, case.post)
+    return case
+
+
+def reset_seeds_case(reset_seeds=model.RESET_SEEDS):
+    case = Case("reset_seeds", "adaptation of all 32 paths from cleared taps on the reset seeds, with every "
+                "transmitter enabled and no seed written", 0x5EED0009)
+    case.seeds = [list(seeds) for seeds in reset_seeds]
+    case.bist()
+    case.tx_enable = 0xF
+    case.write(model.ADDR_TX_ENABLE, case.tx_enable)
+    profile = 0
+    case.profiles[profile] = dense_coupling(case.sequence, 40, 120)
+    case.write(model.ADDR_CONTROL, 1)
+    case.read(model.ADDR_CONTROL, 1)
+    case.cycles = 10000
+    case.frames = [(cycle, profile) for cycle in range(16, 9000, 2000)]
+    case.stop_adaptation()
+    case.read_taps(profile, all_places())
+    return case
+
+
 CASES = (workload_case, profiles_case, delay_min_case, delay_max_case, saturation_case, valid_gaps_case,
-         normalization_case)
+         normalization_case, reset_codes_case, reset_seeds_case)
 
 
 def main():
--- a/model/reset_workload.py
+++ b/model/reset_workload.py
@@ -0,0 +1,102 @@
+#!/usr/bin/env python3
+# ===========================================================================
+# reset_workload.py : adaptation on the reset seeds, new and former
+# ===========================================================================
+
+import math
+import os
+import sys
+
+sys.dont_write_bytecode = True
+sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
+
+import tlc_model as model
+import gen_cases
+from tlc_model import TAPS, TRANSMITTERS, RECEIVERS
+
+# raw and cleaned power are compared over stream cycles 7,000 to 8,999,
+# after four frames of adaptation and before the invalid tail
+POWER_WINDOW = (7000, 9000)
+
+SEED_SETS = (("new", model.RESET_SEEDS), ("former", model.FORMER_RESET_SEEDS))
+
+
+# ---------------------------------------------------------------------------
+# Run
+# ---------------------------------------------------------------------------
+
+def decibels(ratio):
+    return 10.0 * math.log10(ratio) if ratio > 0 else float("-inf")
+
+
+def run(reset_seeds):
+    # The case of the reset_seeds run, with the stream and the model both
+    # on the given reset seeds
+    case = gen_cases.reset_seeds_case(reset_seeds)
+    valid, raw, frame_at = gen_cases.synthesize(case)
+    canceller = model.Canceller(reset_seeds)
+    gen_cases.run_operations(canceller, case.config)
+
+    raw_power = 0
+    clean_power = 0
+    first, last = POWER_WINDOW
+    for cycle in range(case.cycles):
+        out_valid, out_i, out_q = canceller.outputs()
+        if out_valid and first + 4 <= cycle < last + 4:
+            clean_power += sum(value * value for value in out_i + out_q)
+        raw_i, raw_q = raw[cycle]
+        if valid[cycle] and first <= cycle < last:
+            raw_power += sum(value * value for value in raw_i + raw_q)
+        canceller.step(int(cycle in frame_at), frame_at.get(cycle, 0), valid[cycle], raw_i, raw_q)
+
+    # working taps against the coupling, by transmitter
+    coupling = case.profiles[0]
+    tap_error = []
+    for transmitter in range(TRANSMITTERS):
+        error = 0
+        power = 0
+        for receiver in range(RECEIVERS):
+            for tap in range(TAPS):
+                value_i, value_q = coupling[transmitter][receiver][tap]
+                error += (canceller.working_i[transmitter][receiver][tap] - value_i) ** 2
+                error += (canceller.working_q[transmitter][receiver][tap] - value_q) ** 2
+                power += value_i ** 2 + value_q ** 2
+        tap_error.append(error / power)
+
+    return {
+        "tap_error": tap_error,
+        "clean_to_raw": clean_power / raw_power,
+        "coupling": coupling,
+        "working_i": canceller.working_i,
+    }
+
+
+# ---------------------------------------------------------------------------
+# Report
+# ---------------------------------------------------------------------------
+
+def print_figures(results):
+    print("Tap error by transmitter, sum |w - h|^2 / sum |h|^2 over its 8 paths, and cleaned to raw power")
+    print("over stream cycles %d to %d" % (POWER_WINDOW[0], POWER_WINDOW[1] - 1))
+    print()
+    print("Seeds      tap error (dB)                      cleaned to raw (dB)")
+    print("           tx 0     tx 1     tx 2     tx 3")
+    for name, figures in results:
+        print("%-8s %s   %7.1f" % (name, " ".join("%8.1f" % decibels(value) for value in figures["tap_error"]),
+                                    decibels(figures["clean_to_raw"])))
+    print()
+    print("I taps 0 to 7 of receiver 0, coupling h and adapted working tap w")
+    for name, figures in results:
+        for transmitter in range(TRANSMITTERS):
+            coupling = " ".join("%5d" % figures["coupling"][transmitter][0][tap][0] for tap in range(TAPS))
+            working = " ".join("%5d" % figures["working_i"][transmitter][0][tap] for tap in range(TAPS))
+            print("%-8s tx %d  h %s   w %s" % (name, transmitter, coupling, working))
+
+
+def main():
+    results = [(name, run(seeds)) for name, seeds in SEED_SETS]
+    print_figures(results)
+
+
+if __name__ == "__main__":
+    main()
--- a/model/tlc_model.py
+++ b/model/tlc_model.py
@@ -48,6 +48,18 @@
 LFSR_S = (6, 5)
 SEED_MASKS = ((1 << 23) - 1, (1 << 29) - 1, (1 << 31) - 1, (1 << 6) - 1)
 
+# reset seeds (A, B, C, S) of each transmitter
+RESET_SEEDS = (
+    (0x5DE9E1, 0x00EDD1A2, 0x07816A04, 0x05),
+    (0x37A3B9, 0x11096CA4, 0x153A8003, 0x23),
+    (0x2EC8FD, 0x01AC0E8D, 0x18705043, 0x2D),
+    (0x147D90, 0x1C784E3A, 0x2664BD93, 0x35),
+)
+
+# Release 1.1 reset every register of transmitter t to t + 1. Kept to show
+# why it was replaced: seeds 2 and 4 are the states that follow seed 1.
+FORMER_RESET_SEEDS = tuple((t + 1,) * 4 for t in range(4))
+
 # encoded majority functions 0 to 63, truth table T[{a, b, c}]
 MAJORITY_TABLE = (
     0x0F, 0x17, 0x1B, 0x1D, 0x1E, 0x27, 0x2B, 0x2D,
@@ -135,6 +147,34 @@
     return chips
 
 
+def lfsr_advance(state, shape, steps):
+    # The shift is linear over GF(2), so a jump of any length is a matrix
+    # power. columns[i] is the image of state bit i.
+    length, _ = shape
+    columns = [lfsr_shift(1 << bit, shape) for bit in range(length)]
+
+    def apply(matrix, vector):
+        result = 0
+        for bit in range(length):
+            if (vector >> bit) & 1:
+                result ^= matrix[bit]
+        return result
+
+    while steps:
+        if steps & 1:
+            state = apply(columns, state)
+        columns = [apply(columns, column) for column in columns]
+        steps >>= 1
+    return state
+
+
+def reset_seed(transmitter, shape):
+    # (t + 1) fifths of the period after state 1, so that no two transmitters
+    # start within about a fifth of a period of each other on any register
+    period = (1 << shape[0]) - 1
+    return lfsr_advance(1, shape, (transmitter + 1) * period // 5)
+
+
 class CodeGenerator:
 
     def __init__(self):
@@ -180,8 +220,9 @@
 
 class Canceller:
 
-    def __init__(self):
+    def __init__(self, reset_seeds=RESET_SEEDS):
         self.edge = 0
+        self.reset_seeds = reset_seeds
         self.reset_registers()
 
         # stored taps: stored[partition][lane][address] is one 32-bit word
@@ -248,7 +289,7 @@
         self.bist_status = 0
         self.bist_cycles = 0
         self.tap_addr = 0
-        self.seeds = [[t + 1] * 4 for t in range(TRANSMITTERS)]
+        self.seeds = [list(seeds) for seeds in self.reset_seeds]
 
     @property
     def adapt(self):
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -38,8 +38,9 @@
 ``RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v`` under
 ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog`` (built with
 ``FUNCTIONAL`` defined), a model of ``sg13g2_slgcp_1``, the include folder
-``tb`` and the folder ``tests/cases``. It runs from the repository root with
-a timescale of 1 ns / 1 ps.
+``tb`` and the folder ``build/eco/tests/cases``, which the patched model
+writes in the ECO copy (``make eco-tree``). It runs from the repository root
+with a timescale of 1 ns / 1 ps.
 
 2. Runs
 =======
@@ -52,13 +53,33 @@
 2.1 Case runs
 -------------
 
-A case run reads ``tests/cases/NAME/``, written by the reference model. The
-bench resets the design, performs ``config.hex`` through the register port,
-streams ``stim.hex`` one line per cycle, compares every line of ``exp.hex``
-whose check bit is set and then performs ``post.hex``. Read operations are
-compared with the file's data. The cases are ``workload``, ``profiles``,
-``delay_min``, ``delay_max``, ``saturation``, ``valid_gaps`` and
-``normalization`` (``tests/cases/README.rst`` says what each holds).
+A case run reads ``build/eco/tests/cases/NAME/``, written by the reference
+model. The bench resets the design, performs ``config.hex`` through the
+register port, streams ``stim.hex`` one line per cycle, compares every line of
+``exp.hex`` whose check bit is set and then performs ``post.hex``. Read
+operations are compared with the file's data. The cases are ``workload``,
+``profiles``, ``delay_min``, ``delay_max``, ``saturation``, ``valid_gaps`` and
+``normalization`` (``tests/cases/README.rst`` says what each holds), and the
+two reset cases below.
+
+Neither reset case writes a seed, so both run on the reset seeds of the
+interface document's register map.
+
+=================  ==================================================================
+Run                Checks
+=================  ==================================================================
+``reset_codes``    The 16 seed registers read their reset values before BIST and
+                   again after the stream. With adaptation off, zero raw samples
+                   and one host-written tap per transmitter (tap 0 of receiver
+                   ``2t``), receiver ``2t`` shows minus that tap times each chip
+                   of transmitter ``t``, so every cleaned sample of the 6,000-cycle
+                   stream compares the four code generators with the model's codes.
+                   A second frame checks that the reload restarts them at the seeds.
+``reset_seeds``    Every transmitter enabled and a distinct coupling on all 32
+                   paths, adapting from cleared taps for 10,000 cycles. The cleaned
+                   output must match the model in every cycle, and every tap word
+                   of the profile must read as the model's after adaptation stops.
+=================  ==================================================================
 
 The ``workload`` run also prints these figures.
 
@@ -176,5 +197,7 @@
     +test=bist
     +test=host
     +test=resets
+    +test=reset_seeds
+    +test=reset_codes
 
-Any other folder of ``tests/cases`` runs as a case with its own name.
+Any other folder of ``build/eco/tests/cases`` runs as a case with its own name.
--- a/tb/tlc_tb.sv
+++ b/tb/tlc_tb.sv
@@ -405,7 +405,7 @@
         case (index)
             1:       return 32'd12;
             0, 2, 3, 4: return 32'd0;
-            default: return 32'((index - 5) / 4 + 1);
+            default: return RESET_SEEDS[index - 5];
         endcase
     endfunction
 
@@ -469,7 +469,7 @@
         string folder;
         int    handle;
 
-        folder = {"tests/cases/", name, "/"};
+        folder = {"build/eco/tests/cases/", name, "/"};
         ok     = 1'b1;
         foreach (stim_line[i]) begin
             stim_line[i]   = 208'd0;
@@ -1180,7 +1180,7 @@
         reg_wr(REG_FRAME_LENGTH, 32'h1234);
         reg_expect(REG_FRAME_LENGTH, 32'h1234, "write just after a core reset");
         pulse_core_reset(6);
-        reg_expect(REG_SEED_BASE + 12'd4, 32'd2, "read just after a core reset");
+        reg_expect(REG_SEED_BASE + 12'd4, RESET_SEEDS[4], "read just after a core reset");
 
         // core reset of minimum length, alone
         scramble_registers();
@@ -1230,7 +1230,7 @@
         // lost but never replaced by another value. The requester's fields
         // return to 0 with the reset. The first cycles are tried at each of
         // the three phases of cfg_clk against clk.
-        last_seed = 32'd2;
+        last_seed = RESET_SEEDS[5];
         seen      = 0;
         landed    = 0;
         trials    = 0;
--- a/tb/tlc_tb_reg.svh
+++ b/tb/tlc_tb_reg.svh
@@ -21,6 +21,13 @@
 localparam logic [31:0] ID_VALUE         = 32'h544C_4301;
 localparam int          REG_TIMEOUT      = 400;
 
+// reset values of SEED_A<t>, SEED_B<t>, SEED_C<t>, SEED_S<t>, by address
+localparam logic [31:0] RESET_SEEDS [0:15] = '{
+    32'h005D_E9E1, 32'h00ED_D1A2, 32'h0781_6A04, 32'h0000_0005,
+    32'h0037_A3B9, 32'h1109_6CA4, 32'h153A_8003, 32'h0000_0023,
+    32'h002E_C8FD, 32'h01AC_0E8D, 32'h1870_5043, 32'h0000_002D,
+    32'h0014_7D90, 32'h1C78_4E3A, 32'h2664_BD93, 32'h0000_0035};
+
 // ===========================================================================
 // Failure count
 // ===========================================================================
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -8,6 +8,7 @@
 # outside the repository and are not kept.
 
 import os
+import subprocess
 import sys
 import unittest
 
@@ -15,7 +16,13 @@
 sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
 
 import tlc_model as model
-from tlc_model import Canceller, TAPS, RECEIVERS
+import code_correlation
+import gen_cases
+import reset_workload
+from tlc_model import Canceller, TAPS, TRANSMITTERS, RECEIVERS
+
+MODEL_DIR = os.path.dirname(os.path.abspath(model.__file__))
+LFSRS = (model.LFSR_A, model.LFSR_B, model.LFSR_C, model.LFSR_S)
 
 CODE_DELAY = 20
 
@@ -327,8 +334,7 @@
 
     # fails with the sign of the step inverted
     def test_convergence(self):
-        # The reset seeds (t + 1) make the codes of transmitters 0 and 1 one
-        # chip apart, so their taps could not be told apart. Use others.
+        # written seeds, so that the test does not rest on the reset values
         canceller = configured(tx_enable=0x3)
         for which, seed in enumerate((0x1D2C3B, 0x0BADCAFE, 0x31415926, 0x17, 0x4A4A4A, 0x13572468, 0x2468ACE, 0x2B)):
             canceller.write_register(model.ADDR_SEED_BASE + which, seed)
@@ -371,7 +377,7 @@
         canceller = Canceller()
         self.assertEqual(canceller.read_register(model.ADDR_ID), 0x544C4301)
         self.assertEqual(canceller.read_register(model.ADDR_CODE_DELAY), 12)
-        self.assertEqual(canceller.read_register(model.ADDR_SEED_BASE + 4 * 3 + 2), 4)
+        self.assertEqual(canceller.read_register(model.ADDR_SEED_BASE + 4 * 3 + 2), 0x2664BD93)
         self.assertEqual(canceller.read_register(model.ADDR_BIST_STATUS), 0)
         write_tap(canceller, 2, 1, 15, 15, 0xDEADBEEF)
         self.assertEqual(read_tap(canceller, 2, 1, 15, 15), 0xDEADBEEF)
@@ -394,5 +400,95 @@
         self.assertEqual(read_tap(canceller, 0, 0, 0, 0), 0x00010002)
 
 
+# ---------------------------------------------------------------------------
+# Reset seeds
+# ---------------------------------------------------------------------------
+
+class ResetSeedTest(unittest.TestCase):
+
+    # fails with SEED_C of transmitter 2 one step later (0x30E0A087)
+    def test_seed_table(self):
+        # jumps against plain shifts, and a whole period back to state 1
+        for shape in LFSRS:
+            state = 1
+            for steps in range(1, 300):
+                state = model.lfsr_shift(state, shape)
+                self.assertEqual(model.lfsr_advance(1, shape, steps), state)
+            self.assertEqual(model.lfsr_advance(1, shape, (1 << shape[0]) - 1), 1)
+
+        # each seed lies (t + 1) fifths of the period after state 1
+        for transmitter in range(TRANSMITTERS):
+            expected = tuple(model.reset_seed(transmitter, shape) for shape in LFSRS)
+            self.assertEqual(model.RESET_SEEDS[transmitter], expected)
+            self.assertNotIn(0, expected)
+        canceller = Canceller()
+        for transmitter in range(TRANSMITTERS):
+            for which in range(4):
+                self.assertEqual(canceller.read_register(model.ADDR_SEED_BASE + 4 * transmitter + which),
+                                 model.RESET_SEEDS[transmitter][which])
+
+    # fails with the former seeds as the model's reset seeds
+    def test_chips_from_reset(self):
+        canceller = configured(tx_enable=0xF, adapt=0)
+        canceller.step(frame_start=1)
+        reload_edge = 1 + CODE_DELAY - 11
+        for _ in range(reload_edge + 70):
+            canceller.step()
+        for transmitter in range(TRANSMITTERS):
+            seeds = tuple(model.reset_seed(transmitter, shape) for shape in LFSRS)
+            chips = model.chip_sequence(seeds, 64)
+            signs = [canceller.sign_log[canceller.index(reload_edge + 1 + chip)][transmitter] for chip in range(64)]
+            self.assertEqual(signs, [-1 if chip else 1 for chip in chips], transmitter)
+
+    # fails with the chips correlated as 1 and 0 instead of -1 and +1
+    def test_code_correlation(self):
+        # k for 1,062 values at a false-alarm probability of 0.001
+        factor = code_correlation.bound_factor()
+        self.assertEqual(factor, 4.91)
+
+        _, rows = code_correlation.correlation_table(model.RESET_SEEDS)
+        self.assertTrue(all(row["pass"] for row in rows), rows)
+        _, rows = code_correlation.correlation_table(model.FORMER_RESET_SEEDS)
+        self.assertFalse(any(row["pass"] for row in rows))
+        self.assertGreater(min(row["cross"] for row in rows), 0.99)
+
+        # the command: exit 0 on the reset seeds, 1 on the former ones
+        command = [sys.executable, os.path.join(MODEL_DIR, "code_correlation.py")]
+        result = subprocess.run(command, capture_output=True, text=True)
+        self.assertEqual(result.returncode, 0, result.stdout)
+        former = ["%d,%d,%d,%d" % seeds for seeds in model.FORMER_RESET_SEEDS]
+        result = subprocess.run(command + former, capture_output=True, text=True)
+        self.assertEqual(result.returncode, 1, result.stdout)
+        self.assertIn("FAIL", result.stdout)
+
+    # fails with the tap of each transmitter in slot 1
+    def test_reset_codes_case(self):
+        # receiver 2t shows minus the tap of transmitter t times its chip,
+        # from sample 0 of the first frame, in the cycle that the case expects
+        _, _, expected, _, _ = gen_cases.run_case(gen_cases.reset_codes_case())
+        first_output = 10 + 12 + 4
+        for transmitter, (value_i, value_q) in enumerate(gen_cases.RESET_CODE_TAPS):
+            chips = model.chip_sequence(model.RESET_SEEDS[transmitter], 2000)
+            receiver = 2 * transmitter
+            for sample, chip in enumerate(chips):
+                sign = -1 if chip else 1
+                _, valid, out_i, out_q = expected[first_output + sample]
+                self.assertEqual((valid, out_i[receiver], out_q[receiver]), (1, -sign * value_i, -sign * value_q))
+            _, _, out_i, out_q = expected[first_output - 1]
+            self.assertEqual((out_i[receiver], out_q[receiver]), (0, 0))
+
+    # fails with the former seeds as the model's reset seeds
+    def test_reset_workload(self):
+        # New seeds: every transmitter's taps within -30 dB of its coupling
+        # and the cleaned power 30 dB under the raw. Former seeds: the taps
+        # of transmitters 0, 1 and 3 are off by more than -10 dB.
+        new = reset_workload.run(model.RESET_SEEDS)
+        self.assertLess(max(new["tap_error"]), 1e-3, new["tap_error"])
+        self.assertLess(new["clean_to_raw"], 1e-3)
+        former = reset_workload.run(model.FORMER_RESET_SEEDS)
+        for transmitter in (0, 1, 3):
+            self.assertGreater(former["tap_error"][transmitter], 0.1, former["tap_error"])
+
+
 if __name__ == "__main__":
     unittest.main(verbosity=2)
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -66,6 +66,13 @@
                                   written as +32,704 against a leakage of the opposite sign, so that
                                   the error magnitude mean settles between about 2,000 and 36,000
                                   by receiver and every normalization shift from 0 to 8 is used
+reset_codes     6,000    624,877  no seed written: the seed registers read their reset values, and
+                                  one host-written tap per transmitter with adaptation off and zero
+                                  raw samples shows every chip of the four codes on the cleaned
+                                  output, over two frames
+reset_seeds    10,000  1,046,968  no seed written: every transmitter enabled, a distinct coupling
+                                  on all 32 paths, taps adapting from 0, every stored tap of the
+                                  profile read back
 =============  ======  =========  ==================================================================
 
 3. File Format
