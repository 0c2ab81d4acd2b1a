The idle-gap mend of every level: applied to a copy of rtl/, after
eco/pnc_eco1.patch where a level has it (eco/gap.mk, eco/eco.mk).

The slot number repeats every 16 slots. pnc_seq releases the coefficient
store once no symbol beat or set has come, and no symbol has waited or run,
for 163,840 cycles, longer than a slot at every clock of the block; the
next symbol to start is then seeded as a slot's first, so the held c_0
is forgotten. An unused set released so counts as stale. The model follows
(PncModel.idle_gap) with tests of its own, and the queue run gains the
cases of an idle gap (A, B and C). The bench holds twice the vectors.

diff --git a/model/make_vectors.py b/model/make_vectors.py
index b01d84d..4418b04 100644
--- a/model/make_vectors.py
+++ b/model/make_vectors.py
@@ -1,5 +1,6 @@
 # Testbench vectors from the reference model
 
+import os
 import sys
 from pathlib import Path
 
@@ -246,8 +247,8 @@ class Case:
         self.check_status()
         self.command(OP_END)
         # Keep within the bench's memories
-        assert len(self.commands) < 4096 and len(self.sym) <= 65536 and len(self.coef) <= 32768
-        assert len(self.model.outputs) <= 32768 // m.OUT_BEATS
+        assert len(self.commands) < 4096 and len(self.sym) <= 131072 and len(self.coef) <= 65536
+        assert len(self.model.outputs) <= 65536 // m.OUT_BEATS
         folder = CASES / self.name
         folder.mkdir(parents=True, exist_ok=True)
         outputs = self.model.outputs
@@ -579,9 +580,122 @@ def case_queue():
     case.check_status()
     case.send_coef(case.coefficients(11))
     case.settle()
+    for name in os.environ.get("PNC_GAP_CASES", " ".join(GAP_CASES)).split():
+        GAP_CASES[name](case)
     return case
 
 
