--- a/rtl/trg_ffe.sv
+++ b/rtl/trg_ffe.sv
@@ -34,6 +34,7 @@
   localparam int ROWS = DIGITS + 1;
   localparam logic [WIDTH-1:0] ROUND = WIDTH'(4096);
   localparam logic [15:0] TAP_ONE = 16'h2000;
+  localparam int PRE_BLOCK_BITS = 6;
 
   function automatic int rows_after(int rows, int levels);
     int remaining;
@@ -223,7 +224,16 @@
     end
 
     assign lower = (err_negative == err_signs[k]);
-    assign at_limit = lower ? (weight[k] == 16'h8000) : (weight[k] == 16'h7FFF);
+
+    // The precursor tap steps only inside the aligned block of
+    // 2**PRE_BLOCK_BITS values that holds its written value, so that a
+    // phase-detector bias cannot walk it, and the lock point with it, past
+    // the stamp tolerance.
+    if (k == 0) begin : block_limit
+      assign at_limit = lower ? ~|weight[k][PRE_BLOCK_BITS-1:0] : &weight[k][PRE_BLOCK_BITS-1:0];
+    end else begin : range_limit
+      assign at_limit = lower ? (weight[k] == 16'h8000) : (weight[k] == 16'h7FFF);
+    end
 
     always_ff @(posedge clk) begin
       if (tap_reset) begin
diff --git a/model/long_run.py b/model/long_run.py
index a8547df..9a7e442 100644
--- a/model/long_run.py
+++ b/model/long_run.py
@@ -1,5 +1,11 @@
 #!/usr/bin/env python3
 # Long run of the receiver model with a phase-detector bias and LMS on
+#
+# With --pre-adapt the precursor tap adapts. By default it is bounded as in
+# the RTL since RF1 (the aligned block of 64 values that holds its written
+# value); --pre-limit none gives release 1.2 and --pre-limit window a stored
+# window, both for comparison. The exit status is 1 when a stamp leaves the
+# tolerance, a decision is wrong or a symbol slips, and 0 otherwise.
 
 import argparse
 import pathlib
@@ -91,13 +97,20 @@ def make_line(count, seed):
     return line, pulse, symbols, samples
 
 
-def run(count, bias, post_cursor_adapt, pre_adapt, seed):
+def run(count, bias, post_cursor_adapt, pre_adapt, seed, pre_limit="block", window=64,
+        written=None, block_bits=receiver.PRE_BLOCK_BITS, block_origin=0):
     line, pulse, symbols, samples = make_line(count, seed)
     taps, level = receiver.software_taps(pulse, line, MAIN_TAP, TAP_COUNT)
+    if written is not None:
+        # software writes its own value to the precursor tap
+        taps[0] = receiver.saturate(written, 16)
     front = BiasedReceiver(taps, bias=bias, post_cursor_adapt=post_cursor_adapt,
                            main_tap=MAIN_TAP, adapt=True, pre_adapt=pre_adapt,
                            slicer_level=int(round(level)),
-                           step_nominal=receiver.step_code(BAUD_MHZ))
+                           step_nominal=receiver.step_code(BAUD_MHZ),
+                           pre_limit=pre_limit, pre_window=window,
+                           pre_block_bits=block_bits, pre_block_origin=block_origin)
+    tap0_low = tap0_high = taps[0]
     index = []
     times = []
     decisions = []
@@ -105,6 +118,8 @@ def run(count, bias, post_cursor_adapt, pre_adapt, seed):
     for start in range(0, len(samples), CHUNK_WORDS):
         for word in samples[start:start + CHUNK_WORDS].tolist():
             out = front.clock(word, cycle)
+            tap0_low = min(tap0_low, front.taps[0])
+            tap0_high = max(tap0_high, front.taps[0])
             if out is not None:
                 decision, _, _, stamp = out
                 # nearest symbol, so a phase error past half a symbol shows as a slip
