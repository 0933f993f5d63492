--- a/rtl/ulsc_axil.sv
+++ b/rtl/ulsc_axil.sv
@@ -48,7 +48,7 @@
   localparam logic [1:0] SLVERR = 2'd2;
   localparam logic [1:0] DECERR = 2'd3;
 
-  localparam logic [31:0] IDENT = {16'h554C, 8'h01, 8'(SEARCH_SPAN)};
+  localparam logic [31:0] IDENT = {16'h554C, 8'h02, 8'(SEARCH_SPAN)};
 
   typedef enum logic [2:0] {
     IDLE,
--- a/rtl/ulsc_loop.sv
+++ b/rtl/ulsc_loop.sv
@@ -200,6 +200,7 @@
   logic [7:0]  ss_total_word;
   logic [7:0]  tpc_total_word;
   logic [7:0]  window_count_word;
+  logic        last_no_path_word;
 
   always_ff @(posedge clk) begin
     if (read_capture) begin
@@ -215,6 +216,7 @@
       ss_total_word     <= state_rdata[23:16];
       tpc_total_word    <= state_rdata[31:24];
       window_count_word <= state_rdata[47:40];
+      last_no_path_word <= state_rdata[39];
     end
   end
 
@@ -227,6 +229,7 @@
   logic [7:0]  ss_total_read;
   logic [7:0]  tpc_total_read;
   logic [7:0]  window_count_read;
+  logic        last_no_path_read;
 
   // RESTART reads a zero state
   assign acc_read          = restart ? 12'd0 : acc_word;
@@ -234,6 +237,7 @@
   assign ss_total_read     = restart ? 8'd0 : ss_total_word;
   assign tpc_total_read    = restart ? 8'd0 : tpc_total_word;
   assign window_count_read = restart ? 8'd0 : window_count_word;
+  assign last_no_path_read = restart ? 1'b0 : last_no_path_word;
 
   logic [11:0]        acc_base;
   logic [11:0]        acc_kept;
@@ -314,7 +318,7 @@
 
   assign sir_low     = ~no_path & below_floor;
   assign trusted     = ~no_path & ~below_floor;
-  assign tpc_up      = no_path | below_target;
+  assign tpc_up      = no_path ? ~last_no_path_read : below_target;
   assign acc_trusted = acc_base + {5'd0, position};
   assign acc_doubled = $signed({acc_trusted, 1'b0});
   assign advance_due = acc_doubled >= $signed({6'd0, step_span});
--- a/model/ulsc_model.py
+++ b/model/ulsc_model.py
@@ -18,9 +18,14 @@
 DITHER_SEED    = 0x9E3779B9
 CONTROL_RESET  = 0x000C0836
 CONTROL_MASK   = 0x003F0F77
-IDENT_BASE     = 0x554C0100
+IDENT_TAG      = 0x554C0000
 STATUS_READY   = 0x4
 
+# IDENT[15:8] of each revision; ulsc and ulsc_prod read 1, ulsc_prod_m1 reads 2
+REVISION_BASE  = 1
+REVISION_METAL = 2
+REVISION       = REVISION_BASE
+
 SPAN_MIN       = 24
 SPAN_MAX       = 32
 
@@ -335,7 +340,8 @@
     dropped: State
 
 
-def loop_decide(config, state, result):
+def loop_decide(config, state, result, revision=None):
+    revision = REVISION if revision is None else revision
     if config.restart:
         state = State()
 
@@ -345,6 +351,10 @@
     tpc_up  = no_path or result.peak * 4 < result.noise * config.sir_target
     error   = to_signed(result.position - config.target, 8)
 
+    # The metal revision sends TPC down for a second window in a row without a path
+    if no_path and revision == REVISION_METAL:
+        tpc_up = not state.last_no_path
+
     # ACC and COUNT wrap at their field widths, as the entry stores them
     acc   = state.acc
     count = state.count
@@ -469,10 +479,14 @@
 
 
 class Ulsc:
-    def __init__(self, span=32):
+    def __init__(self, span=32, revision=None):
+        revision = REVISION if revision is None else revision
         if not SPAN_MIN <= span <= SPAN_MAX:
             raise ValueError(f"SEARCH_SPAN {span} outside {SPAN_MIN}..{SPAN_MAX}")
-        self.span = span
+        if revision not in (REVISION_BASE, REVISION_METAL):
+            raise ValueError(f"revision {revision} is neither {REVISION_BASE} nor {REVISION_METAL}")
+        self.span     = span
+        self.revision = revision
 
         # Banks after initialization
         self.profile = [[0] * LANES for _ in range(USERS)]
@@ -514,7 +528,7 @@
         upper  = (address >> 2) & 1
         user   = entry_user(address)
         if region == "status":
-            return STATUS_READY if address == ADDRESS_STATUS else IDENT_BASE | self.span
+            return STATUS_READY if address == ADDRESS_STATUS else IDENT_TAG | self.revision << 8 | self.span
         if region == "register":
             if address == ADDRESS_CONTROL:
                 return self.control
@@ -657,7 +671,7 @@
         window.config     = Config.from_entry(self.config[user])
         window.state_read = State.from_entry(self.state[user])
         if window.config.enable:
-            window.decision = loop_decide(window.config, window.state_read, window.result)
+            window.decision = loop_decide(window.config, window.state_read, window.result, self.revision)
 
     def _profile_stage(self, window, edge):
         self.profile[window.user] = list(window.new)
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -2,15 +2,17 @@
 # test_model.py  Unit tests of the ULSC reference model
 # ==============================================================================
 
+import hashlib
 import random
 
 import pytest
 
 import gen_cases
 import ulsc_model as model
-from ulsc_model import (ADDRESS_CMD_DROPS, ADDRESS_COMMANDS, ADDRESS_FRAME_ERRORS, ADDRESS_RANGE_DROPS,
-                        ADDRESS_WINDOWS, DECERR, DITHER_SEED, OKAY, SLVERR, Config, Control, Line,
-                        OamWrite, State, Ulsc, beat_power, find_first_path, pack_samples, process_window)
+from ulsc_model import (ADDRESS_CMD_DROPS, ADDRESS_COMMANDS, ADDRESS_FRAME_ERRORS, ADDRESS_IDENT,
+                        ADDRESS_RANGE_DROPS, ADDRESS_WINDOWS, DECERR, DITHER_SEED, OKAY, REVISION_BASE,
+                        REVISION_METAL, SLVERR, Config, Control, Line, OamWrite, State, Ulsc, beat_power,
+                        find_first_path, pack_samples, process_window)
 
 SPANS      = (32, 28, 24)
 PATH_SETUP = Control(power_shift=0, alpha=0, peak_fraction=4, noise_fraction=8)
@@ -46,8 +48,8 @@
     return [pack_samples([(power_root, 0)] + [(0, 0)] * 7)] * 32
 
 
-def enabled_block(span=32, **fields):
-    block = Ulsc(span)
+def enabled_block(span=32, revision=None, **fields):
+    block = Ulsc(span, revision)
     config = Config(**{"target": 40, "enable": 1, "sir_target": 8, "sir_floor": 1,
                        "ss_step": 1, "ss_period": 1, **fields})
     block.config[0] = config.to_entry()
@@ -584,3 +586,218 @@
         one = (tmp_path / "one" / "malformed" / f"{name}.hex").read_text()
         two = (tmp_path / "two" / "malformed" / f"{name}.hex").read_text()
         assert one == two
+
+
+# ------------------------------------------------------------------------------
+# Metal revision
+# ------------------------------------------------------------------------------
+
+SEQUENCE_GAP = 200
+STATE_UPPER  = model.STATE_BASE + 4
+BASE_DIGEST  = "d3b9ef49cd5722c653019fe71d0243c3c34599f5c197d6cba3e6d26e7553920a"
+
+
+def config_word(**fields):
+    config = Config(**{"target": 40, "enable": 1, "sir_target": 8, "sir_floor": 1,
+                       "ss_step": 1, "ss_period": 1, **fields})
+    return config.to_entry() & 0xFFFFFFFF
+
+
+def window_sequence(kinds, revision=REVISION_METAL, writes=None, ready_line=0, **fields):
+    writes = writes or {}
+    block  = enabled_block(revision=revision, **fields)
+    lines  = [sync_line()]
+    oam    = []
+    for index, kind in enumerate(kinds):
+        if kind == "path":
+            lines += window_lines(0, path_window())
+        elif kind == "none":
+            lines += window_lines(0, flat_window(30))
+        else:
+            lines += window_lines(0, flat_window(30)[:20])
+        for offset, address, data, strb in writes.get(index, []):
+            oam.append(OamWrite(len(lines) + offset, address, data, strb))
+        lines += [Line() for _ in range(SEQUENCE_GAP)]
+    for index, line in enumerate(lines):
+        line.tready = int(index >= ready_line)
+    return block.run(lines, oam)
+
+
+def tpc_bits(block):
+    return [word >> 5 & 1 for word in block.commands()]
+
+
+def test_metal_no_path_windows():
+    block = window_sequence(["none", "none", "none", "path", "none", "path", "none", "none"])
+    assert [word >> 4 & 1 for word in block.commands()] == [1, 1, 1, 0, 1, 0, 1, 1]
+    assert tpc_bits(block) == [1, 0, 0, 0, 1, 0, 1, 0]
+    assert State.from_entry(block.state[0]).tpc_total == -2
+
+    base = window_sequence(["none", "none", "none", "path", "none", "path", "none", "none"], REVISION_BASE)
+    assert tpc_bits(base) == [1, 1, 1, 0, 1, 0, 1, 1]
+    assert State.from_entry(base.state[0]).tpc_total == 4
+
+
+def test_metal_single_no_path_window_sends_up():
+    block = window_sequence(["path", "none", "path"])
+    assert tpc_bits(block) == [0, 1, 0]
+
+
+def test_metal_paths_decide_as_before():
+    for sir_target in (8, 255):
+        metal = window_sequence(["none", "path", "path"], sir_target=sir_target)
+        base  = window_sequence(["none", "path", "path"], REVISION_BASE, sir_target=sir_target)
+        assert tpc_bits(metal) == tpc_bits(base) == [1] + [int(sir_target == 255)] * 2
+
+
+def test_metal_restart_held_sends_up():
+    block = window_sequence(["none", "none", "none"], restart=1)
+    assert tpc_bits(block) == [1, 1, 1]
+    state = State.from_entry(block.state[0])
+    assert (state.tpc_total, state.last_no_path, state.window_count) == (1, 1, 1)
+
+
+def test_metal_restart_release_reads_stored_flag():
+    release = {1: [(100, model.CONFIG_BASE + 4, 0, 0xF)]}
+    block = window_sequence(["none", "none", "none"], writes=release, restart=1)
+    assert tpc_bits(block) == [1, 1, 0]
+    assert State.from_entry(block.state[0]).tpc_total == 0
+
+
+def test_metal_disabled_windows_do_not_count():
+    disable = {0: [(100, model.CONFIG_BASE, config_word(enable=0), 0xF)],
+               1: [(100, model.CONFIG_BASE, config_word(), 0xF)]}
+    after_path = window_sequence(["path", "none", "none"], writes=disable)
+    assert len(after_path.windows) == 3
+    assert tpc_bits(after_path) == [0, 1]
+
+    after_none = window_sequence(["none", "path", "none"], writes=disable)
+    assert tpc_bits(after_none) == [1, 0]
+
+
+def test_metal_bad_windows_do_not_count():
+    block = window_sequence(["none", "bad", "none"])
+    assert block.counters[ADDRESS_FRAME_ERRORS] == 1
+    assert tpc_bits(block) == [1, 0]
+
+    block = window_sequence(["path", "bad", "none"])
+    assert tpc_bits(block) == [0, 1]
+
+
+def test_metal_dropped_command_writes_flag():
+    kinds = ["path"] * 4 + ["none", "none"]
+    fifth = 1 + 5 * (32 + SEQUENCE_GAP) - SEQUENCE_GAP
+    block = window_sequence(kinds, ready_line=fifth + 20)
+    assert [window.dropped for window in block.windows] == [False] * 4 + [True, False]
+    assert tpc_bits(block) == [0, 0, 0, 0, 0]
+    state = State.from_entry(block.state[0])
+    assert (state.last_no_path, state.last_dropped, state.tpc_total) == (1, 0, -5)
+
+    base = window_sequence(kinds, REVISION_BASE, ready_line=fifth + 20)
+    assert tpc_bits(base) == [0, 0, 0, 0, 1]
+
+
+@pytest.mark.parametrize("offset", [100, 3])
+def test_metal_oam_write_of_last_no_path(offset):
+    setting = {0: [(offset, STATE_UPPER, 0x80, 0x1)]}
+    block = window_sequence(["path", "none"], writes=setting)
+    landing = 15 if offset < 15 else offset
+    assert block.oam_writes[0].applied == block.windows[0].e0 + landing
+    assert tpc_bits(block) == [0, 0]
+
+    clearing = {0: [(offset, STATE_UPPER, 0x00, 0x1)]}
+    block = window_sequence(["none", "none"], writes=clearing)
+    assert tpc_bits(block) == [1, 1]
+
+
+def test_metal_rule_against_base():
+    rng = random.Random(5)
+    for _ in range(2000):
+        config = Config(target=rng.randrange(128), enable=1, sir_target=rng.randrange(256),
+                        sir_floor=rng.randrange(256), ss_step=rng.randrange(8), ss_period=rng.randrange(16),
+                        restart=rng.randrange(2))
+        state  = State.from_entry(rng.getrandbits(49))
+        result = result_at(rng.randrange(125), peak=rng.randrange(65536), noise=rng.randrange(65536),
+                           no_path=rng.random() < 0.5)
+        base   = model.loop_decide(config, state, result, REVISION_BASE)
+        metal  = model.loop_decide(config, state, result, REVISION_METAL)
+        masked = result.no_path and state.last_no_path and not config.restart
+        assert metal.tpc_up == (base.tpc_up and not masked)
+        assert (metal.ss, metal.sir_low) == (base.ss, base.sir_low)
+        assert (metal.sent.acc, metal.sent.count, metal.sent.ss_total) == \
+               (base.sent.acc, base.sent.count, base.sent.ss_total)
+        assert metal.sent.tpc_total == model.to_signed(base.sent.tpc_total - 2 * masked, 8)
+        assert metal.dropped == base.dropped
+
+
+def test_identification():
+    for span in (32, 24):
+        assert Ulsc(span).read_word(ADDRESS_IDENT) == 0x554C_0100 | span
+        assert Ulsc(span, REVISION_BASE).read_word(ADDRESS_IDENT) == 0x554C_0100 | span
+        assert Ulsc(span, REVISION_METAL).read_word(ADDRESS_IDENT) == 0x554C_0200 | span
+    assert Ulsc(28, REVISION_METAL).value_at(ADDRESS_IDENT, 500) == 0x554C_021C
+    with pytest.raises(ValueError):
+        Ulsc(32, 3)
+
+
+def test_revision_from_module_default(monkeypatch):
+    monkeypatch.setattr(model, "REVISION", REVISION_METAL)
+    assert Ulsc(32).revision == REVISION_METAL
+    assert Ulsc(32, REVISION_BASE).revision == REVISION_BASE
+    assert model.loop_decide(Config(enable=1), State(last_no_path=1), result_at(0, no_path=True)).tpc_up is False
+
+
+def mixed_stream(block, seed=11, windows=60):
+    rng = random.Random(seed)
+    block.control = Control(0, 0, 4, 8).to_word()
+    for user in range(8):
+        config = Config(target=40, enable=int(user != 5), sir_target=rng.randint(0, 12), sir_floor=1,
+                        ss_step=1, ss_period=rng.randint(0, 3), restart=int(user == 6))
+        block.config[user] = config.to_entry()
+    lines  = [sync_line()]
+    writes = []
+    for _ in range(windows):
+        user = rng.randrange(8)
+        if rng.random() < 0.5:
+            powers = [rng.randint(0, 300) for _ in range(32)]
+            powers[rng.randrange(4, 28)] = rng.randint(2000, 9000)
+        else:
+            powers = [rng.randint(800, 1000) for _ in range(32)]
+        tdatas = [pack_samples(gen_cases.samples_for_power(rng, power)) for power in powers]
+        if rng.random() < 0.1:
+            tdatas = tdatas[:20]
+        lines += window_lines(user, tdatas)
+        gap = rng.choice((0, 0, 4, 80))
+        if gap == 80:
+            writes.append(OamWrite(len(lines) + 2, STATE_UPPER + 8 * rng.randrange(8), rng.choice((0, 0x80)), 0x1))
+        lines += [Line() for _ in range(gap)]
+    for index, line in enumerate(lines):
+        line.tready = int(index % 400 >= 250)
+    return block.run(lines, writes)
+
+
+def stream_digest(block):
+    summary = (block.commands(), block.state, block.log, sorted(block.counters.items()),
+               block.read_word(ADDRESS_IDENT))
+    return hashlib.sha256(repr(summary).encode()).hexdigest()
+
+
+def test_base_revision_unchanged():
+    # The digest was taken from the model before the revision switch existed
+    for block in (Ulsc(32), Ulsc(32, REVISION_BASE)):
+        mixed_stream(block)
+        assert stream_digest(block) == BASE_DIGEST
+
+
+def test_metal_stream_differs_only_in_masked_tpc():
+    base  = mixed_stream(Ulsc(32, REVISION_BASE))
+    metal = mixed_stream(Ulsc(32, REVISION_METAL))
+    assert [window.dropped for window in metal.windows] == [window.dropped for window in base.windows]
+    masked = 0
+    for old, new in zip(base.accepted, metal.accepted):
+        flag = old.result.no_path and old.state_read.last_no_path and not old.config.restart
+        masked += flag
+        assert new.command == old.command & ~(int(flag) << 5)
+    assert len(metal.accepted) == len(base.accepted)
+    assert masked >= 3
+    assert stream_digest(metal) != BASE_DIGEST
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -14,8 +14,9 @@
 from ulsc_model import (ADDRESS_CMD_DROPS, ADDRESS_COMMANDS, ADDRESS_CONTROL, ADDRESS_FRAME_ERRORS,
                         ADDRESS_IDENT, ADDRESS_RANGE_DROPS, ADDRESS_STATUS, ADDRESS_WINDOWS,
                         CONFIG_BASE, CONTROL_MASK, DECERR, LOG_BASE, OKAY, PROFILE_BASE,
-                        PROFILE_STRIDE, SLVERR, STATE_BASE, Config, Control, Line, OamWrite,
-                        State, Ulsc, decode, find_first_path, pack_samples, response, user_address)
+                        PROFILE_STRIDE, REVISION_BASE, REVISION_METAL, SLVERR, STATE_BASE, Config,
+                        Control, Line, OamWrite, State, Ulsc, decode, find_first_path, pack_samples,
+                        response, user_address)
 
 HEADER       = "// generated by model/gen_cases.py, do not edit"
 REPOSITORY   = Path(__file__).resolve().parent.parent
@@ -200,7 +201,9 @@
         self.final    = []
         self.planned  = []
         self.reserved = []
+        self.outcomes = []
         self.model    = None
+        self.revision = REVISION_BASE
 
     # --------------------------------------------------------------------------
     # Stream
@@ -227,6 +230,11 @@
         first = self.beats(tag_of_address(address), tdatas, gaps=gaps, noisy=noisy)
         self.planned.append(Planned(address, first, len(self.lines) - 1))
 
+    # TPC of the last planned window: "up", "down", or None for a disabled user
+    def outcome(self, tpc, dropped=False):
+        planned = self.planned[-1]
+        self.outcomes.append((planned.user, planned.last_line, tpc, dropped))
+
     def sync(self):
         self.lines.append(Line(1, 1, 1, tag(5, 4, 7), 0))
 
@@ -317,8 +325,9 @@
     # Model run and files
     # --------------------------------------------------------------------------
 
-    def simulate(self):
-        model = Ulsc(self.span)
+    def simulate(self, revision=REVISION_BASE):
+        self.revision = revision
+        model = Ulsc(self.span, revision=revision)
         for address, data, strb in self.setup:
             model.write_word(address, data, strb, edge=0)
         self.oam.sort(key=lambda access: access.cycle)
@@ -335,6 +344,7 @@
         for entry in self.final:
             entry[2] = model.read_word(entry[0])
         self.check_planned(model)
+        self.check_outcomes(model)
         self.model = model
         return model
 
@@ -344,6 +354,19 @@
         if good != planned:
             raise ValueError(f"{self.name}: the model's good windows differ from the planned ones")
 
+    def check_outcomes(self, model):
+        windows = {window.last_line: window for window in model.windows}
+        for user, last_line, tpc, dropped in self.outcomes:
+            window = windows[last_line]
+            if window.decision is None:
+                got = None
+            else:
+                got = "up" if window.decision.tpc_up else "down"
+            if (got, window.dropped) != (tpc, dropped):
+                raise ValueError(f"{self.name}: window of user {user} ending on line {last_line} decides TPC {got}"
+                                 f"{' (dropped)' if window.dropped else ''} at revision {self.revision}, "
+                                 f"planned {tpc}{' (dropped)' if dropped else ''}")
+
     def write(self, folder):
         folder = Path(folder) / self.name
         if folder.exists():
@@ -358,10 +381,13 @@
                     for access in self.oam]
         final    = [f"{address:04x}{expect:08x}{mask:08x}" for address, mask, expect in self.final]
         counts   = [f"{len(items):08x}" for items in (stream, commands, setup, oam, final)]
+        header   = HEADER
+        if self.revision != REVISION_BASE:
+            header = HEADER.replace("gen_cases.py", f"gen_cases.py --revision {self.revision}")
 
         for name, items in (("counts", counts), ("stream", stream), ("commands", commands),
                             ("setup", setup), ("oam", oam), ("final", final)):
-            text = "\n".join([HEADER] + items) + "\n"
+            text = "\n".join([header] + items) + "\n"
             (folder / f"{name}.hex").write_text(text)
 
     def summary(self):
@@ -1012,6 +1038,162 @@
 
 
 # ------------------------------------------------------------------------------
+# Case: no_path_tpc
+# ------------------------------------------------------------------------------
+
+# One rising edge: peak 8999 over a noise floor of 937 to 1259 (span 32 to 24),
+# so a window with this path sends TPC down at a SIR_TARGET of 8 and up at 200
+PATH_POWERS = [0] * 9 + [1, 3000, 6000, 8999, 7000, 4000, 1000] + [0] * 16
+TPC_GAP     = 200
+
+
+def case_no_path_tpc(span):
+    case = Case("no_path_tpc", span, 909)
+    rng  = case.rng
+    case.setup_write(ADDRESS_CONTROL, Control(0, 0, 4, 8).to_word())
+
+    twice        = user_address(0, 0, 1)
+    once         = user_address(1, 1, 2)
+    restart      = user_address(2, 2, 3)
+    toggled      = user_address(3, 3, 4)
+    framed       = user_address(4, 4, 5)
+    dropped_none = user_address(5, 0, 6)
+    dropped_path = user_address(5, 1, 7)
+    cleared      = user_address(1, 3, 0)
+    set_by_oam   = user_address(2, 4, 1)
+    preloaded    = user_address(3, 0, 2)
+    disabled     = user_address(4, 1, 3)
+    fillers      = [user_address(0, 4, user) for user in range(4)]
+
+    # SIR_TARGET 200 makes a path window send TPC up, 8 makes it send down
+    configs = {}
+    for user in (twice, once, toggled, framed, dropped_none, dropped_path, cleared, set_by_oam, preloaded, disabled):
+        configs[user] = Config(target=40, enable=int(user != disabled), sir_target=8, sir_floor=2, ss_step=2,
+                               ss_period=2)
+    configs[restart] = Config(target=40, enable=1, sir_target=200, sir_floor=2, ss_step=2, ss_period=2, restart=1)
+    for user in fillers:
+        configs[user] = Config(target=40, enable=1, sir_target=8, sir_floor=2, ss_step=1, ss_period=1)
+    for user, config in configs.items():
+        case.configure(user, config)
+
+    # LAST_NO_PATH set and TPC_TOTAL at its negative end before the stream
+    entry = State(tpc_total=-128, last_no_path=1, window_count=7).to_entry()
+    case.setup_write(state_address(preloaded), entry & FULL)
+    case.setup_write(state_address(preloaded, 1), entry >> 32)
+
+    def path(user, tpc, drop=False):
+        case.window(user, exact_window(rng, PATH_POWERS))
+        case.outcome(tpc, drop)
+
+    def empty(user, tpc, drop=False):
+        case.window(user, [0] * 32)
+        case.outcome(tpc, drop)
+
+    def gap():
+        start = len(case.lines)
+        case.idle(TPC_GAP)
+        return start
+
+    def enable(user, value):
+        config = Config.from_entry(configs[user].to_entry())
+        config.enable = value
+        case.oam_write(case.reserve(gap() + 70), config_address(user), config.to_entry() & FULL)
+
+    case.sync()
+
+    # Windows without a path in a row, and one between windows with a path
+    empty(twice, "up")
+    empty(twice, "down")
+    empty(twice, "down")
+    path(twice, "down")
+    empty(twice, "up")
+    empty(twice, "down")
+    path(once, "down")
+    empty(once, "up")
+    path(once, "down")
+    empty(preloaded, "down")
+    empty(preloaded, "down")
+    empty(disabled, None)
+    path(disabled, None)
+    empty(disabled, None)
+    start = gap()
+    case.oam_read(case.reserve(start + 40), state_address(twice))
+    case.oam_read(case.reserve(start + 110), state_address(twice, 1))
+
+    # RESTART held: the state reads as zeros, so each window without a path sends up
+    empty(restart, "up")
+    empty(restart, "up")
+    path(restart, "up")
+    empty(restart, "up")
+    empty(restart, "up")
+    case.oam_write(case.reserve(gap() + 70), config_address(restart, 1), 0)
+    empty(restart, "down")
+    empty(restart, "down")
+    path(restart, "up")
+    empty(restart, "up")
+
+    # Windows of the user while disabled write no state
+    empty(toggled, "up")
+    enable(toggled, 0)
+    path(toggled, None)
+    enable(toggled, 1)
+    empty(toggled, "down")
+    path(toggled, "down")
+    enable(toggled, 0)
+    empty(toggled, None)
+    enable(toggled, 1)
+    empty(toggled, "up")
+
+    # Bad windows of the user's tag write no state: 20 beats with a path, then 40 without
+    empty(framed, "up")
+    case.beats(tag_of_address(framed), exact_window(rng, PATH_POWERS)[:20])
+    empty(framed, "down")
+    path(framed, "down")
+    case.beats(tag_of_address(framed), [0] * 40)
+    empty(framed, "up")
+
+    # Commands dropped with the FIFO full still write LAST_NO_PATH: four commands wait
+    # while the command port is not ready, and the next two windows find no room
+    path(dropped_none, "down")
+    empty(dropped_path, "up")
+    gap()
+    stall = len(case.lines)
+    for user in fillers:
+        path(user, "down")
+    empty(dropped_none, "up", drop=True)
+    path(dropped_path, "down", drop=True)
+    case.idle(40)
+    case.set_tready(stall, len(case.lines), 0)
+    start = gap()
+    case.oam_read(case.reserve(start + 70), state_address(dropped_none, 1))
+    empty(dropped_none, "down")
+    empty(dropped_path, "up")
+
+    # OAM writes of the state entry set what the next window sees; TPC_TOTAL is set
+    # to 127 first, so that the next TPC up wraps it
+    empty(cleared, "up")
+    start = gap()
+    case.oam_write(case.reserve(start + 40), state_address(cleared), 0x7F00_0000, 0x8)
+    case.oam_write(case.reserve(start + 110), state_address(cleared, 1), 0x0000_0000, 0x1)
+    empty(cleared, "up")
+    empty(cleared, "down")
+    path(set_by_oam, "down")
+    start = gap()
+    case.oam_write(case.reserve(start + 40), state_address(set_by_oam, 1), 0x0000_0080, 0x1)
+    case.oam_read(case.reserve(start + 110), state_address(set_by_oam, 1))
+    empty(set_by_oam, "down")
+    start = gap()
+    case.oam_read(case.reserve(start + 40), state_address(cleared))
+    case.oam_read(case.reserve(start + 110), ADDRESS_IDENT)
+    case.idle(40)
+
+    for user in sorted(configs):
+        case.final_user(user)
+    case.final_registers()
+    return case
+
+
+# ------------------------------------------------------------------------------
 # Main
 # ------------------------------------------------------------------------------
 
@@ -1025,21 +1207,26 @@
     return int(match.group(1))
 
 
-def all_cases(span):
-    return [case_workload(span),
-            case_malformed(span),
-            case_stall(span),
-            case_oam_inflight(span),
-            case_first_path(span),
-            case_reset("reset_a", span, 707, [(0, 0), (0, 1), (1, 0), (1, 1)], 1, Control(6, 3, 8, 12)),
-            case_reset("reset_b", span, 808, [(3, 2), (4, 3), (5, 4)], 2, Control(5, 2, 9, 10)),
-            case_random(span)]
+def all_cases(span, revision):
+    cases = [case_workload(span),
+             case_malformed(span),
+             case_stall(span),
+             case_oam_inflight(span),
+             case_first_path(span),
+             case_reset("reset_a", span, 707, [(0, 0), (0, 1), (1, 0), (1, 1)], 1, Control(6, 3, 8, 12)),
+             case_reset("reset_b", span, 808, [(3, 2), (4, 3), (5, 4)], 2, Control(5, 2, 9, 10)),
+             case_random(span)]
+    if revision == REVISION_METAL:
+        cases.append(case_no_path_tpc(span))
+    return cases
 
 
 def main():
     parser = argparse.ArgumentParser(description="Write the testbench cases")
     parser.add_argument("--span", type=int, help="SEARCH_SPAN, default from rtl/ulsc.sv, else 32")
     parser.add_argument("--out", default=str(REPOSITORY / "tests" / "cases"))
+    parser.add_argument("--revision", type=int, choices=(REVISION_BASE, REVISION_METAL), default=REVISION_BASE,
+                        help=f"{REVISION_BASE} for ulsc and ulsc_prod, {REVISION_METAL} for ulsc_prod_m1")
     arguments = parser.parse_args()
 
     # The bench's cases must match the RTL's span; other spans only go elsewhere
@@ -1047,10 +1234,10 @@
     span   = arguments.span or design or 32
     if design is not None and span != design and Path(arguments.out).resolve() == REPOSITORY / "tests" / "cases":
         sys.exit(f"gen_cases: --span {span} differs from SEARCH_SPAN {design} in rtl/ulsc.sv")
-    print(f"SEARCH_SPAN {span}")
+    print(f"SEARCH_SPAN {span}, revision {arguments.revision}")
     print(f"{'case':14} {'stream':>7} {'commands':>8} {'setup':>6} {'oam':>5} {'final':>6} {'latency':>7}")
-    for case in all_cases(span):
-        case.simulate()
+    for case in all_cases(span, arguments.revision):
+        case.simulate(arguments.revision)
         case.write(arguments.out)
         print("{:14} {:7d} {:8d} {:6d} {:5d} {:6d} {:7d}".format(*case.summary()))
 
--- a/tb/ulsc_tb.sv
+++ b/tb/ulsc_tb.sv
@@ -44,6 +44,7 @@
 
   localparam logic [15:0] STATUS_ADDRESS    = 16'h0000;
   localparam logic [15:0] IDENT_ADDRESS     = 16'h0004;
+  localparam logic [23:0] IDENT_REVISION    = 24'h554C02;
   localparam logic [15:0] CONTROL_ADDRESS   = 16'h0010;
   localparam logic [31:0] CONTROL_RESET     = 32'h000C_0836;
   localparam logic [31:0] CONTROL_FIELDS    = 32'h003F_0F77;
@@ -1052,7 +1053,7 @@
     case_name     = name;
     errors_before = error_count;
     phase_name    = {"load ", name};
-    folder    = {"tests/cases/", name, "/"};
+    folder    = {"build/metal/src/tests/cases/", name, "/"};
 
     read_hex({folder, "counts.hex"}, 8, values);
     if (values.size() != 5) begin
@@ -1497,8 +1498,8 @@
     logic [31:0] value;
     read_value(IDENT_ADDRESS, value, "IDENT");
     $display("IDENT %h", value);
-    if (value[31:8] !== 24'h554C01 || value[7:0] < 8'd24 || value[7:0] > 8'd32) begin
-      fail($sformatf("IDENT read %h, expected 554C01 and a span of 24 to 32", value));
+    if (value[31:8] !== IDENT_REVISION || value[7:0] < 8'd24 || value[7:0] > 8'd32) begin
+      fail($sformatf("IDENT read %h, expected %h and a span of 24 to 32", value, IDENT_REVISION));
     end
   endtask
 
@@ -2236,7 +2237,7 @@
     read_ident();
 
     case (test_name)
-      "workload", "malformed", "stall", "oam_inflight", "first_path": run_plain(test_name);
+      "workload", "malformed", "stall", "oam_inflight", "first_path", "no_path_tpc": run_plain(test_name);
       "random":       run_random();
       "reset_core":   run_reset_core();
       "reset_axil":   run_reset_axil();
