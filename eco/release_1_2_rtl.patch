diff --git a/model/mxu_model.py b/model/mxu_model.py
index 4a10f9a..c8f73d7 100644
--- a/model/mxu_model.py
+++ b/model/mxu_model.py
@@ -24,6 +24,8 @@ ADDR_GROUPS = 0x04
 ADDR_COMMANDS = 0x05
 
 ERROR_RESERVED = 0x1
+ERROR_EMPTY_DRAIN = 0x2
+EMPTY_DRAIN_REVISION = 1    # first metal revision with ERROR.empty_drain
 
 
 class UndefinedBank(Exception):
@@ -202,6 +204,7 @@ class Mxu:
         self.drain_out = deque()
         self.c = [[0] * self.columns for _ in range(ROWS)]
         self.error = 0
+        self.computed = False       # a COMPUTE taken since reset or the last DRAIN
         self.groups = 0
         self.commands = 0
         # Bank contents are kept by the macros but not guaranteed.
@@ -313,9 +316,15 @@ class Mxu:
             for offset, beat in enumerate(beats):
                 self.b_bank[(command.base + offset) % GROUPS] = b_rows(beat, self.columns)
         elif command.kind == COMPUTE:
+            self.computed = True
             for offset in range(command.count):
                 self._group((command.base + offset) % GROUPS, (command.b_base + offset) % GROUPS, command.bank)
         elif command.kind == DRAIN:
+            # The compute engine runs COMPUTE and DRAIN in command order, so
+            # this is the order in which it takes them.
+            if not self.computed and self.metal_revision >= EMPTY_DRAIN_REVISION:
+                self.error |= ERROR_EMPTY_DRAIN
+            self.computed = False
             for beat in self._drain_order():
                 self.drain_out.append(beat)
             self.c = [[0] * self.columns for _ in range(ROWS)]
diff --git a/model/test_mxu_model.py b/model/test_mxu_model.py
index 9e183cc..5798cc9 100644
--- a/model/test_mxu_model.py
+++ b/model/test_mxu_model.py
@@ -321,6 +321,118 @@ def test_register_map():
         assert model.read_register(address) == 0
 
 