@@ -120,7 +135,8 @@ def run(count, bias, post_cursor_adapt, pre_adapt, seed):
     wrong = np.zeros(len(index), dtype=bool)
     wrong[inside] = np.asarray(decisions)[inside] != symbols[index[inside]].astype(int)
     return dict(index=index, phase=phase, wrong=wrong, cycles=cycle, taps_start=taps,
-                taps_end=list(front.taps), level=int(round(level)))
+                taps_end=list(front.taps), level=int(round(level)),
+                tap0_range=(tap0_low, tap0_high))
 
 
 def check(result, count):
@@ -129,7 +145,7 @@ def check(result, count):
     after = np.flatnonzero(index >= SETTLE_SYMBOLS)
     failures = []
     figures = dict(checked=0, errors=0, slips=0, worst=float("nan"), first=float("nan"),
-                   last=float("nan"), windows=[])
+                   last=float("nan"), mean=float("nan"), windows=[])
     if len(after) == 0:
         failures.append("no decisions after lock")
         return figures, failures
@@ -141,6 +157,7 @@ def check(result, count):
     figures["errors"] = int(np.count_nonzero(wrong[valid]))
     if len(valid):
         figures["worst"] = float(np.max(np.abs(phase[valid])))
+        figures["mean"] = float(np.mean(phase[valid]))
         windows = [phase[valid[start:start + WINDOW_SYMBOLS]].mean()
                    for start in range(0, len(valid), WINDOW_SYMBOLS)]
         figures["windows"] = windows
@@ -167,16 +184,32 @@ def main():
     parser.add_argument("--post-cursor-adapt", action="store_true",
                         help="let LMS adapt the first post-cursor tap, which the design forbids")
     parser.add_argument("--pre-adapt", action="store_true", help="set PRE_ADAPT as well")
+    parser.add_argument("--pre-limit", choices=receiver.PRE_LIMITS, default="block",
+                        help="bound on the adapting precursor tap: block (the design, the "
+                        "aligned block of 2^--block-bits values), window (--window steps "
+                        "either side of the written value) or none (release 1.2)")
+    parser.add_argument("--block-bits", type=int, default=receiver.PRE_BLOCK_BITS,
+                        help="low bits of the precursor tap that adapt, with --pre-limit block")
+    parser.add_argument("--block-origin", type=int, default=0,
+                        help="align the blocks to this value modulo 2^--block-bits instead of 0")
+    parser.add_argument("--window", type=int, default=64,
+                        help="steps either side of the written value, with --pre-limit window")
+    parser.add_argument("--written", type=int,
+                        help="value written to the precursor tap (default: least squares)")
     parser.add_argument("--seed", type=int, default=7)
     args = parser.parse_args()
+    limit = {"block": f"aligned block of {1 << args.block_bits}, origin {args.block_origin}",
+             "window": f"window of {args.window} either side", "none": "none"}[args.pre_limit]
 
     begin = time.time()
     print(f"{COMMAND}: {args.symbols} symbols at {BAUD_MHZ:g} MBd {PPM:+g} ppm, "
           f"MAIN_TAP {MAIN_TAP}, {TAP_COUNT} taps, ADAPT 1, PRE_ADAPT {int(args.pre_adapt)}, "
           f"first post-cursor tap {'adapting' if args.post_cursor_adapt else 'held'}, "
-          f"detector bias {args.bias} LSB, seed {args.seed}")
+          f"detector bias {args.bias} LSB, seed {args.seed}, precursor tap limit {limit}")
     try:
-        result = run(args.symbols, args.bias, args.post_cursor_adapt, args.pre_adapt, args.seed)
+        result = run(args.symbols, args.bias, args.post_cursor_adapt, args.pre_adapt, args.seed,
+                     args.pre_limit, args.window, args.written, args.block_bits,
+                     args.block_origin)
         figures, failures = check(result, args.symbols)
     except Exception as error:  # a check that cannot run fails
         print(f"FAIL: run did not complete: {type(error).__name__}: {error}")
@@ -185,13 +218,16 @@ def main():
           f"{time.time() - begin:.1f} s")
     print(f"taps loaded {result['taps_start']}")
     print(f"taps at end {result['taps_end']}")