+# Idle gaps
+# The slot number repeats every 16 slots. Neither the store nor the held c_0
+# may outlive an idle gap. A gap in the bench lasts GAP_WAIT cycles, not the
+# 11 or 16 slot times of a burst that comes back: past the block's timeout
+# the length makes no difference.
+GAP_WAIT = m.GAP_CYCLES + 2000
+
+
+def idle_gap(case):
+    """An idle gap past the block's timeout, with the lane and queue empty."""
+    case.settle()
+    case.wait_cycles(GAP_WAIT)
+    case.model.idle_gap()
+
+
+def rotated(case, slot, number, degrees, first=False, length=m.N_SUB, ptrs=True):
+    """Beats of the slot's next symbol turned by a common phase error."""
+    parity = slot % 2
+    received = case.signals[parity].symbol(case.next_index[parity], ref_exp=0)
+    case.next_index[parity] += 1
+    values, exponent = test_signal.quantize(
+        received.spectrum * np.exp(1j * np.deg2rad(degrees)) * test_signal.UNIT_LSB)
+    return case.frame(slot, number, first=first, length=length, ptrs=ptrs, samples=values,
+                      exponent=exponent, ptrs_flags=received.ptrs)
+
+
+def case_gap_a(case):
+    """A burst after a gap, its first slot 11 behind the last served set: nothing is lost."""
+    case.note("gap A")
+    case.reset()
+    case.configure(pass_limit=5, early_stop=1)
+    case.send_coef(case.coefficients(5))
+    case.send_sym(case.frame(5, 0, first=True))
+    case.send_sym(case.frame(5, 1))
+    case.settle()
+    case.check_status()
+    idle_gap(case)
+    # Each slot's set is offered at its start and loads once the last
+    # slot's set is released
+    for slot in range(6):
+        case.send_coef(case.coefficients(slot), wait=False)
+        case.send_sym(case.frame(slot, 0, first=True))
+        case.send_sym(case.frame(slot, 1))
+    case.settle()
+    case.command(OP_WAIT_COEF)
+    case.check_status()
+
+
+def case_gap_b(case):
+    """The same slot number after a gap: its symbols run on its own new set."""
+    case.note("gap B")
+    case.reset()
+    case.configure(pass_limit=2)
+    case.send_coef(case.coefficients(5))
+    for number in range(3):
+        case.send_sym(case.frame(5, number, first=number == 0))
+    case.settle()
+    case.check_status()
+    idle_gap(case)
+    # The new set has the other channel, so a symbol run on the old one
+    # comes out wrong. The slot's first symbol is cut short and dropped.
+    case.send_coef(case.coefficients(5, parity=0), wait=False)
+    case.send_sym(case.frame(5, 0, first=True, length=900, signal=0))
+    for number in range(3, 6):
+        case.send_sym(case.frame(5, number, signal=0))
+    case.settle()
+    case.command(OP_WAIT_COEF)
+    case.check_status()
+
+
+def case_gap_b_unused(case):
+    """A set that served nothing before a gap is released as stale."""
+    case.note("gap B stale")
+    case.reset()
+    case.configure(pass_limit=2)
+    case.send_coef(case.coefficients(5))
+    case.check_status()
+    idle_gap(case)
+    case.send_coef(case.coefficients(5, parity=0), wait=False)
+    case.send_sym(case.frame(5, 0, first=True, signal=0))
+    case.send_sym(case.frame(5, 1, signal=0))
+    case.settle()
+    case.command(OP_WAIT_COEF)
+    case.check_status()
+
+
+def case_gap_c(case):
+    """The first symbol after a gap is seeded as a slot's first, not with the held c_0."""
+    case.note("gap C")
+    case.reset()
+    # STEP_SHIFT 31 leaves the taps at their seed, which LAST_TAP0 shows
+    case.configure(pass_limit=2, step_shift=31)
+    case.send_coef(case.coefficients(5))
+    case.send_sym(rotated(case, 5, 0, 30.0, first=True))
+    case.send_sym(rotated(case, 5, 1, 30.0))
+    case.settle()
+    case.check_status()
+    idle_gap(case)
+    case.send_coef(case.coefficients(5), wait=False)
+    case.send_sym(case.frame(5, 0, first=True, length=700))
+    case.send_sym(rotated(case, 5, 1, -10.0, ptrs=False))
+    case.settle()
+    case.command(OP_WAIT_COEF)
+    case.check_status()
+
+
+# Every case runs in the queue run; PNC_GAP_CASES picks some, so that each
+# can be seen to fail alone on the block without the mend (tests/gap)
+GAP_CASES = {"a": case_gap_a, "b": case_gap_b, "b_unused": case_gap_b_unused, "c": case_gap_c}
+
+
 def case_pass_limit():
     case = Case("pass_limit", "PASS_LIMIT 0, 1, 2, 5 and 7 (DR-4).")
     case.send_coef(case.coefficients(0))
diff --git a/model/pnc_model.py b/model/pnc_model.py
index 0768beb..ec961bc 100644
--- a/model/pnc_model.py
+++ b/model/pnc_model.py
@@ -16,6 +16,10 @@ N_SUB = 1584
 N_TAPS = 3
 OUT_BEATS = N_SUB // 2
 TAP_ONE = 16384
+# Cycles with no symbol beat or set, queue and lane empty, after which the
+# store is released and the held c_0 forgotten: longer than a slot at every
+# clock of the block
+GAP_CYCLES = 163840
 CORDIC_ITERATIONS = 12
 CORDIC_START = 9949
 
@@ -499,6 +503,29 @@ class PncModel:
             if not progressed:
                 return
 
