--- a/model/lane.py
+++ b/model/lane.py
@@ -46,6 +46,12 @@
 
 GRAY_LEVEL = {0b00: -3, 0b01: -1, 0b11: 1, 0b10: 3}
 
+# FEC LABELING
+# The lane port sets bit 0 of each rail for an outer level, as the FEC decoder labels it, so the slicer's bit 0 is
+# inverted between the decision register and dec_data. A negation still inverts bit 1 only.
+FEC_LABEL_MASK = 0x555
+FEC_LEVEL = {0b01: -3, 0b00: -1, 0b10: 1, 0b11: 3}
+
 
 def saturate(value, bits):
     low = -(1 << (bits - 1))
@@ -283,7 +289,7 @@
         decision, levels = self._slice(derotated)
         error = self._error(levels)
         error_valid = self.output_valid
-        dec_data = rotate_decision(self.decision, self.quadrant)
+        dec_data = rotate_decision(self.decision, self.quadrant) ^ FEC_LABEL_MASK
         dec_valid = self.error_valid
         if self.load_strobe:
             accumulator = self.staging << ACCUMULATOR_EXTRA
--- a/model/stimulus.py
+++ b/model/stimulus.py
@@ -4,12 +4,12 @@
 from pathlib import Path
 
 from model import channelizer, svr_model
-from model.lane import OUTPUT_BITS, STEP, TAPS_PER_PATH, Lane, pack_tap_set, rotate_decision
+from model.lane import FEC_LEVEL, OUTPUT_BITS, STEP, TAPS_PER_PATH, Lane, pack_tap_set, rotate_decision
 
 SAMPLES_PER_SYMBOL = 20
 SUBCARRIER_SPACING = 1 / SAMPLES_PER_SYMBOL      # cycles per converter sample
 LEVELS = np.array([-3, -1, 1, 3])
-GRAY = {-3: 0b00, -1: 0b01, 1: 0b11, 3: 0b10}
+GRAY = {level: bits for bits, level in FEC_LEVEL.items()}
 
 ROLL_OFF = 0.05
 ROTATION_DEGREES = 12.0
--- a/model/tests/test_lane.py
+++ b/model/tests/test_lane.py
@@ -2,7 +2,8 @@
 import pytest
 
 from model import lane as lane_model
-from model.lane import Lane, GRAY_LEVEL, identity_taps, pack_tap_set, unpack_tap_set, rotate_decision
+from model.lane import (Lane, FEC_LABEL_MASK, FEC_LEVEL, GRAY_LEVEL, identity_taps, pack_tap_set, slice_rail,
+                        unpack_tap_set, rotate_decision)
 
 LEVEL_SCALE = 32
 
@@ -44,8 +45,8 @@
 
 
 def decision_bits(symbol_vector):
-    """12-bit decision word of three transmitted symbols."""
-    gray = {level: bits for bits, level in GRAY_LEVEL.items()}
+    """12-bit dec_data word of three transmitted symbols."""
+    gray = {level: bits for bits, level in FEC_LEVEL.items()}
     word = 0
     for o, value in enumerate(symbol_vector):
         word |= (gray[int(value.real)] << (4 * o)) | (gray[int(value.imag)] << (4 * o + 2))
@@ -155,16 +156,32 @@
         assert turn == pytest.approx(1)
 
 
-def test_quadrant_rotation_on_gray_bits():
-    """Each quarter turn maps (I, Q) to (-Q, I) on every output."""
+@pytest.mark.parametrize("labels", [GRAY_LEVEL, FEC_LEVEL], ids=["slicer", "port"])
+def test_quadrant_rotation_on_gray_bits(labels):
+    """Each quarter turn maps (I, Q) to (-Q, I) on every output, in the slicer's and in the port's labeling."""
     for decision in range(4096):
         for quadrant in range(4):
             rotated = rotate_decision(decision, quadrant)
+            assert rotate_decision(decision ^ FEC_LABEL_MASK, quadrant) == rotated ^ FEC_LABEL_MASK
             for o in range(3):
-                value = GRAY_LEVEL[(decision >> (4 * o)) & 3] + 1j * GRAY_LEVEL[(decision >> (4 * o + 2)) & 3]
+                value = labels[(decision >> (4 * o)) & 3] + 1j * labels[(decision >> (4 * o + 2)) & 3]
                 turned = value * 1j ** quadrant