+    print(f"tap 0 written {result['taps_start'][0]}, at end {result['taps_end'][0]} "
+          f"(moved {result['taps_end'][0] - result['taps_start'][0]:+d}), "
+          f"held within {result['tap0_range'][0]} to {result['tap0_range'][1]}")
     print(f"after lock (symbol {SETTLE_SYMBOLS} on): checked {figures['checked']}, "
           f"decision errors {figures['errors']}, slips {figures['slips']}")
     print("window means (units of 1/256 sample, " + f"{WINDOW_SYMBOLS} symbols each): "
           + " ".join(f"{mean:.1f}" for mean in figures["windows"]))
-    print(f"phase error: first window {figures['first']:.2f}, last window {figures['last']:.2f}, "
-          f"drift {figures['last'] - figures['first']:.2f}, worst {figures['worst']:.1f} "
-          f"(tolerance {STAMP_TOLERANCE})")
+    print(f"phase error: mean {figures['mean']:.2f}, first window {figures['first']:.2f}, "
+          f"last window {figures['last']:.2f}, drift {figures['last'] - figures['first']:.2f}, "
+          f"worst {figures['worst']:.1f} (tolerance {STAMP_TOLERANCE})")
     for failure in failures:
         print(f"FAIL: {failure}")
     print("FAIL" if failures else "PASS")
diff --git a/model/receiver.py b/model/receiver.py
index 21bcd3a..d415f01 100644
--- a/model/receiver.py
+++ b/model/receiver.py
@@ -32,6 +32,15 @@ SLICER_LEVEL = 432
 MAIN_TAP_RESET = 1
 TAP_ONE = 8192
 
+# While it adapts, the precursor tap (tap 0) steps only inside the aligned
+# block of 2^PRE_BLOCK_BITS values that holds its written value: a step that
+# would carry into or borrow from bit PRE_BLOCK_BITS is not taken (RF1).
+# "window" holds it within pre_window steps of the written value instead, and
+# "none" is release 1.2, where it runs to the register's range. Both are
+# kept for comparison only.
+PRE_BLOCK_BITS = 6
+PRE_LIMITS = ("block", "window", "none")
+
 
 def saturate(value, bits):
     top = (1 << (bits - 1)) - 1
@@ -64,8 +73,16 @@ class Receiver:
 
     def __init__(self, taps, main_tap=1, adapt=True, pre_adapt=False, kp=LOOP_GAIN_KP,
                  ki=LOOP_GAIN_KI, slicer_level=SLICER_LEVEL, step_nominal=0x0AAAAB,
-                 table=None):
+                 table=None, pre_limit="block", pre_window=64, pre_block_bits=PRE_BLOCK_BITS,
+                 pre_block_origin=0):
+        if pre_limit not in PRE_LIMITS:
+            raise ValueError(f"pre_limit {pre_limit!r}, not one of {PRE_LIMITS}")
         self.taps = list(taps)
+        self.written = list(self.taps)
+        self.pre_limit = pre_limit
+        self.pre_window = pre_window
+        self.pre_block_mask = (1 << pre_block_bits) - 1
+        self.pre_block_origin = pre_block_origin
         self.tap_count = len(self.taps)
         self.main_tap = main_tap
         self.adapt = adapt
@@ -135,6 +152,27 @@ class Receiver:
             return self.adapt and self.pre_adapt
         return self.adapt
 
+    def write_tap(self, k, value):
+        """A software write: the tap takes the value at once, and it is the written value."""
+        self.taps = list(self.taps)
+        self.taps[k] = saturate(value, 16)
+        self.written[k] = self.taps[k]
+
+    def at_limit(self, k, lower):
+        """True where tap k may not take the step (lower or raise) that LMS asks for."""
+        value = self.taps[k]
+        # tap 0 adapts only as the precursor (MAIN_TAP 1), as in rtl/trg_ffe.sv
+        if k == 0 and self.pre_limit == "block":
+            # The RTL aligns its blocks to 0. A nonzero origin only emulates a
+            # channel whose settled tap value sits elsewhere in its block.
+            low = (value - self.pre_block_origin) & self.pre_block_mask
+            return low == 0 if lower else low == self.pre_block_mask
+        if k == 0 and self.pre_limit == "window":
+            if lower:
+                return value <= max(-32768, self.written[k] - self.pre_window)
+            return value >= min(32767, self.written[k] + self.pre_window)
+        return value == -32768 if lower else value == 32767
+
     def clock(self, adc_word, cycle_count):
         """Advance one edge. Returns the slicer output registered before this edge, or None."""
         window = self.tail + self.word
