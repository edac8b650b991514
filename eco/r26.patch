diff -u a/model/check_model.py b/model/check_model.py
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -7,6 +7,7 @@
 import tempfile
 
 import aligner
+import encoder_reset
 import frames
 import gen_cases
 import lanes
@@ -23,6 +24,7 @@
 CRC32C_REFLECTED_CHECK = 0xE3069283
 IDLE_CRC = 0x01052C68
 ENCODER_TRIALS = 12
+RESET_CHANNELS = (24, 21)
 ALIGN_SAMPLES = 40
 USABLE_SKEW = 40
 SKEW_PATTERN = (0, 32, 5, 17, 9, 28, 3, 21)
@@ -68,6 +70,76 @@
     return "%d messages" % len(messages)
 
 
+# Encoder soft reset
+
+def packed_syndromes(pair_words):
+    packed = 0
+    for half, codeword in enumerate(rs544.split_pair(pair_words)):
+        for j, value in enumerate(rs544.syndromes(codeword)):
+            packed |= value << (encoder_reset.SYNDROME_BITS * half + rs544.SYMBOL_BITS * j)
+    return packed
+
+
+def reset_sweep(console, payload, sent, marker):
+    """Accepted slots for every assertion cycle, and the cycles at which one differs from the slot sent."""
+    accepted_by_cycle = []
+    failing = []
+    for cycle in range(lanes.METAFRAME_WORDS):
+        output = encoder_reset.encoder_output(payload, cycle, marker)
+        accepted = console.accepted_slots(encoder_reset.sent_payload(output))
+        accepted_by_cycle.append(set(accepted))
+        if any(words != sent[slot] for slot, words in accepted.items()):
+            failing.append(cycle)
+    return accepted_by_cycle, failing
+
+
+def check_encoder_reset():
+    expect(encoder_reset.MARKER_WORD == 1 << 159 | 1 << 149, "marker word 0x%040x" % encoder_reset.MARKER_WORD)
+    console = encoder_reset.Console()
+
+    # Table syndromes against c(a^j)
+    generator = random.Random(68)
+    trial_pairs = [[generator.getrandbits(rs544.WORD_BITS) for _ in range(lanes.PAIR_OUTPUT_WORDS)]]
+    whole = rs544.encode_pair([generator.getrandbits(rs544.WORD_BITS) for _ in range(lanes.PAIR_DATA_WORDS)])
+    for cut in (1, 20):
+        marked = encoder_reset.encoder_output(whole, lanes.PAYLOAD_START + cut)
+        trial_pairs.append(marked[lanes.PAYLOAD_START:lanes.PAYLOAD_START + lanes.PAIR_OUTPUT_WORDS])
+    for words in trial_pairs:
+        expect(console.pair_syndromes(words) == packed_syndromes(words), "table syndromes differ from c(a^j)")
+
+    # All-zero pairs are codewords, but their slots fail the header CRC
+    zero_payload = [0] * lanes.PAYLOAD_WORDS
+    expect(console.pair_accepted(zero_payload[:lanes.PAIR_OUTPUT_WORDS]), "an all-zero pair is not accepted")
+    expect(not console.accepted_slots(zero_payload), "a metaframe of all-zero pairs has a good header")
+
+    # Pair boundaries that a slot crosses
+    crossed = sorted({pairs[-1] for pairs in encoder_reset.SLOT_PAIRS if len(pairs) == 2})
+    boundary_cycles = [lanes.PAYLOAD_START + lanes.PAIR_OUTPUT_WORDS * pair for pair in crossed]
+
+    for channels in RESET_CHANNELS:
+        sent = [gen_cases.expected_slot(channels, sample) for sample in range(encoder_reset.SLOTS)]
+        payload = lanes.encode_metaframe_payload([word for slot in sent for word in slot])
+        accepted = console.accepted_slots(payload)
+        expect(accepted == dict(enumerate(sent)), "C = %d: slots lost without a reset" % channels)
+
+        # With the marker, exactly the slots before the cut pair are kept
+        accepted_by_cycle, failing = reset_sweep(console, payload, sent, True)
+        expect(not failing, "C = %d: with the marker, resets at cycles %s pass zeroed slots" % (channels, failing))
+        for cycle, slots in enumerate(accepted_by_cycle):
+            cut = encoder_reset.cut_pair(cycle)
+            kept = {slot for slot, pairs in enumerate(encoder_reset.SLOT_PAIRS) if pairs[-1] < cut}
+            expect(slots == kept, "C = %d: reset at cycle %d keeps %d slots, %d expected"
+                   % (channels, cycle, len(slots), len(kept)))
+
+        # Zeros alone must fail at exactly the pair boundaries that slots cross
+        _, failing = reset_sweep(console, payload, sent, False)
+        expect(failing == boundary_cycles, "C = %d: without the marker, resets at cycles %s pass zeroed slots, %s "
+               "expected" % (channels, failing, boundary_cycles))
+    return "C = %s, %d cycles safe with the marker, zeros alone pass zeroed slots at cycles %s" % (
+        " and ".join(str(channels) for channels in RESET_CHANNELS), lanes.METAFRAME_WORDS,
+        ", ".join(str(cycle) for cycle in boundary_cycles))
+
+
 # CRCs
 
 def reflect(value, bits):