-                assert GRAY_LEVEL[(rotated >> (4 * o)) & 3] == turned.real
-                assert GRAY_LEVEL[(rotated >> (4 * o + 2)) & 3] == turned.imag
+                assert labels[(rotated >> (4 * o)) & 3] == turned.real
+                assert labels[(rotated >> (4 * o + 2)) & 3] == turned.imag
+
+
+def test_port_labels_each_level_as_the_fec_decoder():
+    """dec_data sets bit 1 of a rail for a positive level and bit 0 for an outer one: -3 01, -1 00, +1 10, +3 11."""
+    fec_bits = {-3: 0b01, -1: 0b00, 1: 0b10, 3: 0b11}
+    for level, bits in fec_bits.items():
+        rail = slice_rail(level * lane_model.LEVEL_SPACING // 2)
+        assert GRAY_LEVEL[rail] == level
+        lane = Lane()
+        lane.core_reset()
+        lane.decision = sum(rail << (2 * r) for r in range(6))
+        dec_data, _ = lane.step_symbol((0, 0, 0), (0, 0, 0))
+        assert [(dec_data >> (2 * r)) & 3 for r in range(6)] == [bits] * 6
+        assert FEC_LEVEL[bits] == level
 
 
 def test_taps_saturate_without_wrapping():
--- a/model/tests/test_link_delay.py
+++ b/model/tests/test_link_delay.py
@@ -5,7 +5,7 @@
 
 from model import lane as lane_model
 from model import channelizer, stimulus, svr_model
-from model.lane import TAP_FRACTION, TAPS_PER_PATH, rotate_decision
+from model.lane import FEC_LABEL_MASK, TAP_FRACTION, TAPS_PER_PATH, rotate_decision
 
 SPARSE = stimulus.CASES["sparse"]
 CHECKED_LANES = tuple(m - 1 for m in SPARSE["subcarriers"])
@@ -93,8 +93,8 @@
     for lane in CHECKED_LANES:
         history = result["lanes"][lane].history
         decisions = [(result["fec_data"][line] >> (12 * lane)) & 0xFFF for line in lines]
-        # fec line L carries the decision sliced at lane step L - 1
-        assert decisions == [history[line - 1]["decision"] for line in lines]
+        # fec line L carries the decision sliced at lane step L - 1, in the FEC decoder's labeling
+        assert decisions == [history[line - 1]["decision"] ^ FEC_LABEL_MASK for line in lines]
 
         # Quadrant and symbol alignment
         # A delay of up to one symbol moves each decision onto the same or the next lane symbol.
--- a/tb/svr_tb.sv
+++ b/tb/svr_tb.sv
@@ -184,6 +184,23 @@
     return 1'b1;
   endfunction
 
+  // The tree that holds this file, so that a patched copy of the tree runs on the vectors written into it
+  function automatic string source_tree();
+    string path;
+    int    slashes;
+    path = `__FILE__;
+    slashes = 0;
+    for (int i = path.len() - 1; i >= 0; i--) begin
+      if (path[i] == "/") begin
+        slashes++;
+        if (slashes == 2) begin
+          return path.substr(0, i);
+        end
+      end
+    end
+    return "";
+  endfunction
+
   task automatic load_case(string name);
     string folder;
     folder = {case_root, "/", name, "/"};
@@ -233,8 +250,8 @@
       $readmemh({folder, "load.hex"}, load_sets, 0, 8 * load_count - 1);
       $readmemh({folder, "gaps.hex"}, gap_sets, 0, 64 * load_count - 1);
     end
-    $display("case %s: %0d adc lines, %0d fec lines, newest sample of line 0 in adc line %0d", name, adc_count,
-             fec_count, newest_line);
+    $display("case %s from %s: %0d adc lines, %0d fec lines, newest sample of line 0 in adc line %0d", name, folder,
+             adc_count, fec_count, newest_line);
     if (converged_line >= 0) begin
       $display("case %s: lanes %08b judged error-free from fec line %0d", name, symbol_mask, converged_line);
     end else begin
@@ -758,6 +775,7 @@
   int          off_samples [8];      // fec_clk edges since the lane was last seen stopped or reset
   logic [11:0] off_value [8];
   int          symbol_errors [8];
+  logic [23:0] labels_checked [8];   // bit 4 r + code: rail r of the lane matched the model with that code
 
   localparam int QUADRANT_WINDOW  = 48;  // clk_core cycles after the write response
   localparam int LIMIT_CYCLES     = 1500;  // clk_core cycles of weak input after a load near the limits
@@ -943,6 +961,12 @@
     end
   endtask
 
+  function automatic void note_labels(int k, logic [11:0] got);
+    for (int r = 0; r < 6; r++) begin
+      labels_checked[k][4 * r + int'(got[2 * r +: 2])] = 1'b1;
+    end
+  endfunction
+
   task automatic judge_line(logic [7:0] valid, logic [95:0] data);
     bit in_vectors;
     bit all_valid;
@@ -982,6 +1006,8 @@
             if (valid[k] === 1'b1 && !quadrant_match(k, got, fec_vectors[fec_line][12 * k +: 12])) begin
               fail($sformatf("lane %0d line %0d: fec_data 0x%03h, model 0x%03h (quadrant %0d)", k, fec_line, got,
                              fec_vectors[fec_line][12 * k +: 12], quadrant_now[k]));
+            end else if (valid[k] === 1'b1) begin
+              note_labels(k, got);
             end
             if (valid[k] === 1'b1 && fec_line >= symbol_from() && symbol_mask[k] &&
                 !quadrant_match(k, got, model_symbol(fec_line, k))) begin
@@ -1189,6 +1215,33 @@
       end
     endtask
 
+    // An access to a local register. check_latency holds its response to 2 clk_half cycles, and the bus task its
+    // RDATA to zero with SLVERR, so the access must not share the bus with one on the other channel.
+    task automatic local_access(logic [15:0] address, bit write, int expected, logic [31:0] value);
+      logic [31:0] data;
+      int          response;
+      bit          overlap;
+      string       access;
+      if (write) begin
+        access = "write";
+        axi_write(address, value, response);
+        overlap = write_overlap;
+      end else begin
+        access = "read";
+        axi_read(address, data, response);
+        overlap = read_overlap;
+      end
+      if (overlap) begin
+        fail($sformatf("%s of 0x%04h overlapped the other channel, so its latency went unchecked", access, address));
+      end
+      if (response != expected) begin
+        fail($sformatf("%s of 0x%04h: %s, expected %s", access, address, response_name(response),
+                       response_name(expected)));
+      end else if (!write && response == int'(RESP_OKAY) && data !== value) begin
+        fail($sformatf("read of 0x%04h gave 0x%08h, expected 0x%08h", address, data, value));
+      end
+    endtask
+
     task automatic check_reset_values();
       reg_check(ADDR_ID, ID_VALUE);
       reg_check(ADDR_LANE_ENABLE, 32'h0000_00FF);
@@ -1377,6 +1430,43 @@
       end
     endtask
 
+    // Each FEC label on each rail of each lane, seen in a line that matched the model
+    task automatic check_labels();
+      for (int k = 0; k < 8; k++) begin
+        string missing;
+        missing = "";
+        for (int r = 0; r < 6; r++) begin
+          for (int code = 0; code < 4; code++) begin
+            string rail;
+            string sign;
+            if (labels_checked[k][4 * r + code] === 1'b1) begin
+              continue;
+            end
+            rail = r % 2 ? "Q" : "I";
+            sign = fec_level(2'(code)) > 0 ? "+" : "";
+            if (missing != "") begin
+              missing = {missing, ","};
+            end
+            missing = {missing, $sformatf(" output %0d %s %s%0d (%02b)", r / 2, rail, sign, fec_level(2'(code)),
+                                          2'(code))};
+          end
+        end
+        if (missing != "") begin
+          fail($sformatf("lane %0d: levels never matched the model on fec_data:%s", k, missing));
+        end
+      end
+      $display("FEC labels matched the model: lanes 0 to 7, %0d of 192 rail levels", count_labels());
+    endtask
+
+    function automatic int count_labels();
+      int count;
+      count = 0;
+      for (int k = 0; k < 8; k++) begin
+        count += $countones(labels_checked[k]);
+      end
+      return count;
+    endfunction
+
     // START-UP
     // Both resets are low from time zero; the core reset is released first and the half reset
     // half_edges clk_half edges later, which is the stated minimum when both are asserted.
@@ -1555,6 +1645,7 @@
       core_reset_pulse(24, 1'b1);
       watch_phase();
       wait_stream_end();
+      check_labels();
       for (int k = 0; k < 8; k++) begin
         reg_check(lane_reg_addr(k, LREG_STATUS), 32'h1, 32'h1);
       end
@@ -2506,11 +2597,22 @@
         reg_read(unmapped[i], data, int'(RESP_SLVERR));
         reg_write(unmapped[i], 32'hFFFF_FFFF, int'(RESP_SLVERR));
       end
-      reg_write(ADDR_ID, 32'h0);
-      reg_check(ADDR_ID, ID_VALUE);
-      reg_write(ADDR_LANE_STATUS, 32'h0);
-      reg_check(ADDR_LANE_STATUS, 32'h0000_00FF);
-      reg_check(ADDR_TAP_COMMAND, 32'h0);
+      // ID and LANE_STATUS refuse writes and TAP_COMMAND refuses reads, each after 2 cycles and with no effect
+      local_access(ADDR_ID, 1'b1, int'(RESP_SLVERR), 32'h0);
+      local_access(ADDR_ID, 1'b0, int'(RESP_OKAY), ID_VALUE);
+      local_access(ADDR_LANE_STATUS, 1'b1, int'(RESP_SLVERR), 32'h0);
+      local_access(ADDR_LANE_STATUS, 1'b0, int'(RESP_OKAY), 32'h0000_00FF);
+      reg_check(ADDR_LANE_ENABLE, 32'h0000_00FF);
+      local_access(ADDR_TAP_COMMAND, 1'b0, int'(RESP_SLVERR), 32'h0);
+      reg_check(ADDR_TAP_STATUS, 32'h0);
+      local_access(ADDR_TAP_COMMAND, 1'b1, int'(RESP_OKAY), tap_command(0, 7, 1'b1));
+      wait_taps_idle();
+      read_refused(refused);
+      if (refused !== 8'h00) begin
+        fail($sformatf("refused bits 0x%02h after a snapshot command", refused));
+      end
+      bank_read_set(0, 7, taps, used_words());
+      check_preset(taps);
       reg_check(lane_reg_addr(2, 4), 32'h0);
       // writes to the read-only and unused lane registers change no field
       for (int r = 2; r < 16; r++) begin
@@ -2982,10 +3084,14 @@
       off_value[k]      = '0;
       symbol_errors[k]  = 0;
       model_quadrant[k] = 0;
+      labels_checked[k] = '0;
     end
     core_assert_cycle = 0;
     sb_core_asserted();
     void'($value$plusargs("test=%s", test_name));
+    if (file_exists({source_tree(), "tests/cases/workload/meta.hex"})) begin
+      case_root = {source_tree(), "tests/cases"};
+    end
     void'($value$plusargs("cases=%s", case_root));
     if ($value$plusargs("seed=%d", seed)) begin
       void'($urandom(seed));
--- a/tb/svr_tb_pkg.sv
+++ b/tb/svr_tb_pkg.sv
@@ -6,7 +6,7 @@
   localparam logic [15:0] ADDR_LANE_STATUS = 16'h0008;
   localparam logic [15:0] ADDR_TAP_COMMAND = 16'h0010;
   localparam logic [15:0] ADDR_TAP_STATUS  = 16'h0014;
-  localparam logic [31:0] ID_VALUE         = 32'h5356_5201;
+  localparam logic [31:0] ID_VALUE         = 32'h5356_5202;
 
   localparam int LREG_CONTROL = 0;
   localparam int LREG_STEP    = 1;
@@ -31,6 +31,12 @@
     return (32'(snapshot) << 8) | (32'(set & 7) << 3) | 32'(lane & 7);
   endfunction
 
+  // FEC LABELS
+  // Bit 1 of a rail is set for a positive level and bit 0 for an outer level: -3 01, -1 00, +1 10, +3 11
+  function automatic int fec_level(logic [1:0] bits);
+    return bits[0] ? (bits[1] ? 3 : -3) : (bits[1] ? 1 : -1);
+  endfunction
+
   // DECISION QUARTER TURNS
   // One quarter turn maps (I, Q) to (-Q, I); negating a Gray-coded level inverts bit 1 only.
   function automatic logic [3:0] quarter_turn(logic [3:0] symbol);