@@ -214,8 +252,9 @@ class Receiver:
             error_negative = 1 if self.err7 < 0 else 0
             for k in range(self.tap_count):
                 if self.adaptable(k):
-                    delta = -1 if error_negative == self.hist7[k] else 1
-                    taps[k] = saturate(taps[k] + delta, 16)
+                    lower = error_negative == self.hist7[k]
+                    if not self.at_limit(k, lower):
+                        taps[k] += -1 if lower else 1
 
         # stage 8, Mueller-Muller
         valid8 = self.valid7
@@ -314,7 +353,8 @@ def software_taps(pulse, line, main_tap, tap_count=12):
 
 
 def run_case(case, symbol_count, tap_count=12, kp=None, ki=None, level=None,
-             main_tap=None, seed=7):
+             main_tap=None, seed=7, pre_adapt=False, pre_limit="block",
+             pre_block_bits=PRE_BLOCK_BITS):
     spec = CASES[case]
     default_kp, default_ki = spec.get("gains", (LOOP_GAIN_KP, LOOP_GAIN_KI))
     kp = default_kp if kp is None else kp
@@ -324,7 +364,8 @@ def run_case(case, symbol_count, tap_count=12, kp=None, ki=None, level=None,
     taps, ideal_level = software_taps(pulse, line, main, tap_count)
     level = int(round(ideal_level)) if level is None else level
     receiver = Receiver(taps, main_tap=main, kp=kp, ki=ki, slicer_level=level,
-                        step_nominal=step_code(spec["baud"]))
+                        step_nominal=step_code(spec["baud"]), pre_adapt=pre_adapt,
+                        pre_limit=pre_limit, pre_block_bits=pre_block_bits)
     decisions = []
     steps = []
     for cycle, word in enumerate(words):
@@ -426,17 +467,25 @@ def main():
     parser.add_argument("--symbols", type=int, default=4000)
     parser.add_argument("--settle", type=int, default=1500)
     parser.add_argument("--write", help="directory for the bench files, one folder per case")
+    parser.add_argument("--pre-adapt", action="store_true",
+                        help="set PRE_ADAPT (the bench files are made with it clear)")
+    parser.add_argument("--pre-limit", choices=PRE_LIMITS, default="block",
+                        help="bound on the adapting precursor tap (block: the design)")
+    parser.add_argument("--block-bits", type=int, default=PRE_BLOCK_BITS,
+                        help="low bits of the precursor tap that adapt, with --pre-limit block")
     args = parser.parse_args()
     for case in args.case or sorted(CASES):
         count = args.symbols if CASES[case]["baud"] > 100 else args.symbols // 2
         settle = args.settle if CASES[case]["baud"] > 100 else args.settle // 2
-        result = run_case(case, count)
+        result = run_case(case, count, pre_adapt=args.pre_adapt, pre_limit=args.pre_limit,
+                          pre_block_bits=args.block_bits)
         figures = score(result, settle)
         lock = lock_cycle(result)
         print(f"{case}: lock at cycle {lock}, step {result['steps'][-1] / ONE_SAMPLE:.5f} "
               f"(true {result['true_step'] / ONE_SAMPLE:.5f}), level {result['level']}, "
               f"checked {figures['checked']}, errors {figures['errors']}, lost {figures['lost']}, "
-              f"phase offset {figures['offset']:.3f} samples (spread {figures['offset_spread']:.3f})")
+              f"phase offset {figures['offset']:.3f} samples (spread {figures['offset_spread']:.3f}), "
+              f"tap 0 {result['taps'][0]} to {result['receiver'].taps[0]}")
         if args.write:
             write_case(result, pathlib.Path(args.write) / case, settle)
 