+    # Idle gap
+    def idle_gap(self):
+        """No symbol beat or set for GAP_CYCLES, with the queue and lane empty.
+
+        The store is released, an unused set counting as stale, and the held
+        c_0 is forgotten, so that the next symbol starts as a slot's first.
+        A set that waited for the store loads then.
+        """
+        if self.queue or self.running is not None:
+            raise RuntimeError("an idle gap needs an empty queue and lane")
+        if self.coef_valid:
+            if not self.coef_used:
+                self.coef_stale_count += 1
+                self.errors |= ERR_COEF_STALE
+                self.events.append(("coef_stale", self.coef_slot))
+            self.coef_valid = False
+            self.coef_used = False
+            self.coef_last_number = 0
+            self.events.append(("coef_release", self.coef_slot))
+        self.held = None
+        self.events.append(("idle_gap",))
+        self._schedule()
+
     # Lane
     def _start(self, symbol):
         config = {"pass_limit": self.pass_limit, "early_stop": self.early_stop,
diff --git a/model/test_model.py b/model/test_model.py
index 3c2fd79..619b81f 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -468,6 +468,67 @@ def test_ref_exp_is_captured_at_the_first_beat(stream):
     assert block.outputs[1].symbol.shift == -2
 
 
+def test_idle_gap_releases_a_served_set(stream):
+    _, e_re, e_im, frames = stream
+    block = fast_block()
+    block.coef_beats(coef_beats(e_re, e_im, 5))
+    block.sym_beats(symbol_beats(frames[0], 5, 0, first=True))
+    block.sym_beats(symbol_beats(frames[1], 5, 1))
+    block.settle()
+    block.idle_gap()
+    assert not block.coef_valid and block.coef_stale_count == 0
+    # Slot 0, 11 slots on, takes its own set and is not dropped as older
+    block.coef_beats(coef_beats(e_re, e_im, 0))
+    block.sym_beats(symbol_beats(frames[2], 0, 0, first=True))
+    block.settle()
+    assert len(block.outputs) == 3 and block.sym_drop_count == 0
+    assert block.outputs[2].symbol.slot == 0
+
+
+def test_idle_gap_releases_an_unused_set_as_stale(stream):
+    _, e_re, e_im, frames = stream
+    block = fast_block()
+    block.coef_beats(coef_beats(e_re, e_im, 5))
+    block.idle_gap()
+    assert not block.coef_valid and block.coef_stale_count == 1
+    assert block.read(m.REG_ERRORS)[0] & m.ERR_COEF_STALE
+
+
+def test_idle_gap_forgets_the_held_c0(stream):
+    _, e_re, e_im, frames = stream
+    block = fast_block()
+    block.coef_beats(coef_beats(e_re, e_im, 5))
+    block.sym_beats(symbol_beats(frames[0], 5, 0, first=True))
+    block.settle()
+    block.idle_gap()
+    # The same slot's next symbol, PTRS-free, starts from 1 as at a slot's first
+    block.coef_beats(coef_beats(e_re, e_im, 5))
+    block.sym_beats(symbol_beats(frames[1], 5, 1, ptrs=False))
+    block.settle()
+    assert block.outputs[1].seed == (m.TAP_ONE, 0)
+
+
+def test_idle_gap_lets_a_waiting_set_load(stream):
+    _, e_re, e_im, frames = stream
+    block = fast_block()
+    block.coef_beats(coef_beats(e_re, e_im, 5))
+    block.sym_beats(symbol_beats(frames[0], 5, 0, first=True))
+    block.settle()
+    block.coef_beats(coef_beats(e_re, e_im, 6))
+    assert block.coef_slot == 5 and block.coef_pending
+    block.idle_gap()
+    assert block.coef_valid and block.coef_slot == 6 and not block.coef_pending
+
+
+def test_idle_gap_needs_an_empty_lane(stream):
+    _, e_re, e_im, frames = stream
+    block = fast_block()
+    block.coef_beats(coef_beats(e_re, e_im, 5))
+    block.sym_beats(symbol_beats(frames[0], 5, 0, first=True))
+    with pytest.raises(RuntimeError):
+        block.idle_gap()
+
+
 def test_output_beats_layout(stream):
     _, e_re, e_im, frames = stream
     result = m.process_symbol(frames[0].r_re, frames[0].r_im, e_re, e_im, frames[0].ptrs,
diff --git a/rtl/pnc_seq.sv b/rtl/pnc_seq.sv
index f2e19e5..de8bb1c 100644
--- a/rtl/pnc_seq.sv
+++ b/rtl/pnc_seq.sv
@@ -124,8 +124,8 @@ module pnc_seq (
   assign distance = buffer_slot[head] - store_slot;
   assign head_may_load = buffer_first[head] || buffer_released[head];
 
-  // A used set never serves a second slot, even one with the same number
-  // after the 4-bit slot count wraps over an idle gap.
+  // A used set never serves a second slot of the same number; a slot that
+  // comes back after an idle gap finds the store released (below).
   assign head_new_slot = store_used && (buffer_first[head] || (buffer_symbol[head] <= store_last_symbol));
 
   assign rule_match = store_valid && (distance == 4'd0) && !head_new_slot;
@@ -138,8 +138,47 @@ module pnc_seq (
                      && (rule_newer_set || (!store_valid && (!head_may_load || coef_frame_bad)));
   assign release_store = head_valid && rule_older_set && lane_idle;
 
+  // Forget the store and the held c_0 over an idle gap
+  // The slot number repeats every 16 slots and the phone idles between
+  // bursts, so neither a set nor the held c_0 may outlive a gap: four bits
+  // cannot tell a slot from the one 16 slots later. The count restarts at
+  // every symbol beat offered and every set loaded, and stays at zero while
+  // a symbol waits or runs. GAP_CYCLES is longer than a slot at every clock
+  // of the block. Its end releases the store, and the next symbol to start
+  // is seeded as a slot's first.
+  localparam int GAP_CYCLES = 163840;
+
+  logic [17:0] gap_count;
+  logic        gap_busy;
+  logic        idle_gap;
+  logic        gap_seen;
+
+  assign gap_busy = sym_tvalid || coef_frame_good || head_valid || !lane_idle;
+  assign idle_gap = !gap_busy && (gap_count == 18'(GAP_CYCLES - 1));
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      gap_count <= 18'd0;
+    end else if (gap_busy) begin
+      gap_count <= 18'd0;
+    end else if (gap_count != 18'(GAP_CYCLES)) begin
+      gap_count <= gap_count + 18'd1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      gap_seen <= 1'b0;
+    end else if (idle_gap) begin
+      gap_seen <= 1'b1;
+    end else if (start_symbol) begin
+      gap_seen <= 1'b0;
+    end
+  end
+
   // Track the coefficient store
-  // A set released before it served any symbol counts as stale.
+  // A set released before it served any symbol, by rule 4 or by an idle
+  // gap, counts as stale.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       store_valid       <= 1'b0;
@@ -151,7 +190,7 @@ module pnc_seq (
         store_valid <= 1'b1;
         store_slot  <= coef_slot;
         store_used  <= 1'b0;
-      end else if (release_store) begin
+      end else if (release_store || idle_gap) begin
         store_valid <= 1'b0;
         store_used  <= 1'b0;
       end
@@ -290,7 +329,7 @@ module pnc_seq (
       early_stop   <= config_early_stop;
       step_shift   <= config_step_shift;
       ptrs_amp     <= config_ptrs_amp;
-      symbol_first <= buffer_first[head];
+      symbol_first <= buffer_first[head] || gap_seen;
       symbol_slot  <= buffer_slot[head];
     end
   end
@@ -413,7 +452,7 @@ module pnc_seq (
       coef_stale <= 1'b0;
     end else begin
       sym_drop   <= drop_head;
-      coef_stale <= release_store && !store_used;
+      coef_stale <= (release_store || (idle_gap && store_valid)) && !store_used;
     end
   end
 
diff --git a/tb/pnc_tb.sv b/tb/pnc_tb.sv
index ba70a84..479ed7a 100644
--- a/tb/pnc_tb.sv
+++ b/tb/pnc_tb.sv
@@ -40,9 +40,9 @@ module pnc_tb;
 
   // Vector memories
   logic [95:0] command_memory [0:4095];
-  logic [47:0] sym_memory [0:65535];
-  logic [39:0] coef_memory [0:32767];
-  logic [75:0] out_memory [0:32767];
+  logic [47:0] sym_memory [0:131071];
+  logic [39:0] coef_memory [0:65535];
+  logic [75:0] out_memory [0:65535];
   logic [3:0] passes_memory [0:255];
 
   // Clocks