@@ -397,6 +469,7 @@
 
 CHECKS = [
     ("encoder", check_encoder),
+    ("reset marker", check_encoder_reset),
     ("crc", check_crc),
     ("sizes", check_sizes),
     ("sequences", check_sequences),
diff -u a/model/encoder_reset.py b/model/encoder_reset.py
--- /dev/null
+++ b/model/encoder_reset.py
@@ -0,0 +1,143 @@
+"""Encoder output under an encoder soft reset, and the console's acceptance of pairs and slots."""
+
+import frames
+import lanes
+import rs544
+
+MARKER_SYMBOL = 0x200
+MARKER_WORD = rs544.symbols_to_word([MARKER_SYMBOL, MARKER_SYMBOL] + [0] * (rs544.WORD_SYMBOLS - 2))
+PAD_BITS = 2 * rs544.PAD_SYMBOLS * rs544.SYMBOL_BITS
+SLOTS = lanes.DATA_WORDS // frames.SLOT_WORDS
+WORD_MASK = (1 << rs544.WORD_BITS) - 1
+SYNDROME_BITS = rs544.PARITY_LENGTH * rs544.SYMBOL_BITS
+CHUNK_BITS = 8
+
+
+def encoder_output(payload, reset_cycle=None, marker=True):
+    """Encoder output words on the 2048 clk_fec cycles of a metaframe, zero on control-word cycles.
+
+    The reset's first cycle is reset_cycle, and every word from it to the end of the metaframe is
+    zero. The word before it carries the marker if it belongs to a pair: on a control-word cycle the
+    encoder sends no pair word, and the marker is not applied.
+    """
+    words = [0] * lanes.PAYLOAD_START + list(payload) + [0] * (lanes.METAFRAME_WORDS - lanes.DIAGNOSTIC_WORD)
+    if reset_cycle is not None:
+        words[reset_cycle:] = [0] * (lanes.METAFRAME_WORDS - reset_cycle)
+        last = reset_cycle - 1
+        if marker and lanes.PAYLOAD_START <= last < lanes.DIAGNOSTIC_WORD:
+            words[last] ^= MARKER_WORD
+    return words
+
+
+def cut_pair(reset_cycle):
+    """The first pair that does not arrive whole when the reset's first cycle is reset_cycle."""
+    last = reset_cycle - 1
+    if last < lanes.PAYLOAD_START:
+        return 0
+    return min((last - lanes.PAYLOAD_START) // lanes.PAIR_OUTPUT_WORDS, lanes.PAIRS_PER_METAFRAME)
+
+
+def sent_payload(output):
+    return output[lanes.PAYLOAD_START:lanes.DIAGNOSTIC_WORD]
+
+
+def pair_data(pair_words):
+    """The 64 data words of a pair, from its 68 output words."""
+    return [((pair_words[i] << PAD_BITS) | (pair_words[i + 1] >> (rs544.WORD_BITS - PAD_BITS))) & WORD_MASK
+            for i in range(lanes.PAIR_DATA_WORDS)]
+
+
+def header_good(word):
+    header = word >> (rs544.WORD_BITS - frames.HEADER_BITS)
+    return frames.crc16(header >> 16, 48) == header & 0xFFFF
+
+
+def slot_pairs(slot):
+    first = frames.SLOT_WORDS * slot
+    return tuple(range(first // lanes.PAIR_DATA_WORDS, (first + frames.SLOT_WORDS - 1) // lanes.PAIR_DATA_WORDS + 1))
+
+
+SLOT_PAIRS = [slot_pairs(slot) for slot in range(SLOTS)]
+
+
+class Console:
+    """Pair and slot acceptance by the console, over the payload of one metaframe.
+
+    The syndromes are linear in the bits of a pair, so we keep one table per byte of every output
+    word position and add up table entries. A's 30 syndromes are packed into the low 300 bits and B's
+    above them.
+    """
+
+    def __init__(self):
+        self.tables = []
+        for t in range(rs544.PAIR_OUTPUT_WORDS):
+            basis = [self.bit_syndromes(t, bit) for bit in range(rs544.WORD_BITS)]
+            chunks = []
+            for low in range(0, rs544.WORD_BITS, CHUNK_BITS):
+                table = [0] * (1 << CHUNK_BITS)
+                for value in range(1, 1 << CHUNK_BITS):
+                    lowest = (value & -value).bit_length() - 1
+                    table[value] = table[value & (value - 1)] ^ basis[low + lowest]
+                chunks.append(table)
+            self.tables.append(chunks)
+        self.word_cache = {}
+        self.pair_cache = {}
+        self.header_cache = {}
+
+    @staticmethod
+    def bit_syndromes(t, bit):
+        """Packed syndromes of a pair whose only set bit is `bit` of output word t."""
+        symbol = rs544.WORD_SYMBOLS - 1 - bit // rs544.SYMBOL_BITS
+        position = rs544.WORD_SYMBOLS * t + symbol
+        exponent = rs544.CODE_LENGTH - 1 - position // 2
+        value = 1 << (bit % rs544.SYMBOL_BITS)
+        packed = 0
+        for j in range(rs544.PARITY_LENGTH):
+            packed |= rs544.gf_multiply(value, rs544.alpha_power(j * exponent)) << (rs544.SYMBOL_BITS * j)
+        return packed << (SYNDROME_BITS * (position % 2))
+
+    def word_syndromes(self, t, word):
+        key = (t, word)
+        if key not in self.word_cache:
+            packed = 0
+            for chunk, table in enumerate(self.tables[t]):
+                packed ^= table[(word >> (CHUNK_BITS * chunk)) & ((1 << CHUNK_BITS) - 1)]
+            self.word_cache[key] = packed
+        return self.word_cache[key]
+
+    def pair_syndromes(self, pair_words):
+        packed = 0
+        for t, word in enumerate(pair_words):
+            if word:
+                packed ^= self.word_syndromes(t, word)
+        return packed
+
+    def pair_accepted(self, pair_words):
+        return self.received_pair(pair_words) is not None
+
+    def received_pair(self, pair_words):
+        """The pair's data words if the console accepts the pair, None if it does not."""
+        key = tuple(pair_words)
+        if key not in self.pair_cache:
+            pad = pair_words[0] >> (rs544.WORD_BITS - PAD_BITS)
+            good = pad == 0 and self.pair_syndromes(pair_words) == 0
+            self.pair_cache[key] = pair_data(pair_words) if good else None
+        return self.pair_cache[key]
+
+    def accepted_slots(self, payload):
+        """Slot number to its 15 words, for every slot that the console accepts."""
+        received = [self.received_pair(payload[lanes.PAIR_OUTPUT_WORDS * p:lanes.PAIR_OUTPUT_WORDS * (p + 1)])
+                    for p in range(lanes.PAIRS_PER_METAFRAME)]
+        data = []
+        for words in received:
+            data += [None] * lanes.PAIR_DATA_WORDS if words is None else words
+        slots = {}
+        for slot, pairs in enumerate(SLOT_PAIRS):
+            if any(received[p] is None for p in pairs):
+                continue
+            words = data[frames.SLOT_WORDS * slot:frames.SLOT_WORDS * (slot + 1)]
+            if words[0] not in self.header_cache:
+                self.header_cache[words[0]] = header_good(words[0])
+            if self.header_cache[words[0]]:
+                slots[slot] = words
+        return slots
diff -u a/rtl/clk_rst.sv b/rtl/clk_rst.sv
--- a/rtl/clk_rst.sv
+++ b/rtl/clk_rst.sv
@@ -31,6 +31,7 @@
   output logic        gclk_smp,
   output logic        smp_reset,
   output logic        enc_reset,
+  output logic        enc_reset_next,
   output logic        lane_reset,
 
   // Timebase
@@ -267,6 +268,8 @@
     enc_reset <= enc_request;
   end
 
+  assign enc_reset_next = enc_request;
+
   always_ff @(posedge gclk_fec_lane) begin
     lane_reset <= lane_request;
   end
diff -u a/rtl/royston_ser.sv b/rtl/royston_ser.sv
--- a/rtl/royston_ser.sv
+++ b/rtl/royston_ser.sv
@@ -36,6 +36,7 @@
   logic         gclk_smp;
   logic         smp_reset;
   logic         enc_reset;
+  logic         enc_reset_next;
   logic         lane_reset;
 
   // Timebase and run state
@@ -132,6 +133,7 @@
     .gclk_smp          (gclk_smp),
     .smp_reset         (smp_reset),
     .enc_reset         (enc_reset),
+    .enc_reset_next    (enc_reset_next),
     .lane_reset        (lane_reset),
     .mf_cycle          (mf_cycle),
     .slot_phase        (slot_phase),
@@ -230,15 +232,16 @@
 
   // The pair's output register is also the striping register of the five lanes.
   rs_encoder_pair u_rs_encoder_pair (
-    .clk       (gclk_fec_enc),
-    .reset     (enc_reset),
-    .in_valid  (read_valid),
-    .in_first  (read_first),
-    .in_last   (read_last),
-    .in_data   (fifo_word),
-    .out_valid (),
-    .out_first (),
-    .out_data  (encoder_word)
+    .clk        (gclk_fec_enc),
+    .reset      (enc_reset),
+    .reset_next (enc_reset_next),
+    .in_valid   (read_valid),
+    .in_first   (read_first),
+    .in_last    (read_last),
+    .in_data    (fifo_word),
+    .out_valid  (),
+    .out_first  (),
+    .out_data   (encoder_word)
   );
 
   // Lane branch
diff -u a/rtl/rs_encoder_pair.sv b/rtl/rs_encoder_pair.sv
--- a/rtl/rs_encoder_pair.sv
+++ b/rtl/rs_encoder_pair.sv
@@ -5,10 +5,15 @@
 // input word t-1, then the first twelve symbols of input word t, and leaves two cycles after
 // input word t. The four words that follow the 64th carry the rest of the data and the 60
 // parity symbols (A p0, B p0, A p1, ...) with no gap, so the next pair may start its input
-// four idle cycles after the last word of the previous one.
+// four idle cycles after the last word of the previous one. If the last word that leaves before
+// a reset belongs to a pair, bit 9 of its symbols 0 and 1 is inverted, one symbol in each
+// codeword, so the pair in flight always fails its syndromes. Without it, a reset that lands
+// exactly on a pair boundary leaves a whole pair followed by all-zero pairs, which are valid
+// codewords.
 module rs_encoder_pair (
   input  logic         clk,
   input  logic         reset,
+  input  logic         reset_next,
   input  logic         in_valid,
   input  logic         in_first,
   input  logic         in_last,
@@ -29,6 +34,8 @@
   logic [599:0] parity;
   logic [39:0]  carry;
   logic [3:0]   parity_word;
+  logic [159:0] next_word;
+  logic         reset_marker;
 
   // Input register
   always_ff @(posedge clk) begin
@@ -91,6 +98,24 @@
   end
 
   // Output word, zero while not valid
+  always_comb begin
+    if (word_valid)
+      next_word = {word_first ? 40'd0 : carry, word[159:40]};
+    else if (parity_word[0])
+      next_word = {carry, parity[599:480]};
+    else if (parity_word[1])
+      next_word = parity[479:320];
+    else if (parity_word[2])
+      next_word = parity[319:160];
+    else if (parity_word[3])
+      next_word = parity[159:0];
+    else
+      next_word = '0;
+  end
+
+  // Reset marker, only on a word of a pair, so that idle words stay zero
+  assign reset_marker = reset_next & ~reset & (word_valid | (|parity_word));
+
   always_ff @(posedge clk) begin
     if (reset) begin
       out_valid <= 1'b0;
@@ -99,18 +124,7 @@
     end else begin
       out_valid <= word_valid | (|parity_word);
       out_first <= word_first;
-      if (word_valid)
-        out_data <= {word_first ? 40'd0 : carry, word[159:40]};
-      else if (parity_word[0])
-        out_data <= {carry, parity[599:480]};
-      else if (parity_word[1])
-        out_data <= parity[479:320];
-      else if (parity_word[2])
-        out_data <= parity[319:160];
-      else if (parity_word[3])
-        out_data <= parity[159:0];
-      else
-        out_data <= '0;
+      out_data <= next_word ^ {reset_marker, 9'd0, reset_marker, 149'd0};
     end
   end
 
diff -u a/tb/royston_ser_tb.sv b/tb/royston_ser_tb.sv
--- a/tb/royston_ser_tb.sv
+++ b/tb/royston_ser_tb.sv
@@ -461,10 +461,10 @@
     #(1.0);
   endtask
 
-  // A write that ends 8.5 clk_lane cycles before lane word 0 of the metaframe at the boundary edge.
-  // pclk is asynchronous, so we move its phase to put the write's last edge there.
+  // A write whose last pclk edge comes ahead clk_lane cycles before the given lane edge. pclk is
+  // asynchronous, so we move its phase to put that edge there.
   task automatic write_before_boundary(input logic [11:0] address, input logic [31:0] data,
-                                       input longint boundary);
+                                       input longint boundary, input real ahead = 8.5);
     realtime edge_time;
     realtime period;
     realtime setup;
@@ -472,7 +472,7 @@
     edge_time = $realtime;
     @(posedge clk_lane);
     period = $realtime - edge_time;
-    setup = edge_time + (64.0 - 8.5) * period - 2.0 * u_clocks.pclk_period_ns;
+    setup = edge_time + (64.0 - ahead) * period - 2.0 * u_clocks.pclk_period_ns;
     u_clocks.place_pclk_edge(setup);
     #(setup - 0.5 * u_clocks.pclk_period_ns - $realtime);
     write_register(address, data);
@@ -931,6 +931,9 @@
     longint base;
     longint boundary;
     int epoch;
+    real sweep_ahead [0:7];
+    int sweep_pair [0:7];
+    int pair;
 
     set_skew(32, 1);
     startup(0);
@@ -1016,6 +1019,34 @@
     lane_cycles(32 * 20);
     sample_counter("FRAMES_SENT", REG_FRAMES_SENT, COUNT_FRAMES, 0, base);
 
+    // Encoder reset sweep around word 0 of a pair, one point per metaframe. A write that sets the bit
+    // 7.5 or 8.5 cycles ahead of word 0 puts the first reset cycle on it. The bit is cleared ahead of
+    // word 0 of the pair two later, at the same offsets in reverse order, so the next metaframe
+    // carries codewords again.
+    $display("[%0.3f ns] encoder soft reset sweep", $realtime);
+    sweep_ahead = '{11.5, 10.5, 9.5, 8.5, 7.5, 6.5, 5.5, 4.5};
+    sweep_pair = '{15, 4, 8, 12, 17, 21, 25, 1};
+    allow_gap = 1;
+    boundary = next_boundary(64) - METAFRAME_EDGES;
+    if (lane_edge + 200 > boundary + 2 * (6 + PAIR_WORDS * sweep_pair[0]))
+      boundary += METAFRAME_EDGES;
+    foreach (sweep_pair[i]) begin
+      pair = sweep_pair[i];
+      encoder_reset_edge.push_back(boundary);
+      encoder_reset_first_pair.push_back(pair - 1);
+      encoder_reset_last_pair.push_back(pair);
+      write_before_boundary(REG_SOFT_RESET, 32'h2, boundary + 2 * (6 + PAIR_WORDS * pair), sweep_ahead[i]);
+      write_before_boundary(REG_SOFT_RESET, 32'h0, boundary + 2 * (6 + PAIR_WORDS * (pair + 2)),
+                            sweep_ahead[7 - i]);
+      boundary += METAFRAME_EDGES;
+    end
+    base = lane_edge;
+    wait_status(32'h00000400, 32'h0);
+    sample_counter("FRAMES_SENT", REG_FRAMES_SENT, COUNT_FRAMES, 0, base);
+    wait_edge(boundary - 8);
+    go_strict(8'h00, 8'h00);
+    lane_cycles(32 * 20);
+
     // Lane soft reset, with zeros and then reseeded metaframes. It is cleared at the latest time from
     // which the lanes still resume with the next metaframe.
     $display("[%0.3f ns] lane soft reset in mid-traffic", $realtime);
@@ -1083,8 +1114,10 @@
     expect_counter("REALIGNS", REG_REALIGNS, 32'h1);
     stop_digitizer();
     wait_processed(lane_edge + 32 * 12);
-    if (bad_pairs > 1 || zero_pairs == 0)
+    if (bad_pairs - encoder_resets_checked > 1 || zero_pairs == 0)
       fail($sformatf("encoder reset: %0d pairs fail their syndromes, %0d all-zero pairs", bad_pairs, zero_pairs));
+    if (encoder_resets_checked != $size(sweep_pair) || encoder_reset_edge.size() != 0)
+      fail($sformatf("encoder reset sweep: %0d of %0d points checked", encoder_resets_checked, $size(sweep_pair)));
     if (epoch_first_index[epoch] != 0 || epoch_frames_intact[epoch] != epoch_samples_offered[epoch])
       fail($sformatf("after rst_n: first frame %0d, %0d of %0d samples intact", epoch_first_index[epoch],
                      epoch_frames_intact[epoch], epoch_samples_offered[epoch]));
diff -u a/tb/royston_tb_lane_checker.sv b/tb/royston_tb_lane_checker.sv
--- a/tb/royston_tb_lane_checker.sv
+++ b/tb/royston_tb_lane_checker.sv
@@ -61,6 +61,15 @@
   logic [159:0] pair_words [0:PAIR_WORDS-1];
   logic [159:0] data_words [0:PAIRS_PER_METAFRAME * 64 - 1];
   bit pair_ok [0:PAIRS_PER_METAFRAME-1];
+  bit pair_checked [0:PAIRS_PER_METAFRAME-1];
+  bit pair_zero [0:PAIRS_PER_METAFRAME-1];
+  bit pair_good_a [0:PAIRS_PER_METAFRAME-1];
+  bit pair_good_b [0:PAIRS_PER_METAFRAME-1];
+  bit pair_excused [0:PAIRS_PER_METAFRAME-1];
+  logic [39:0] pair_pad [0:PAIRS_PER_METAFRAME-1];
+  int pair_syndrome_a [0:PAIRS_PER_METAFRAME-1];
+  int pair_syndrome_b [0:PAIRS_PER_METAFRAME-1];
+  int pair_tail_word [0:PAIRS_PER_METAFRAME-1];
   logic [11:0] values [0:GROUPS-1][0:23];
 
   initial begin
@@ -392,16 +401,27 @@
     for (int p = 0; p < pair_count; p++) begin
       pair_end = 6 + PAIR_WORDS * p + PAIR_WORDS;
       pair_ok[p] = 0;
+      pair_checked[p] = 0;
+      pair_zero[p] = 0;
+      pair_excused[p] = 0;
       if (pair_end <= valid_words) begin
         for (int t = 0; t < pair_length; t++)
           for (int l = 0; l < lane_count; l++)
             pair_words[t][32 * l +: 32] = plain[l][6 + PAIR_WORDS * p + t];
-        pair_ok[p] = check_pair(p, start);
+        pair_ok[p] = check_pair(p);
+        pair_checked[p] = 1;
         for (int d = 0; d < pair_data_words; d++)
           data_words[64 * p + d] = {pair_words[d][119:0], pair_words[d + 1][159:120]};
       end
     end
 
+    check_zero_pairs(valid_words, start);
+
+    for (int p = 0; p < pair_count; p++)
+      if (pair_checked[p] && !pair_ok[p] && !pair_excused[p] && !period_bad_pairs)
+        fail($sformatf("pair %0d of the metaframe at edge %0d: pad 0x%010h, syndromes A0 0x%03h B0 0x%03h", p,
+                       start, pair_pad[p], pair_syndrome_a[p], pair_syndrome_b[p]));
+
     frames_before = frames_seen;
     fills_before = fill_slots_seen;
     for (int k = 0; k < slot_count; k++) begin
@@ -425,7 +445,7 @@
   endtask
 
   // Pad symbols and the 30 syndromes of both codewords
-  function automatic bit check_pair(input int pair, input longint start);
+  function automatic bit check_pair(input int pair);
     int syndrome_a [0:29];
     int syndrome_b [0:29];
     int symbol;
@@ -447,23 +467,102 @@
         end
       end
 
-    good = 1;
     if (pair_words[0] == '0 && pair_words[PAIR_WORDS - 1] == '0)
       zero_pairs++;
-    for (int j = 0; j < parity_count; j++)
-      if (syndrome_a[j] != 0 || syndrome_b[j] != 0)
-        good = 0;
-    if (pair_words[0][159:120] != 40'h0)
-      good = 0;
-    if (!good) begin
+    pair_good_a[pair] = 1;
+    pair_good_b[pair] = 1;
+    for (int j = 0; j < parity_count; j++) begin
+      if (syndrome_a[j] != 0)
+        pair_good_a[pair] = 0;
+      if (syndrome_b[j] != 0)
+        pair_good_b[pair] = 0;
+    end
+    pair_pad[pair] = pair_words[0][159:120];
+    pair_syndrome_a[pair] = syndrome_a[0];
+    pair_syndrome_b[pair] = syndrome_b[0];
+
+    // Last word that is not zero
+    pair_tail_word[pair] = -1;
+    pair_zero[pair] = 1;
+    for (int t = pair_length - 1; t >= 0 && pair_zero[pair]; t--)
+      if (pair_words[t] != '0) begin
+        pair_tail_word[pair] = t;
+        pair_zero[pair] = 0;
+      end
+
+    good = pair_good_a[pair] && pair_good_b[pair] && pair_pad[pair] == 40'h0;
+    if (!good)
       bad_pairs++;
-      if (!period_bad_pairs)
-        fail($sformatf("pair %0d of the metaframe at edge %0d: pad 0x%010h, syndromes A0 0x%03h B0 0x%03h",
-                       pair, start, pair_words[0][159:120], syndrome_a[0], syndrome_b[0]));
-    end
     return good;
   endfunction
 
+  // An all-zero pair is a valid codeword, and every pair holds a header or fill in operation, so a
+  // zero pair comes only from an encoder reset. A slot that runs into one from a whole pair would
+  // keep a good header over zeroed samples.
+  task automatic check_zero_pairs(input int valid_words, input longint start);
+    int entry;
+    int hit;
+
+    for (int p = 1; p < pair_count; p++)
+      if (pair_checked[p] && pair_zero[p] && pair_ok[p - 1] && !pair_zero[p - 1] && (64 * p) % 15 != 0)
+        fail($sformatf("pair %0d of the metaframe at edge %0d is all zero after whole pair %0d, so slot %0d across them keeps its header",
+                       p, start, p - 1, (64 * p) / 15));
+
+    // Encoder reset placed by the test
+    entry = -1;
+    foreach (encoder_reset_edge[i])
+      if (encoder_reset_edge[i] == start)
+        entry = i;
+    if (entry < 0)
+      return;
+    encoder_resets_checked++;
+    if (valid_words != METAFRAME_WORDS) begin
+      fail($sformatf("the metaframe at edge %0d with an encoder reset is cut at word %0d", start, valid_words));
+      return;
+    end
+
+    // Whole pairs, then the pair that the reset cuts, then zero pairs
+    hit = -1;
+    for (int p = 0; p < pair_count && hit < 0; p++)
+      if (!pair_ok[p] || pair_zero[p])
+        hit = p;
+    if (hit < 0) begin
+      fail($sformatf("the encoder reset in the metaframe at edge %0d leaves every pair whole", start));
+    end else begin
+      if (pair_zero[hit])
+        $display("encoder reset in the metaframe at edge %0d: pair %0d is all zero", start, hit);
+      else
+        $display("encoder reset in the metaframe at edge %0d: pair %0d ends after word %0d", start, hit,
+                 pair_tail_word[hit]);
+      if (hit < encoder_reset_first_pair[entry] || hit > encoder_reset_last_pair[entry])
+        fail($sformatf("the encoder reset in the metaframe at edge %0d first hits pair %0d, expected pair %0d to %0d",
+                       start, hit, encoder_reset_first_pair[entry], encoder_reset_last_pair[entry]));
+      if (pair_zero[hit]) begin
+        fail($sformatf("pair %0d of the metaframe at edge %0d, the first after the encoder reset, is all zero and passes its syndromes",
+                       hit, start));
+      end else begin
+        if (pair_good_a[hit])
+          fail($sformatf("pair %0d of the metaframe at edge %0d, the first after the encoder reset, passes in codeword A",
+                         hit, start));
+        if (pair_good_b[hit])
+          fail($sformatf("pair %0d of the metaframe at edge %0d, the first after the encoder reset, passes in codeword B",
+                         hit, start));
+        pair_excused[hit] = 1;
+      end
+      for (int p = hit + 1; p < pair_count; p++) begin
+        if (!pair_zero[p]) begin
+          fail($sformatf("pair %0d of the metaframe at edge %0d is not zero after the encoder reset", p, start));
+          break;
+        end
+        pair_ok[p] = 0;
+        pair_excused[p] = 1;
+      end
+    end
+    encoder_reset_edge.delete(entry);
+    encoder_reset_first_pair.delete(entry);
+    encoder_reset_last_pair.delete(entry);
+  endtask
+
   // A slot holds a frame with a good header CRC, or 75 fill units
   task automatic check_slot(input logic [2399:0] slot, input longint slot_time, input longint slot_edge,
                             input string where);
@@ -638,6 +737,10 @@
       missing_seen[g] = 0;
       discard_flags_seen[g] = 0;
     end
+    encoder_reset_edge.delete();
+    encoder_reset_first_pair.delete();
+    encoder_reset_last_pair.delete();
+    encoder_resets_checked = 0;
     slot_log_edge.delete();
     slot_log_kind.delete();
     slot_log_missing.delete();
diff -u a/tb/royston_tb_pkg.sv b/tb/royston_tb_pkg.sv
--- a/tb/royston_tb_pkg.sv
+++ b/tb/royston_tb_pkg.sv
@@ -75,6 +75,12 @@
   bit timebase_restart_request = 0;
   longint lane_reseed_edge = -1;
 
+  // Encoder resets placed by the test: the metaframe and the pairs that the reset may cut first
+  longint encoder_reset_edge [$];
+  int encoder_reset_first_pair [$];
+  int encoder_reset_last_pair [$];
+  int encoder_resets_checked = 0;
+
   // Results
   int error_count = 0;
   int frames_seen = 0;
diff -u a/tests/unit/rs_encoder_tb.sv b/tests/unit/rs_encoder_tb.sv
--- a/tests/unit/rs_encoder_tb.sv
+++ b/tests/unit/rs_encoder_tb.sv
@@ -17,15 +17,16 @@
   logic [159:0] out_data;
 
   rs_encoder_pair dut (
-    .clk       (clk),
-    .reset     (reset),
-    .in_valid  (in_valid),
-    .in_first  (in_first),
-    .in_last   (in_last),
-    .in_data   (in_data),
-    .out_valid (out_valid),
-    .out_first (out_first),
-    .out_data  (out_data)
+    .clk        (clk),
+    .reset      (reset),
+    .reset_next (1'b0),
+    .in_valid   (in_valid),
+    .in_first   (in_first),
+    .in_last    (in_last),
+    .in_data    (in_data),
+    .out_valid  (out_valid),
+    .out_first  (out_first),
+    .out_data   (out_data)
   );
 
   always #5 clk = ~clk;