diff --git a/tb/README.rst b/tb/README.rst
index 6889fb6..d26ce94 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -164,10 +164,18 @@ Runs
        never move, the precursor moves only with ``PRE_ADAPT``, the other
        taps move by ``SYMBOL_COUNT`` steps (within 12) and saturate at 0x8000
        or 0x7FFF. This is done at ``MAIN_TAP`` 1 falling and rising and at
-       ``MAIN_TAP`` 0 falling.
-
-The whole set takes about 29 s of Verilator time on one thread per run (28.4 s
-in the last sign-off bench check, on a shared machine).
+       ``MAIN_TAP`` 0 falling. With ``PRE_ADAPT`` the precursor must stop at
+       the edge of the aligned block of 64 values that holds its written
+       value (design review RF1). Written 0xFF95 (-107) and rising, it must
+       read 0xFFBF (-65) after 42 steps. Written 0xFEC0 (-320), the lower
+       edge of its block, and falling (a shorter case of 400 cycles), it must
+       hold there. ``TAP[0]`` is also read about every 35 cycles while it
+       adapts, and every value read must lie inside the block. A bound of 32
+       or 128 values fails the rising case, and one of 128 fails the falling
+       case as well.
+
+The whole set takes about 35 s of Verilator time on one thread per run (35.3 s
+in the last bench check, on a shared machine).
 
 History overwrite
 -----------------
@@ -297,7 +305,10 @@ elsewhere, since the chains are stitched after placement and ``scan_out``
 reads 0 in the RTL. The bench does not drive AHB bursts or back-to-back
 transfers (the slave takes one access at a time), and does not change
 ``RATE``, ``NCO_STEP`` or the loop gains while a channel runs. Adaptation is checked only on a constant input,
-where the direction of every step is known, and of ``HYPOTHESIS`` only the
+where the direction of every step is known (the precursor's block bound
+from one written value at each edge, the lower one written on the edge
+itself, and inside the block only at the reads made while it adapts, about
+every 35 cycles), and of ``HYPOTHESIS`` only the
 polynomial bit is checked, since the cases do not state the pair alignment or
 the polarity. Status 1 is provoked through the frame index, not through
 history itself, because no case carries the 8 KB that would overwrite it.
diff --git a/tb/edenton_trg_tb.sv b/tb/edenton_trg_tb.sv
index 90433a1..92a0c41 100644
--- a/tb/edenton_trg_tb.sv
+++ b/tb/edenton_trg_tb.sv
@@ -2417,32 +2417,58 @@ module edenton_trg_tb;
   // and first post-cursor taps both near +4 the decision is +1 and the error stays positive, and
   // near -4 it is -1 and stays negative, so every adapting tap steps down, or up, by one LSB a
   // symbol until it saturates. SYMBOL_COUNT gives the number of steps.
+  //
+  // The precursor (tap 0 at MAIN_TAP 1, with PRE_ADAPT) steps only inside the aligned block of
+  // 64 values that holds the value last written to it (design review RF1): it stops at the
+  // written value with bits 5:0 cleared when falling and with them set when rising, instead of
+  // at 0x8000 or 0x7FFF. Both edges are checked. 0xFF95 (-107) rising stops at 0xFFBF (-65)
+  // after 42 steps, and 0xFEC0 (-320), written on the lower edge of its block, must hold there
+  // while falling. A block of 32 or 128 values has other edges for the rising case, and one of
+  // 128 for the falling case too. The falling case follows the rising one, so its write also
+  // shows that a new write sets the block at once. While the precursor adapts, TAP[0] is also
+  // read over AHB all through the run (about every 35 cycles), and every value read must lie
+  // inside the block.
   localparam int ADAPT_CYCLES = 2000;
+  localparam int PRE_BOUND_CYCLES = 400;
   localparam int ADAPT_SLACK = 12;
+  localparam logic [15:0] PRE_BLOCK_MASK = 16'h003F;
 
   typedef logic [15:0] tap_set [TAP_COUNT];
 
   task automatic run_adaptation(int channel);
     tap_set high_main = '{16'h0055, 16'h7FFF, 16'h7FFF, 16'h0000, 16'h0300, 16'h1000, 16'h0404, 16'h8028};