+# EMPTY DRAIN
+
+def drained(model):
+    model.command(mxu.encode(DRAIN))
+    for _ in range(2 * COLUMNS):
+        model.take_drain_beat()
+
+
+def error(model):
+    return model.read_register(mxu.ADDR_ERROR)
+
+
+def computed_model(seed=61):
+    rng = random.Random(seed)
+    model = mxu.Mxu(metal_revision=1)
+    run_block(model, sparse_a(rng, 2), dense_b(rng, 2), 2)
+    return model
+
+
+def test_drain_after_reset_sets_empty_drain():
+    model = mxu.Mxu(metal_revision=1)
+    drained(model)
+    assert error(model) == mxu.ERROR_EMPTY_DRAIN
+
+
+def test_drain_after_drain_sets_empty_drain():
+    model = computed_model()
+    drained(model)
+    assert error(model) == 0
+    drained(model)
+    assert error(model) == mxu.ERROR_EMPTY_DRAIN
+
+
+def test_drain_behind_queued_compute_does_not_set():
+    model = computed_model()
+    drained(model)
+    model.command(mxu.encode(LOAD_A, bank=1, count=2))
+    model.command(mxu.encode(COMPUTE, bank=1, count=2))
+    model.command(mxu.encode(DRAIN))
+    assert model.drain_offered() == 0
+    assert error(model) == 0
+    model.load(0)
+    model.load(0)
+    assert model.drain_offered() == 2 * COLUMNS
+    assert error(model) == 0
+
+
+def test_drain_behind_queued_drain_sets_when_taken():
+    model = computed_model()
+    model.command(mxu.encode(LOAD_A, bank=0, count=1))
+    model.command(mxu.encode(COMPUTE, bank=0, count=1))
+    model.command(mxu.encode(DRAIN))
+    model.command(mxu.encode(DRAIN))
+    assert error(model) == 0
+    model.load(0)
+    assert error(model) == mxu.ERROR_EMPTY_DRAIN
+
+
+def test_loads_and_dropped_commands_are_no_compute():
+    model = computed_model()
+    drained(model)
+    model.command(mxu.encode(LOAD_B, count=1))
+    model.load(0)
+    model.command(0xF << 60)
+    assert error(model) == mxu.ERROR_RESERVED
+    drained(model)
+    assert error(model) == mxu.ERROR_RESERVED | mxu.ERROR_EMPTY_DRAIN
+
+
+@pytest.mark.parametrize("value, left", [
+    (0x0, 0x3), (0xFFFF_FFFC, 0x3), (0x1, 0x2), (0x2, 0x1), (0x3, 0x0), (MASK32, 0x0),
+])
+def test_error_bits_clear_alone(value, left):
+    model = mxu.Mxu(metal_revision=1)
+    model.command(0)
+    drained(model)
+    assert error(model) == 0x3
+    for address in (mxu.ADDR_SCRATCH, mxu.ADDR_STATUS, mxu.ADDR_GROUPS, mxu.ADDR_COMMANDS):
+        model.write_register(address, MASK32)
+    assert error(model) == 0x3
+    model.write_register(mxu.ADDR_ERROR, value)
+    assert error(model) == left
+
+
+def test_compute_reset_clears_empty_drain_and_compute_record():
+    model = computed_model()
+    drained(model)
+    drained(model)
+    model.command(mxu.encode(COMPUTE, count=1))
+    assert error(model) == mxu.ERROR_EMPTY_DRAIN
+    model.reset_compute()
+    assert error(model) == 0
+    drained(model)
+    assert error(model) == mxu.ERROR_EMPTY_DRAIN
+
+
+def test_register_reset_keeps_empty_drain():
+    model = mxu.Mxu(metal_revision=1)
+    drained(model)
+    model.reset_register()
+    assert error(model) == mxu.ERROR_EMPTY_DRAIN
+
+
+def test_no_empty_drain_at_revision_0():
+    model = mxu.Mxu(metal_revision=0)
+    drained(model)
+    drained(model)
+    assert error(model) == 0
+    model.write_register(mxu.ADDR_ERROR, 0x2)
+    assert error(model) == 0
+
+
 # RELEASE PACKAGE
 
 PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "mxu_release_pkg.sv"
@@ -340,6 +452,14 @@ def test_revision_from_rtl_package():
     assert mxu.Mxu(metal_revision=0).read_register(mxu.ADDR_ID) == 0x4D58_0010
 
 
+def test_release_revision_and_id():
+    assert mxu.METAL_REVISION == 1
+    model = mxu.Mxu()
+    assert model.read_register(mxu.ADDR_ID) == 0x4D58_0110
+    drained(model)
+    assert error(model) == mxu.ERROR_EMPTY_DRAIN
+
+
 @pytest.mark.parametrize("literal, value", [
     ("8'h01", 0x01), ("8'hA5", 0xA5), ("8'hff", 0xFF), ("8'd200", 200), ("8'b1000_0001", 0x81),
 ])