-    tap_set low_main = '{16'h0100, 16'h8001, 16'h8001, 16'h0000, 16'hFD00, 16'hF000, 16'h0404, 16'h7FD7};
+    tap_set low_main = '{16'hFF95, 16'h8001, 16'h8001, 16'h0000, 16'hFD00, 16'hF000, 16'h0404, 16'h7FD7};
+    tap_set pre_main = '{16'hFEC0, 16'h7FFF, 16'h7FFF, 16'h0000, 16'h0300, 16'h1000, 16'h0404, 16'h8028};
     tap_set first_main = '{16'h7FFF, 16'h7FFF, 16'h0000, 16'h0300, 16'h1000, 16'h0000, 16'h0404, 16'h8028};
     channel_write(channel, CTRL, case_ctrl[channel]);
     wait_status(channel, STATUS_RECORD_OPEN, 0, 10, "adaptation");
     feed_on[channel] = 0;
     still_level[channel] = 8'd64;
-    adapt_case(channel, 1, 0, 0, high_main, -1, "ADAPT 0");
-    adapt_case(channel, 1, 1, 0, high_main, -1, "ADAPT 1, main tap 1, falling");
-    adapt_case(channel, 1, 1, 1, low_main, 1, "ADAPT 1 and PRE_ADAPT 1, main tap 1, rising");
-    adapt_case(channel, 0, 1, 0, first_main, -1, "ADAPT 1, main tap 0, falling");
+    adapt_case(channel, 1, 0, 0, high_main, -1, ADAPT_CYCLES, "ADAPT 0");
+    adapt_case(channel, 1, 1, 0, high_main, -1, ADAPT_CYCLES, "ADAPT 1, main tap 1, falling");
+    adapt_case(channel, 1, 1, 1, low_main, 1, ADAPT_CYCLES, "ADAPT 1 and PRE_ADAPT 1, main tap 1, rising");
+    adapt_case(channel, 1, 1, 1, pre_main, -1, PRE_BOUND_CYCLES,
+               "ADAPT 1 and PRE_ADAPT 1, main tap 1, falling");
+    adapt_case(channel, 0, 1, 0, first_main, -1, ADAPT_CYCLES, "ADAPT 1, main tap 0, falling");
   endtask
 
   task automatic adapt_case(int channel, bit main_tap, bit adapt, bit pre_adapt, tap_set start, int direction,
-                            string what);
+                            int cycles, string what);
     logic [31:0] ctrl;
     logic [31:0] symbols;
     logic [31:0] value;
     int first_step = 0;
     int stepping = 0;
+    // The precursor adapts inside its block, every other adapting tap over the full range.
+    bit pre_bounded = adapt && pre_adapt && main_tap;
+    logic [15:0] pre_low = start[0] & ~PRE_BLOCK_MASK;
+    logic [15:0] pre_high = start[0] | PRE_BLOCK_MASK;
+    bit adapting = 0;
+    int polls = 0;
+    int outside = 0;
+    logic [15:0] first_outside = '0;
+    int first_outside_poll = 0;
+    logic [15:0] pre_final = '0;
     for (int k = 0; k < TAP_COUNT; k++)
       channel_write(channel, TAP_BASE + 14'(4 * k), 32'(start[k]));
     channel_write(channel, SYMBOL_COUNT, 32'h0);
@@ -2452,28 +2478,66 @@ module edenton_trg_tb;
     ctrl[CTRL_PRE_ADAPT] = pre_adapt;
     ctrl[CTRL_RUN] = 1;
     channel_write(channel, CTRL, ctrl);
-    smp_cycles(ADAPT_CYCLES);
+    if (pre_bounded) begin
+      // TAP[0] read back over and over while it adapts: it must never leave its block.
+      adapting = 1;
+      fork
+        begin
+          smp_cycles(cycles);
+          adapting = 0;
+        end
+        while (adapting) begin
+          logic [31:0] polled;
+          channel_read(channel, TAP_BASE, polled);
+          polls++;
+          if ($signed(polled[15:0]) < $signed(pre_low) || $signed(polled[15:0]) > $signed(pre_high)) begin
+            if (outside == 0) begin
+              first_outside = polled[15:0];
+              first_outside_poll = polls;
+            end
+            outside++;
+          end
+        end
+      join
+    end
+    else
+      smp_cycles(cycles);
     ctrl[CTRL_RUN] = 0;
     channel_write(channel, CTRL, ctrl);
     channel_read(channel, SYMBOL_COUNT, symbols);
-    if (symbols < ADAPT_CYCLES / 2)
-      miss($sformatf("adaptation, %s: only %0d symbols in %0d cycles", what, symbols, ADAPT_CYCLES));
+    if (symbols < cycles / 2)
+      miss($sformatf("adaptation, %s: only %0d symbols in %0d cycles", what, symbols, cycles));
 
     for (int k = 0; k < TAP_COUNT; k++) begin
       bit held = !adapt || k == int'(main_tap) || k == int'(main_tap) + 1 || (k < int'(main_tap) && !pre_adapt);
+      bit bounded = pre_bounded && k == 0;
+      logic [15:0] limit = bounded ? (direction > 0 ? pre_high : pre_low) : (direction > 0 ? 16'h7FFF : 16'h8000);
       int step;
       int room;
       channel_read(channel, TAP_BASE + 14'(4 * k), value);
+      if (bounded)
+        pre_final = value[15:0];
       step = direction * (int'($signed(value[15:0])) - int'($signed(start[k])));
-      room = direction > 0 ? 32767 - int'($signed(start[k])) : int'($signed(start[k])) + 32768;
+      room = direction * (int'($signed(limit)) - int'($signed(start[k])));
       if (held) begin
         if (value[15:0] != start[k])
           miss($sformatf("adaptation, %s: TAP[%0d] must hold, expected %h, seen %h", what, k, start[k], value[15:0]));
       end
+      else if (bounded) begin
+        // Written on its bound or a short way inside, so the drive passes the edge many times over.
+        if (room >= int'(symbols) - ADAPT_SLACK)
+          miss($sformatf("adaptation, %s: only %0d symbols, too few to drive TAP[0] %0d steps to its block bound",
+                         what, symbols, room));
+        else if (value[15:0] != limit)
+          miss({$sformatf("adaptation, %s: precursor TAP[0] written %h (%0d) read %h (%0d) after %0d symbols, ",
+                          what, start[0], $signed(start[0]), value[15:0], $signed(value[15:0]), symbols),
+                $sformatf("expected it stopped at its block bound %h (%0d), block %h to %h", limit, $signed(limit),
+                          pre_low, pre_high)});
+      end
       else if (room < int'(symbols) - ADAPT_SLACK) begin
-        if (value[15:0] != (direction > 0 ? 16'h7FFF : 16'h8000))
+        if (value[15:0] != limit)
           miss($sformatf("adaptation, %s: TAP[%0d] from %h must saturate at %h after %0d symbols, seen %h", what, k,
-                         start[k], direction > 0 ? 16'h7FFF : 16'h8000, symbols, value[15:0]));
+                         start[k], limit, symbols, value[15:0]));
       end
       else begin
         if (step > int'(symbols) + ADAPT_SLACK || step < int'(symbols) - ADAPT_SLACK)
@@ -2486,6 +2550,16 @@ module edenton_trg_tb;
         stepping++;
       end
     end
+    if (pre_bounded) begin
+      if (outside > 0)
+        miss({$sformatf("adaptation, %s: precursor TAP[0] written %h read outside its block %h to %h ", what,
+                        start[0], pre_low, pre_high),
+              $sformatf("in %0d of %0d reads while adapting, first %h at read %0d", outside, polls, first_outside,
+                        first_outside_poll)});
+      note({$sformatf("adaptation, %s: precursor TAP[0] written %h, block %h to %h, ", what, start[0], pre_low,
+                      pre_high),
+            $sformatf("read %0d times while adapting (%0d outside), read %h at the end", polls, outside, pre_final)});
+    end
     note($sformatf("adaptation, %s: %0d symbols, %0d taps stepped %0d times", what, symbols, stepping, first_step));
   endtask
 