diff --git a/rtl/mxu_cmd.sv b/rtl/mxu_cmd.sv
index 2e0cf1e..4de0136 100644
--- a/rtl/mxu_cmd.sv
+++ b/rtl/mxu_cmd.sv
@@ -284,17 +284,32 @@ module mxu_cmd (
 
   // ERROR AND COMMANDS
   logic        reserved_q;
+  logic        empty_drain_q;
+  logic        computed_q;      // a COMPUTE was taken since reset or the last DRAIN
   logic [31:0] commands_q;
   logic        error_clear;
-
-  assign error_clear = creg_write && (creg_addr == ADDR_ERROR) && creg_wdata[0];
-
+  logic        empty_clear;
+  logic        compute_start;
+  logic        drain_start;
+
+  assign error_clear   = creg_write && (creg_addr == ADDR_ERROR) && creg_wdata[0];
+  assign empty_clear   = creg_write && (creg_addr == ADDR_ERROR) && creg_wdata[1];
+  assign compute_start = compute_leaves && !compute_next_drain;
+  assign drain_start   = compute_leaves && compute_next_drain;
+
+  // The engine takes a command only after the one before it has decided
+  // its last slot, and every COMPUTE issues at least one group, so a DRAIN
+  // that finds computed_q clear drains accumulators that no group updated.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      reserved_q <= 1'b0;
-      commands_q <= '0;
+      reserved_q    <= 1'b0;
+      empty_drain_q <= 1'b0;
+      computed_q    <= 1'b0;
+      commands_q    <= '0;
     end else begin
-      reserved_q <= dropped || (reserved_q && !error_clear);
+      reserved_q    <= dropped || (reserved_q && !error_clear);
+      empty_drain_q <= (drain_start && !computed_q) || (empty_drain_q && !empty_clear);
+      computed_q    <= compute_start || (computed_q && !drain_start);
       if (accept) begin
         commands_q <= commands_q + 1'b1;
       end
@@ -309,7 +324,7 @@ module mxu_cmd (
   always_comb begin
     case (creg_addr)
       ADDR_STATUS:   creg_rdata = status;
-      ADDR_ERROR:    creg_rdata = {31'd0, reserved_q};
+      ADDR_ERROR:    creg_rdata = {30'd0, empty_drain_q, reserved_q};
       ADDR_GROUPS:   creg_rdata = groups;
       ADDR_COMMANDS: creg_rdata = commands_q;
       default:       creg_rdata = '0;
diff --git a/rtl/mxu_release_pkg.sv b/rtl/mxu_release_pkg.sv
index 2d7e009..afd1c6c 100644
--- a/rtl/mxu_release_pkg.sv
+++ b/rtl/mxu_release_pkg.sv
@@ -4,6 +4,6 @@ package mxu_release_pkg;
   // Metal revision read in ID[15:8]. A metal-only fix rewires the tie cells
   // of u_regs.g_revision and must raise this value with them, so that the
   // RTL and the layout read the same ID.
-  localparam logic [7:0] METAL_REVISION = 8'h00;
+  localparam logic [7:0] METAL_REVISION = 8'h01;
 
 endpackage
diff --git a/tb/mxu_tb.sv b/tb/mxu_tb.sv
index 5f25dba..da85178 100644
--- a/tb/mxu_tb.sv
+++ b/tb/mxu_tb.sv
@@ -18,6 +18,7 @@ module mxu_tb;
   localparam int FILL_DEPTH = 5;
   localparam int SETTLE_CYCLES = 16;
   localparam int ERROR_MARGIN_CYCLES = 16;
+  localparam int RACE_OFFSETS = 16;          // DRAIN offsets swept against one ERROR access
 
   localparam bit [3:0] OP_LOAD_A = 4'd1;
   localparam bit [3:0] OP_LOAD_B = 4'd2;
@@ -117,6 +118,11 @@ module mxu_tb;
   realtime    last_reserved;                 // negative when no reserved command since rst_n
   realtime    last_clear_start;
   realtime    last_clear_ack;
+  int         empty_drain_id;                // latest DRAIN with no COMPUTE before it, -1 when none since rst_n
+  realtime    empty_drain_taken;
+  realtime    empty_drain_seen;              // first beat of that DRAIN, negative until it leaves
+  realtime    last_empty_clear_start;
+  realtime    last_empty_clear_ack;
   int         data_mode;                     // 0: random, 1: extreme values, 2: -128 and -127 only
 
   // Generator's view of the banks, kept apart from the model because it runs ahead of the port
@@ -396,6 +402,11 @@ module mxu_tb;
     drain_beat_t beat;
     int column;
     drain_groups[id] = model_groups;
+    if (!pending_compute) begin
+      empty_drain_id = id;
+      empty_drain_taken = $realtime;
+      empty_drain_seen = -1.0;
+    end
     pending_compute = 1'b0;
     for (int j = 0; j < COLUMNS; j++) begin
       column = COLUMNS - 1 - j;
@@ -491,6 +502,11 @@ module mxu_tb;
     last_reserved = -1.0;
     last_clear_start = $realtime;
     last_clear_ack = $realtime;
+    empty_drain_id = -1;
+    empty_drain_taken = -1.0;
+    empty_drain_seen = -1.0;
+    last_empty_clear_start = $realtime;
+    last_empty_clear_ack = $realtime;
     hold_due = 1'b0;
     note("compute domain in reset");
   endfunction
@@ -619,6 +635,7 @@ module mxu_tb;
     if (beat.index == 0 && !first_beat_cycle.exists(beat.drain)) begin
       first_beat_cycle[beat.drain] = cycle;
       groups_lower = drain_groups[beat.drain];
+      if (beat.drain == empty_drain_id) empty_drain_seen = $realtime;
     end
     column = COLUMNS - 1 - beat.index / 2;
     if (dr_data !== beat.data)
@@ -693,16 +710,26 @@ module mxu_tb;
   endfunction
 
   // A dropped command may take a few cycles to set ERROR, so only settled cases are judged.
+  // An empty DRAIN sets its bit when the engine takes it, which the ports bound by the DRAIN's
+  // transfer and its first beat.
   function automatic void check_error(bit [31:0] value);
     realtime margin = ERROR_MARGIN_CYCLES * period_ns;
     bit must_clear;
     bit must_set;
-    if (value[31:1] != 0) fail($sformatf("ERROR read %h, with unused bits set", value));
+    if (value[31:2] != 0) fail($sformatf("ERROR read %h, with unused bits set", value));
     if (compute_resets != snap_compute_resets || compute_reset) return;
     must_clear = last_reserved < 0.0 || last_reserved + margin < last_clear_start;
     must_set = last_reserved >= 0.0 && last_reserved > last_clear_ack && last_reserved + margin < access_start;
     if (must_clear && value[0]) fail("ERROR.reserved is set with no reserved command since it was cleared");
     if (must_set && !value[0]) fail("ERROR.reserved is clear after a reserved command was dropped");
+
+    must_clear = empty_drain_id < 0 || (empty_drain_seen >= 0.0 && empty_drain_seen < last_empty_clear_start);
+    must_set = empty_drain_id >= 0 && empty_drain_taken > last_empty_clear_ack && empty_drain_seen >= 0.0 &&
+               empty_drain_seen < access_start;
+    if (must_clear && value[1])
+      fail("ERROR.empty_drain is set with no DRAIN behind a DRAIN or rst_n since it was cleared");
+    if (must_set && !value[1])
+      fail($sformatf("ERROR.empty_drain is clear after DRAIN #%0d found no COMPUTE before it", empty_drain_id));
   endfunction
 
   function automatic void complete_access();
@@ -728,6 +755,10 @@ module mxu_tb;
             if (access_start > last_clear_start) last_clear_start = access_start;
             last_clear_ack = $realtime;
           end
+          if (access.wdata[1]) begin
+            if (access_start > last_empty_clear_start) last_empty_clear_start = access_start;
+            last_empty_clear_ack = $realtime;
+          end
         end
         default: ;
       endcase
@@ -1074,12 +1105,15 @@ module mxu_tb;
     wait_idle();
   endtask
 
-  // Accumulators left non-zero, ERROR set and the clock gates closed, for a reset to act on
+  // Accumulators left non-zero, both ERROR bits set, a COMPUTE taken since the last DRAIN and the
+  // clock gates closed, for a reset to act on. The second DRAIN sets empty_drain whatever came before.
   task automatic prepare_state();
     int bank = int'($urandom % 2);
     int a_base = random_group();
     int b_base = random_group();
     int count = 1 + int'($urandom % 3);
+    void'(send(drain_command()));
+    void'(send(drain_command()));
     void'(send(load_a_command(bank, a_base, count)));
     void'(send(load_b_command(b_base, count)));
     void'(send(compute_command(bank, a_base, b_base, count)));
@@ -1253,20 +1287,25 @@ module mxu_tb;
     check_registers();
   endtask
 
-  // ERROR must stay set across a reset that no access to it overlaps. One or two earlier writes of 1
+  // ERROR must stay set across a reset that no access to it overlaps. One or two earlier writes of 3
   // leave the bridge's toggles and write data in either state, which a stray replay would reuse.
+  // After rst_n a DRAIN that is the first compute-engine command sets empty_drain again.
   task automatic stray_write_check(int kind, int writes);
     int first_id;
-    for (int i = 0; i < writes; i++) reg_write(ADDR_ERROR, 32'd1);
+    for (int i = 0; i < writes; i++) reg_write(ADDR_ERROR, 32'd3);
     void'(send(reserved_command(random_reserved_opcode())));
+    void'(send(drain_command()));
+    void'(send(drain_command()));
     wait_idle();
     pulse_reset(kind, 0, 0, reserved_command(random_reserved_opcode()), first_id);
     wait_out_of_reset();
+    if (kind != RESET_REGISTER) void'(send(drain_command()));
+    wait_idle();
     cycles(30 * 4);
     check_first_command(first_id);
-    expect_reg(ADDR_ERROR, 32'd1);
+    expect_reg(ADDR_ERROR, 32'd3);
     expect_reg(ADDR_COMMANDS, model_commands);
-    reg_write(ADDR_ERROR, 32'd1);
+    reg_write(ADDR_ERROR, 32'd3);
   endtask
 
   // RUNS
@@ -1300,6 +1339,7 @@ module mxu_tb;
       if (fill_match[d]) latency = d;
     $display("FIGURE mults_per_cycle %0.2f", rate);
     $display("FIGURE columns %0d", id_value[7:0]);
+    $display("FIGURE id_register %0d", id_value);
     $display("FIGURE fill_latency_cycles %0d", latency);
   endtask
 
@@ -1558,7 +1598,7 @@ module mxu_tb;
     wait_idle();
     expect_reg(ADDR_COMMANDS, model_commands);
     expect_reg(ADDR_GROUPS, model_groups);
-    reg_write(ADDR_ERROR, 32'd1);
+    reg_write(ADDR_ERROR, 32'd3);
 
     // The queue holds four commands behind a load that gets no beats
     ld_hold = 1'b1;
@@ -1722,6 +1762,185 @@ module mxu_tb;
     reg_idle();
     wait_idle();
     reg_gap_pct = 0;
+
+    empty_drain_checks();
+  endtask
+
+  // EMPTY DRAIN
+  // The access starts at a fixed reg_clk phase, so the bridge acts on it in the same clk cycle each
+  // time, and the DRAIN follows it by `offset` cycles. The engine is idle and took a DRAIN last, so it
+  // takes the new DRAIN in the cycle after the transfer and sets empty_drain at the edge ending it.
+  task automatic drain_behind_access(bit we, int offset, output bit [31:0] value);
+    int id;
+    @(posedge reg_clk);
+    @(negedge clk);
+    id = reg_start(we, ADDR_ERROR, 32'd2);
+    cycles(offset);
+    void'(send(drain_command()));
+    reg_wait(id, value);
+    wait_idle();
+    if (we) reg_read(ADDR_ERROR, value);
+    reg_write(ADDR_ERROR, 32'd2);
+    expect_reg(ADDR_ERROR, 32'd0);
+  endtask
+
+  // A read and a write of ERROR are carried out in the same clk cycle after the bridge takes them.
+  // The reads place that cycle between two DRAIN offsets: the first offset whose read misses the set
+  // is the DRAIN that sets the bit at the very edge at which the write clears it.
+  task automatic empty_drain_race();
+    bit [31:0] value;
+    bit read_saw [RACE_OFFSETS];
+    bit kept [RACE_OFFSETS];
+    string read_text = "";
+    string kept_text = "";
+    int coincide = -1;
+    for (int offset = 0; offset < RACE_OFFSETS; offset++) begin
+      drain_behind_access(1'b0, offset, value);
+      read_saw[offset] = value[1];
+      drain_behind_access(1'b1, offset, value);
+      kept[offset] = value[1];
+      read_text = {read_text, read_saw[offset] ? "1" : "0"};
+      kept_text = {kept_text, kept[offset] ? "1" : "0"};
+      if (coincide < 0 && !read_saw[offset]) coincide = offset;
+    end
+    $display("empty_drain race, DRAIN offsets 0 to %0d: read saw %s, left after a write of 0x2 %s",
+             RACE_OFFSETS - 1, read_text, kept_text);
+    if (coincide <= 0) fail($sformatf("the DRAIN offsets do not straddle the cycle of a read of ERROR: %s", read_text));
+    for (int offset = coincide; offset < RACE_OFFSETS; offset++)
+      if (read_saw[offset]) fail($sformatf("a read of ERROR saw a DRAIN sent later than one it missed: %s", read_text));
+    for (int offset = 0; offset < RACE_OFFSETS; offset++) begin
+      if (offset == coincide && !kept[offset])
+        fail($sformatf("ERROR.empty_drain set and cleared in one cycle (DRAIN offset %0d) reads 0, the set must win",
+                       offset));
+      if (offset != coincide && kept[offset] == read_saw[offset])
+        fail($sformatf("ERROR.empty_drain after a write of 0x2 at DRAIN offset %0d is %b, the read there saw %b",
+                       offset, kept[offset], read_saw[offset]));
+    end
+    $display("empty_drain race: set and clear at one edge with the DRAIN at offset %0d, bit kept", coincide);
+  endtask
+
+  task automatic empty_drain_checks();
+    bit [31:0] first;
+    bit [31:0] second;
+    bit [31:0] status;
+    int first_id;
+    reg_write(ADDR_ERROR, 32'd3);
+    expect_reg(ADDR_ERROR, 32'd0);
+
+    // Behind a COMPUTE and behind a DRAIN, each sent to an idle engine
+    void'(send(compute_command(0, random_group(), random_group(), 8)));
+    wait_idle();
+    void'(send(drain_command()));
+    wait_idle();
+    reg_read(ADDR_ERROR, first);
+    void'(send(drain_command()));
+    wait_idle();
+    reg_read(ADDR_ERROR, second);
+    $display("empty_drain: DRAIN after a COMPUTE reads ERROR %h, DRAIN after that DRAIN %h", first, second);
+    if (first != 32'd0) fail($sformatf("ERROR read %h after a DRAIN behind a COMPUTE, expected 0", first));
+    if (second != 32'd2) fail($sformatf("ERROR read %h after a DRAIN behind a DRAIN, expected 2", second));
+    reg_write(ADDR_ERROR, 32'd2);
+    expect_reg(ADDR_ERROR, 32'd0);
+
+    // A DRAIN held in the queue behind a DRAIN that a full drain buffer stops sets nothing until taken
+    dr_hold = 1'b1;
+    void'(send(compute_command(1, random_group(), random_group(), 4)));
+    void'(send(drain_command()));
+    cycles(60);
+    void'(send(drain_command()));
+    cycles(8);
+    reg_read(ADDR_ERROR, first);
+    reg_read(ADDR_STATUS, status);
+    dr_hold = 1'b0;
+    wait_idle();
+    reg_read(ADDR_ERROR, second);
+    $display("empty_drain: DRAIN queued behind a held DRAIN reads ERROR %h with STATUS %h, %h once taken",
+             first, status, second);
+    if (status[6:4] != 3'd1 || !status[2] || !status[3])
+      fail($sformatf("STATUS read %h with a DRAIN queued behind a DRAIN held by the drain buffer", status));
+    if (first != 32'd0) fail($sformatf("ERROR read %h with the DRAIN still in the queue, expected 0", first));
+    if (second != 32'd2) fail($sformatf("ERROR read %h once the engine took the DRAIN, expected 2", second));
+    reg_write(ADDR_ERROR, 32'd2);
+    expect_reg(ADDR_ERROR, 32'd0);
+
+    // A COMPUTE and a DRAIN sent back to back, both held in the queue behind a held DRAIN
+    dr_hold = 1'b1;
+    void'(send(compute_command(0, random_group(), random_group(), 4)));
+    void'(send(drain_command()));
+    cycles(60);
+    void'(send(compute_command(1, random_group(), random_group(), 4)));
+    void'(send(drain_command()));
+    cycles(8);
+    reg_read(ADDR_ERROR, first);
+    reg_read(ADDR_STATUS, status);
+    dr_hold = 1'b0;
+    wait_idle();
+    reg_read(ADDR_ERROR, second);
+    $display("empty_drain: COMPUTE and DRAIN queued behind a held DRAIN read ERROR %h with STATUS %h, %h once done",
+             first, status, second);
+    if (status[6:4] != 3'd2 || !status[2] || !status[3])
+      fail($sformatf("STATUS read %h with a COMPUTE and a DRAIN queued behind a DRAIN held by the drain buffer", status));
+    if (first != 32'd0 || second != 32'd0)
+      fail($sformatf("ERROR read %h and %h for a DRAIN behind a queued COMPUTE, expected 0", first, second));
+
+    // Set and clear in one cycle
+    empty_drain_race();
+
+    // Loads and dropped commands count as no COMPUTE, and each bit clears alone
+    void'(send(load_b_command(random_group(), 2)));
+    void'(send(reserved_command(random_reserved_opcode())));
+    void'(send(drain_command()));
+    wait_idle();
+    expect_reg(ADDR_ERROR, 32'd3);
+    reg_write(ADDR_ERROR, 32'd0);
+    expect_reg(ADDR_ERROR, 32'd3);
+    reg_write(ADDR_ERROR, 32'hFFFF_FFFC);
+    for (int addr = ADDR_STATUS; addr <= ADDR_COMMANDS; addr++)
+      if (addr != ADDR_ERROR) reg_write(6'(addr), 32'hFFFF_FFFF);
+    expect_reg(ADDR_ERROR, 32'd3);
+    reg_write(ADDR_ERROR, 32'd1);
+    reg_read(ADDR_ERROR, first);
+    void'(send(reserved_command(random_reserved_opcode())));
+    wait_idle();
+    expect_reg(ADDR_ERROR, 32'd3);
+    reg_write(ADDR_ERROR, 32'd2);
+    reg_read(ADDR_ERROR, second);
+    void'(send(drain_command()));
+    wait_idle();
+    expect_reg(ADDR_ERROR, 32'd3);
+    reg_write(ADDR_ERROR, 32'd3);
+    reg_read(ADDR_ERROR, status);
+    $display("empty_drain: with both bits set, writes of 0x0 and 0xFFFFFFFC leave 3, 0x1 leaves %h, 0x2 %h, 0x3 %h",
+             first, second, status);
+    if (first != 32'd2 || second != 32'd1 || status != 32'd0)
+      fail($sformatf("ERROR read %h, %h and %h after writes of 0x1, 0x2 and 0x3 with both bits set, expected 2, 1 and 0",
+                     first, second, status));
+
+    // rst_n clears both bits and the record of a COMPUTE taken
+    prepare_state();
+    expect_reg(ADDR_ERROR, 32'd3);
+    pulse_reset(RESET_COMPUTE, 0, 0, load_b_command(random_group(), 1), first_id);
+    wait_out_of_reset();
+    wait_idle();
+    check_first_command(first_id);
+    reg_read(ADDR_ERROR, first);
+    void'(send(drain_command()));
+    wait_idle();
+    reg_read(ADDR_ERROR, second);
+    $display("empty_drain: after rst_n behind a COMPUTE, ERROR reads %h, %h after a DRAIN", first, second);
+    if (first != 32'd0) fail($sformatf("ERROR read %h after rst_n, expected 0", first));
+    if (second != 32'd2) fail($sformatf("ERROR read %h after the first DRAIN since rst_n, expected 2", second));
+
+    // A DRAIN offered in the first cycle after rst_n
+    prepare_state();
+    pulse_reset(RESET_COMPUTE, 0, 0, drain_command(), first_id);
+    wait_out_of_reset();
+    wait_idle();
+    check_first_command(first_id);
+    reg_read(ADDR_ERROR, first);
+    $display("empty_drain: DRAIN in the first cycle after rst_n, ERROR reads %h", first);
+    $display("FIGURE error_after_empty_drain %0d", first);
+    if (first != 32'd2) fail($sformatf("ERROR read %h after a DRAIN in the first cycle after rst_n, expected 2", first));
   endtask
 
   task automatic run_reset_compute();
@@ -1788,7 +2007,7 @@ module mxu_tb;
     wait_out_of_reset();
     reg_idle();
     expect_reg(ADDR_SCRATCH, 32'd0);
-    expect_reg(ADDR_ERROR, 32'd1);
+    expect_reg(ADDR_ERROR, 32'd3);
     expect_reg(ADDR_GROUPS, model_groups);
     void'(send(drain_command()));
     wait_idle();
@@ -1936,6 +2155,11 @@ module mxu_tb;
     last_reserved = -1.0;
     last_clear_start = 0.0;
     last_clear_ack = 0.0;
+    empty_drain_id = -1;
+    empty_drain_taken = -1.0;
+    empty_drain_seen = -1.0;
+    last_empty_clear_start = 0.0;
+    last_empty_clear_ack = 0.0;
     data_mode = 0;
     for (int m = 0; m < ROWS; m++)
       for (int n = 0; n < COLUMNS; n++)
